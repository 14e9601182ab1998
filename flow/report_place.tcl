foreach lib $::env(ICE_SLOW_LIBS) { read_liberty $lib }
read_db $::env(ICE_DB)
read_sdc $::env(ICE_SDC)
source $::env(ICE_PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set reports $::env(ICE_REPORTS)

# path groups
set macro_names [lmap inst [[ord::get_db_block] getInsts] { if {[$inst isBlock]} { $inst getName } else continue }]
set srams [get_cells $macro_names]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set flop_clocks {}
set flop_data {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [$pin instance]] ni $macro_names} { lappend flop_clocks $pin }
}
foreach pin [all_registers -data_pins] {
  if {[get_full_name [$pin instance]] ni $macro_names} { lappend flop_data $pin }
}
set groups [dict create \
  reg2reg [list -from $flop_clocks -to $flop_data] \
  in2reg [list -from [all_inputs] -to $flop_data] \
  reg2out [list -from $flop_clocks -to [all_outputs]] \
  into_sram [list -to $sram_inputs] \
  out_of_sram [list -from $srams]]

set summary [open $reports/summary.txt w]
puts $summary "setup, slow corner, placement parasitics"
puts $summary [format "%-12s %10s" group "slack (ns)"]
dict for {name selection} $groups {
  with_output_to_variable text { report_checks -path_delay max {*}$selection -format end -group_path_count 1 }
  set slacks [lmap {match value} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set value }]
  set worst [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  puts $summary [format "%-12s %10s" $name $worst]
  report_checks -path_delay max {*}$selection -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/setup_$name.txt
}
puts $summary ""
proc in_ns {seconds} { format %.3f [sta::time_sta_ui $seconds] }
puts $summary "worst setup slack [in_ns [sta::worst_slack_cmd max]] ns"
puts $summary "setup tns [in_ns [sta::total_negative_slack_cmd max]] ns"
puts $summary "worst hold slack [in_ns [sta::worst_slack_cmd min]] ns, ideal clocks"
puts $summary "hold tns [in_ns [sta::total_negative_slack_cmd min]] ns, ideal clocks"
with_output_to_variable endpoints { report_checks -path_delay max -format end -group_path_count 100000 -slack_max 0 }
puts $summary "failing setup endpoints [regexp -all -line {VIOLATED\)$} $endpoints]"
with_output_to_variable endpoints { report_checks -path_delay min -format end -group_path_count 100000 -slack_max 0 }
puts $summary "failing hold endpoints [regexp -all -line {VIOLATED\)$} $endpoints]"
close $summary
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# congestion from a global route of the placed cells
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
