source $::env(ICE_FLOW_DIR)/sram_clock.tcl
source $::env(ICE_FLOW_DIR)/report_timing.tcl

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
source $::env(ICE_SDC_FUNC)
estimate_parasitics -placement

sram_clock_build
if {[info exists ::env(ICE_CLOCK_REACH)]} {
  source $::env(ICE_FLOW_DIR)/clock_reach.tcl
  clock_reach_repair $::env(ICE_CLOCK_REACH) $::env(ICE_CLOCK_REACH_BUFFER)
}
report_timing_stage $::env(ICE_REPORTS) cts_built

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_stage $::env(ICE_REPORTS) cts_repaired
