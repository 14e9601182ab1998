# a register that the tree builder joined to a leaf buffer far away, across a macro, gets a buffer of
# its own beside it, fed from the leaf net, so that its clock pin keeps a sharp edge. The layout with
# the mended scheduler left one register of bank 7 384 um from its leaf buffer, at 253 ps of slew at
# the typical corner; the next farthest, 284 um away, met the limit
proc clock_reach_repair {reach_um master} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDefUnits])}]
  set buffer_master [[ord::get_db] findMaster $master]
  set moved 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set sink_master [$sink getMaster]
      if {![$sink_master isSequential] || [string match *lgcp* [$sink_master getName]]} continue
      lassign [$sink getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
      incr moved
      set name clock_reach_$moved
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set local [odb::dbNet_create $block ${name}_net]
      $local setSigType CLOCK
      $iterm disconnect
      $iterm connect $local
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $local
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      utl::info FLW 993 "[$sink getName] lay [format %.1f [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDefUnits])}]] um from [$driver getName] and now takes $name"
    }
  }
  global_connect
  utl::info FLW 994 "$moved clock sinks given a buffer of their own"
}
