# SRAM clock branches: the macros' clock pins leave the clock net before the tree is built, and get a
# buffered spine of their own from the clock port afterwards, timed to arrive a set time before the
# mean of the flip-flops

proc sram_clock_port_net {} {
  set bterm [[ord::get_db_block] findBTerm $::env(ICE_SRAM_CLOCK)]
  if {$bterm eq "NULL"} { utl::error FLW 940 "no clock port $::env(ICE_SRAM_CLOCK)" }
  return [$bterm getNet]
}

# detach the macros' pins from the clock port's net, remembering them by instance and pin
proc sram_clock_detach {} {
  set ::sram_clock_pins {}
  foreach iterm [[sram_clock_port_net] getITerms] {
    set inst [$iterm getInst]
    if {![$inst isBlock]} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  if {![llength $::sram_clock_pins]} { utl::error FLW 941 "no macro clock pin on $::env(ICE_SRAM_CLOCK)" }
  utl::info FLW 942 "[llength $::sram_clock_pins] macro clock pins taken off the tree"
}

# the macro clock pins of a built spine, in a later session
proc sram_clock_found {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match clk_sram_* [$net getName]]} { lappend pins [list [$inst getName] [[$iterm getMTerm] getName]] }
    }
  }
  return $pins
}

proc sram_clock_um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc sram_clock_dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# arrival of the rising clock edge at a pin, mean of early and late, in ns
proc sram_clock_arrival {pin scene {clock ""}} {
  if {$clock eq ""} { set clock $::env(ICE_SRAM_CLOCK) }
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 943 "no clock arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2.0}
}

# mean, least and largest arrival at the flip-flops of the clock, in ns; clock gates are no sinks
proc sram_clock_flops {scene {clock ""}} {
  if {$clock eq ""} { set clock $::env(ICE_SRAM_CLOCK) }
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    lappend times [sram_clock_arrival $pin $scene $clock]
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

proc sram_clock_pin {entry} {
  lassign $entry inst pin
  get_pins $inst/$pin
}

proc sram_clock_iterm {entry} {
  lassign $entry inst pin
  [[ord::get_db_block] findInst $inst] findITerm $pin
}

# a buffer of the spine at a location in um, driving a new net; a net may not share its cell's name in
# the netlist
proc sram_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [sram_clock_dbu $x] [sram_clock_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::sram_clock_cells $inst
  return $net
}

# a chain of count buffers in front of the loads, near the given location; returns the last net
proc sram_clock_delay {prefix count master x y loads} {
  set block [ord::get_db_block]
  set driver_net [[lindex $loads 0] getNet]
  foreach iterm $loads { $iterm disconnect }
  set net $driver_net
  for {set i 0} {$i < $count} {incr i} {
    set net [sram_clock_buffer ${prefix}_$i $master [expr {$x + 6.0 * $i}] $y $net]
  }
  foreach iterm $loads { $iterm connect $net }
  return $net
}

# the free cells of a grid over the die: macros and their keep-out are obstacles
proc sram_clock_grid {step keepout} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set columns [expr {int([sram_clock_um [$die xMax]] / $step)}]
  set rows [expr {int([sram_clock_um [$die yMax]] / $step)}]
  set blocked [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {int(([sram_clock_um [$box xMin]] - $keepout) / $step)}]
    set x1 [expr {int(([sram_clock_um [$box xMax]] + $keepout) / $step)}]
    set y0 [expr {int(([sram_clock_um [$box yMin]] - $keepout) / $step)}]
    set y1 [expr {int(([sram_clock_um [$box yMax]] + $keepout) / $step)}]
    for {set x $x0} {$x <= $x1} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} { dict set blocked $x,$y 1 }
    }
  }
  list $columns $rows $blocked
}

