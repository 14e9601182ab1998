# lead of each macro clock pin over the flip-flops' mean arrival, on a sign-off run's own files at one
# corner; a bank outside the planned window fails the run
set run $::env(ICE_SIGNOFF)
set corner $::env(ICE_CORNER)
foreach lib $::env(ICE_LIBS) { read_liberty $lib }
foreach lef $::env(ICE_LEFS) { read_lef $lef }
read_def $run/layout/final.def
set_cmd_units -capacitance fF
read_sdc $run/timing/func/$corner/effective.sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $run/parasitics/$corner.spef

# rising clock edge at a pin, mean of early and late, in ns
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2.0}
}

set times {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
  lappend times [arrival $pin]
}
if {![llength $times]} { error "no flip-flop on clk" }
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set low $::env(ICE_LEAD_MIN)
set high $::env(ICE_LEAD_MAX)
set out [open $::env(ICE_LEAD_REPORT) w]
puts $out [format "%-8s flip-flops %d, mean %.3f ns, least %.3f, largest %.3f; window for banks %.2f to %.2f ns" \
  $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $low $high]
set banks 0
set outside 0
foreach inst [lsort -dictionary [lmap cell [get_cells -hierarchical *] { expr {[get_property $cell is_memory] ? [get_full_name $cell] : [continue]} }]] {
  foreach pin [get_pins -quiet [list $inst/A_CLK $inst/B_CLK]] {
    set at [arrival $pin]
    set lead [expr {$mean - $at}]
    set bank [string match $::env(ICE_BANK_MASTER) [get_property [get_cells $inst] ref_name]]
    set verdict ""
    if {$bank} {
      incr banks
      if {$lead < $low || $lead > $high} {
        set verdict "  outside"
        incr outside
      }
    }
    puts $out [format "%-8s %-58s %.3f ns, lead %.3f ns%s" $corner [get_full_name $pin] $at $lead $verdict]
  }
}
close $out
if {!$banks} { error "no bank clock pin found" }
if {$outside} { error "$outside of $banks bank clock pins lead outside $low to $high ns at $corner" }
