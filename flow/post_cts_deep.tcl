source $::env(ICE_FLOW_DIR)/sram_clock_tree.tcl
source $::env(ICE_FLOW_DIR)/report_timing.tcl

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
source $::env(ICE_SDC_FUNC)
estimate_parasitics -placement

# the banks' tree runs on wires of twice the width and spacing, for its long branches
create_ndr -name $::env(ICE_SRAM_CLOCK_NDR) -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
sram_tree_build
report_timing_stage $::env(ICE_REPORTS) cts_built

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_stage $::env(ICE_REPORTS) cts_repaired
