# figures of a stage at both corners: clock arrivals, skew, setup and hold

proc report_timing_slacks {scene kind} {
  with_output_to_variable text { report_checks -scenes $scene -path_delay $kind -format end -group_path_count 1 }
  set slacks [lmap {match value} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set value }]
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
  with_output_to_variable text { report_checks -scenes $scene -path_delay $kind -format end -group_path_count 1000000 -slack_max 0 }
  set failing [lmap {match value} [regexp -all -inline -line {(-?[0-9.]+) \(VIOLATED\)$} $text] { set value }]
  list $worst [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}] [llength $failing]
}

proc report_timing_stage {folder stage} {
  file mkdir $folder
  set out [open $folder/$stage.txt w]
  puts $out "$stage: [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}]"
  with_output_to_variable area { report_design_area }
  puts $out [string trim $area]

  # clock arrivals at the flip-flops and at the macro clock pins
  foreach scene {slow fast} {
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
      lassign [sram_clock_flops $scene $clock] mean least largest count
      puts $out [format "%-5s %-9s flops %5d  mean %.3f  least %.3f  largest %.3f  spread %.3f ns" \
        $scene $clock $count $mean $least $largest [expr {$largest - $least}]]
      if {$clock ne $::env(ICE_SRAM_CLOCK)} continue
      foreach entry $::sram_clock_pins {
        set arrival [sram_clock_arrival [sram_clock_pin $entry] $scene]
        puts $out [format "%-5s %-9s %-60s %.3f ns, %.3f before the flops" $scene $clock [join $entry /] $arrival [expr {$mean - $arrival}]]
      }
    }
  }

  # setup and hold with the constraints' derates and uncertainty
  puts $out [format "%-5s %-6s %9s %10s %8s" corner check "WNS (ns)" "TNS (ns)" failing]
  foreach scene {slow fast} {
    foreach {kind label} {max setup min hold} {
      lassign [report_timing_slacks $scene $kind] worst total count
      puts $out [format "%-5s %-6s %9s %10.3f %8d" $scene $label [expr {$worst eq "none" ? $worst : [format %.3f $worst]}] $total $count]
    }
  }

  # paths at the macros, where the early branches act
  set macros [get_cells [lmap entry $::sram_clock_pins { lindex $entry 0 }]]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  foreach scene {slow fast} {
    foreach {kind selection label} [list min [list -to $macro_inputs] "hold into" max [list -to $macro_inputs] "setup into" \
      max [list -from $macros] "setup out of"] {
      with_output_to_variable text { report_checks -scenes $scene -path_delay $kind {*}$selection -format end -group_path_count 1 }
      set slacks [lmap {match value} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set value }]
      puts $out "$scene $label the macros: worst [tcl::mathfunc::min {*}$slacks] ns"
    }
  }
  close $out

  foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 3 > $folder/${stage}_skew_setup_$scene.txt
    report_clock_skew -hold -scenes $scene -digits 3 > $folder/${stage}_skew_hold_$scene.txt
    report_clock_latency -scenes $scene -digits 3 > $folder/${stage}_latency_$scene.txt
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $folder/${stage}_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $folder/${stage}_hold_$scene.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${stage}_electrical.txt
}
