source $::env(ICE_FLOW_DIR)/sram_clock.tcl
source $::env(ICE_FLOW_DIR)/report_timing.tcl

# timing repair can leave a driver near its limits, which the extracted wires then pass; repair again
# with a margin, before the antennas
global_route -start_incremental
repair_design -cap_margin $::env(ICE_LIMIT_MARGIN) -slew_margin $::env(ICE_LIMIT_MARGIN)
detailed_placement
global_route -end_incremental

# antennas, with a margin below the rule's ratios
repair_antennas $::env(ICE_ANTENNA_DIODE) -ratio_margin $::env(ICE_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(ICE_REPORTS)/global_route_antennas.log

estimate_parasitics -global_routing
set ::sram_clock_pins [sram_clock_found]
report_timing_stage $::env(ICE_REPORTS) global_route