# the grid cell just outside the macro edge that holds the pin
proc sram_clock_pin_cell {iterm step keepout} {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [sram_clock_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [sram_clock_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set gaps [dict create \
    south [expr {$y - [sram_clock_um [$box yMin]]}] north [expr {[sram_clock_um [$box yMax]] - $y}] \
    west [expr {$x - [sram_clock_um [$box xMin]]}] east [expr {[sram_clock_um [$box xMax]] - $x}]]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  set reach [expr {$keepout + 1.5 * $step}]
  switch $side {
    south { set y [expr {[sram_clock_um [$box yMin]] - $reach}] }
    north { set y [expr {[sram_clock_um [$box yMax]] + $reach}] }
    west { set x [expr {[sram_clock_um [$box xMin]] - $reach}] }
    east { set x [expr {[sram_clock_um [$box xMax]] + $reach}] }
  }
  list [expr {int($x / $step)}] [expr {int($y / $step)}]
}

# breadth-first search from the port over free cells; each cell keeps its parent, so the paths to the
# pins form one tree and share their common trunk
proc sram_clock_paths {start targets columns rows blocked} {
  set parent [dict create $start {}]
  set queue [list $start]
  set left [llength [lsort -unique $targets]]
  set wanted [dict create]
  foreach target $targets { dict set wanted $target 1 }
  while {[llength $queue] && $left} {
    set next {}
    foreach cell $queue {
      if {[dict exists $wanted $cell]} { incr left -1; dict unset wanted $cell }
      lassign [split $cell ,] x y
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set nx [expr {$x + $dx}]
        set ny [expr {$y + $dy}]
        if {$nx < 0 || $ny < 0 || $nx >= $columns || $ny >= $rows} continue
        set other $nx,$ny
        if {[dict exists $parent $other] || [dict exists $blocked $other]} continue
        dict set parent $other $cell
        lappend next $other
      }
    }
    set queue $next
  }
  if {$left} { utl::error FLW 944 "no way from the clock port to [dict keys $wanted]" }
  return $parent
}

proc sram_clock_path {parent cell} {
  set path {}
  while {$cell ne ""} {
    set path [linsert $path 0 $cell]
    set cell [dict get $parent $cell]
  }
  return $path
}

# builds the spine, then times it: the flip-flop tree is delayed at its root when a pin cannot be
# reached early enough, and each pin's branch is padded until it arrives the set time before the flops
proc sram_clock_build {} {
  set block [ord::get_db_block]
  set early $::env(ICE_SRAM_CLOCK_EARLY)
  set scene $::env(ICE_SRAM_CLOCK_SCENE)
  set spacing $::env(ICE_SRAM_CLOCK_SPACING)
  set trunk $::env(ICE_SRAM_CLOCK_BUFFER)
  set pad $::env(ICE_SRAM_CLOCK_PAD)
  set step 20.0
  set keepout [expr {$::env(ICE_KEEPOUT) + 2.0}]
  set ::sram_clock_cells {}
  set port_net [sram_clock_port_net]
  set tree_loads [$port_net getITerms]

  # spine
  lassign [sram_clock_grid $step $keepout] columns rows blocked
  set port [[$block findBTerm $::env(ICE_SRAM_CLOCK)] getBBox]
  set port_x [sram_clock_um [expr {([$port xMin] + [$port xMax]) / 2}]]
  set port_y [sram_clock_um [expr {([$port yMin] + [$port yMax]) / 2}]]
  set start [expr {int($port_x / $step)}],[expr {int(($port_y + $keepout) / $step) + 1}]
  set leaf_of [dict create]
  foreach entry $::sram_clock_pins {
    dict set leaf_of $entry [join [sram_clock_pin_cell [sram_clock_iterm $entry] $step $keepout] ,]
  }
  set parent [sram_clock_paths $start [dict values $leaf_of] $columns $rows $blocked]
  set stride [expr {max(1, int($spacing / $step))}]
  set driver [dict create]
  set root [sram_clock_buffer clk_sram_root $trunk $port_x [expr {$port_y + $keepout}] $port_net]
  dict for {entry leaf} $leaf_of {
    set path [sram_clock_path $parent $leaf]
    set net $root
    for {set depth 1} {$depth < [llength $path]} {incr depth} {
      set cell [lindex $path $depth]
      if {$depth % $stride && $depth != [llength $path] - 1} continue
      if {![dict exists $driver $cell]} {
        lassign [split $cell ,] x y
        dict set driver $cell [sram_clock_buffer clk_sram_[incr ::sram_clock_count] $trunk \
          [expr {($x + 0.5) * $step}] [expr {($y + 0.5) * $step}] $net]
      }
      set net [dict get $driver $cell]
    }
    [sram_clock_iterm $entry] connect $net
  }
  utl::info FLW 945 "macro clock spine: [llength $::sram_clock_cells] buffers, [dict size $leaf_of] pins"
  sram_clock_settle

  # the flops' tree waits at its root for the latest pin
  lassign [sram_clock_flops $scene] flops
  set latest [tcl::mathfunc::max {*}[lmap entry $::sram_clock_pins { sram_clock_arrival [sram_clock_pin $entry] $scene }]]
  set wait [expr {$latest + $early - $flops}]
  if {$wait > 0} {
    set step_delay [sram_clock_step $trunk $tree_loads $port_x $port_y $keepout]
    lassign [sram_clock_flops $scene] flops
    set wait [expr {$latest + $early - $flops}]
    if {$wait > 0} {
      set count [expr {int(ceil($wait / $step_delay))}]
      sram_clock_delay clk_tree_wait_more $count $trunk [expr {$port_x - 20.0}] [expr {$port_y + $keepout + 10.0}] $tree_loads
      sram_clock_settle
    }
    lassign [sram_clock_flops $scene] flops
  }
  set target [expr {$flops - $early}]
  utl::info FLW 946 [format "flops at %.3f ns, macro clock pins aimed at %.3f ns (%s)" $flops $target $scene]

  # padding at each leaf: one buffer is timed, and the rest of the count follows from it
  set leaves [dict create]
  foreach entry $::sram_clock_pins {
    dict lappend leaves [[[sram_clock_iterm $entry] getNet] getName] $entry
  }
  dict for {net_name entries} $leaves {
    set arrival [tcl::mathfunc::min {*}[lmap entry $entries { sram_clock_arrival [sram_clock_pin $entry] $scene }]]
    if {$arrival >= $target} continue
    set loads [lmap entry $entries { sram_clock_iterm $entry }]
    set location [[[[[lindex $loads 0] getNet] getFirstOutput] getInst] getLocation]
    set x [sram_clock_um [lindex $location 0]]
    set y [sram_clock_um [lindex $location 1]]
    set prefix clk_sram_pad_[incr ::sram_clock_count]
    sram_clock_delay $prefix 1 $pad $x $y $loads
    sram_clock_settle
    set once [expr {[sram_clock_arrival [sram_clock_pin [lindex $entries 0]] $scene] - $arrival}]
    set count [expr {max(1, round(($target - $arrival) / $once))}]
    if {$count > 1} {
      set loads [lmap entry $entries { sram_clock_iterm $entry }]
      sram_clock_delay ${prefix}_more [expr {$count - 1}] $pad $x [expr {$y + 4.0}] $loads
    }
  }
  sram_clock_settle
  foreach inst $::sram_clock_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
    }
  }
}

# one buffer at the flops' root shows what a step of delay costs there
proc sram_clock_step {master loads x y keepout} {
  lassign [sram_clock_flops $::env(ICE_SRAM_CLOCK_SCENE)] before
  sram_clock_delay clk_tree_wait 1 $master [expr {$x - 20.0}] [expr {$y + $keepout}] $loads
  sram_clock_settle
  lassign [sram_clock_flops $::env(ICE_SRAM_CLOCK_SCENE)] after
  expr {max(0.02, $after - $before)}
}

proc sram_clock_settle {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
