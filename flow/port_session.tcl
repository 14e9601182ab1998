# worst path through every port of a sign-off run at one corner, on the run's own files
set run $::env(ICE_SIGNOFF)
set corner $::env(ICE_CORNER)
foreach lib $::env(ICE_LIBS) { read_liberty $lib }
foreach lef $::env(ICE_LEFS) { read_lef $lef }
read_def $run/layout/final.def

# the constraints as sign-off's timer held them, with its reference pins of the port budgets.
# Its loads are written in fF, so the unit is set before they are read
set_cmd_units -capacitance fF
read_sdc $run/timing/func/$corner/effective.sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $run/parasitics/$corner.spef

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
puts "worst setup [ns [sta::worst_slack_cmd max]] hold [ns [sta::worst_slack_cmd min]]"

# delay of the driving cell into the net of a port, from the port's first line in a report
proc drive {port command} {
  with_output_to_variable text { uplevel 1 $command }
  set tail " $port (in)"
  foreach line [split $text \n] {
    if {[string range $line end-[expr {[string length $tail] - 1}] end] eq $tail} { return [format %.4f [lindex $line 0]] }
  }
  error "no line of $port in the report"
}

# clock pins: transition and driver delay, late and early
set out [open $::env(ICE_PORTS) w]
foreach {clock output} {clk job_ready ring_clk ring_so} {
  foreach side {max min} {
    set command [list report_checks -to [get_ports $output] -path_delay $side -format full_clock_expanded -digits 6]
    puts $out [join [list $clock $side none [get_property [get_ports $clock] slew_${side}_rise] [drive $clock $command]] \t]
  }
}

# data ports: slack, transition, driver delay, endpoint, startpoint, check, data arrival and
# reconvergence credit of the worst path
foreach {key ports} [list -from [all_inputs] -to [all_outputs]] {
  foreach port [lmap object $ports { get_full_name $object }] {
    if {$port in {clk ring_clk}} continue
    foreach side {max min} {
      set slew [get_property [get_ports $port] slew_$side]
      set ends [find_timing_paths $key [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts $out [join [list $port $side none $slew 0] \t]
        continue
      }
      set end [lindex $ends 0]
      set delay 0
      if {$key eq "-from"} { set delay [drive $port [list report_checks -from [get_ports $port] -path_delay $side -format full -digits 6]] }
      puts $out [join [list $port $side [ns [$end slack]] $slew $delay [get_full_name [$end pin]] \
        [get_full_name [get_property $end startpoint]] [$end check_role] [ns [$end data_arrival_time]] [ns [$end check_crpr]]] \t]
    }
  }
}
close $out
