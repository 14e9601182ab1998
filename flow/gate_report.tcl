# clock gates against the registers behind them: where each gate stands from the middle of its sinks,
# and how far its sinks spread, through the buffers of its subtree
foreach lef $::env(ICE_LEFS) { read_lef $lef }
read_def $::env(ICE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set out [open $::env(ICE_REPORT) w]
puts $out [format "%-60s %6s %8s %10s %10s" gate sinks buffers "to middle" "sink span"]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(ICE_GATE_CELL)} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue

  # sinks through the buffers of the gate's subtree
  set nets [list $gclk]
  set sinks {}
  set buffers 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $master]} {
        incr buffers
        foreach next [$load getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} { lappend nets [$next getNet] }
        }
      } else {
        lappend sinks $load
      }
    }
  }
  if {![llength $sinks]} continue

  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    lassign [centre $sink] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set mx [expr {$sx / [llength $sinks]}]
  set my [expr {$sy / [llength $sinks]}]
  set span 0.0
  foreach sink $sinks {
    lassign [centre $sink] x y
    set span [expr {max($span, abs($x - $mx) + abs($y - $my))}]
  }
  lassign [centre $inst] gx gy
  set middle [expr {(abs($gx - $mx) + abs($gy - $my)) / $dbu}]
  set span [expr {$span / $dbu}]
  lappend rows [list [$inst getName] [llength $sinks] $buffers $middle $span]
  puts $out [format "%-60s %6d %8d %10.1f %10.1f" [$inst getName] [llength $sinks] $buffers $middle $span]
}
if {![llength $rows]} { error "gate_report: no gate $::env(ICE_GATE_CELL) with sinks in $::env(ICE_DEF)" }

set middles [lsort -real [lmap row $rows { lindex $row 3 }]]
set spans [lsort -real [lmap row $rows { lindex $row 4 }]]
set count [llength $rows]
puts $out ""
puts $out [format "gates %d, sinks %d, subtree buffers %d" $count \
  [tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]] [tcl::mathop::+ {*}[lmap row $rows { lindex $row 2 }]]]
puts $out [format "gate to the middle of its sinks: median %.1f um, largest %.1f um" \
  [lindex $middles [expr {$count / 2}]] [lindex $middles end]]
puts $out [format "half span of the sinks (Manhattan, from their middle): median %.1f um, largest %.1f um" \
  [lindex $spans [expr {$count / 2}]] [lindex $spans end]]
close $out
