# each clock gate goes to the middle of the registers that it clocks, before the tree is built: the
# placer puts a gate between its enable logic and its sinks, and a gate far from its sinks drives a
# long first wire of its subtree in every cycle that it is open. Detailed placement after the tree
# makes the new places legal
proc gate_place {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(ICE_GATE_CELL)} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} continue
    set mx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set my [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [$inst getBBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2}]
    set gy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($gx - $mx) + abs($gy - $my)}]
    if {$distance <= $::env(ICE_GATE_DISTANCE) * [$block getDbUnitsPerMicron]} continue
    $inst setLocation [expr {$mx - [$box getDX] / 2}] [expr {$my - [$box getDY] / 2}]
    incr moved
  }
  puts "gate_place: $moved gates moved to the middle of their registers"
}
