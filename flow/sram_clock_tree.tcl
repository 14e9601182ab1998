# the banks' clock pins get a tree of their own from the port, balanced by construction, and lead the
# flip-flops by the difference of the two trees' insertion delays
source $::env(ICE_FLOW_DIR)/sram_clock.tcl

# the point just outside a macro's keep-out, in front of one of its pins, in um
proc sram_tree_leaf {iterm reach} {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [sram_clock_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [sram_clock_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set gaps [dict create \
    south [expr {$y - [sram_clock_um [$box yMin]]}] north [expr {[sram_clock_um [$box yMax]] - $y}] \
    west [expr {$x - [sram_clock_um [$box xMin]]}] east [expr {[sram_clock_um [$box xMax]] - $x}]]
  switch [lindex [lsort -real -stride 2 -index 1 $gaps] 0] {
    south { set y [expr {[sram_clock_um [$box yMin]] - $reach}] }
    north { set y [expr {[sram_clock_um [$box yMax]] + $reach}] }
    west { set x [expr {[sram_clock_um [$box xMin]] - $reach}] }
    east { set x [expr {[sram_clock_um [$box xMax]] + $reach}] }
  }
  list $x $y
}

# a balanced tree over leaves {entry x y}: split across the larger spread at the median, and join the two
# halves where the wire to every leaf below is equally long. A node is {x y length children}, a leaf
# {x y 0 {entry}}
proc sram_tree_group {leaves} {
  if {[llength $leaves] == 1} {
    lassign [lindex $leaves 0] entry x y
    return [list $x $y 0.0 [list $entry]]
  }
  set xs [lmap leaf $leaves { lindex $leaf 1 }]
  set ys [lmap leaf $leaves { lindex $leaf 2 }]
  set across_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set across_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$across_x >= $across_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $leaves]
  set half [expr {[llength $sorted] / 2}]
  set first [sram_tree_group [lrange $sorted 0 [expr {$half - 1}]]]
  set second [sram_tree_group [lrange $sorted $half end]]
  lassign $first x1 y1 length1
  lassign $second x2 y2 length2
  set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  set along [expr {min($distance, max(0.0, ($distance + $length2 - $length1) / 2.0))}]

  # the join lies on the path from the first point to the second, along the split's axis first
  if {$axis == 1} {
    set step [expr {min($along, abs($x2 - $x1))}]
    set x [expr {$x1 + ($x2 >= $x1 ? $step : -$step)}]
    set rest [expr {$along - $step}]
    set y [expr {$y1 + ($y2 >= $y1 ? $rest : -$rest)}]
  } else {
    set step [expr {min($along, abs($y2 - $y1))}]
    set y [expr {$y1 + ($y2 >= $y1 ? $step : -$step)}]
    set rest [expr {$along - $step}]
    set x [expr {$x1 + ($x2 >= $x1 ? $rest : -$rest)}]
  }
  set length [expr {max($length1 + $along, $length2 + $distance - $along)}]
  list $x $y $length [list $first $second]
}

# a cell of the tree at a location in um, driving a new net; buffers and inverters alike
proc sram_tree_cell {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { [$inst findITerm [$mterm getName]] connect $input }
    if {[$mterm getIoType] eq "OUTPUT"} { [$inst findITerm [$mterm getName]] connect $net }
  }
  $inst setLocation [sram_clock_dbu $x] [sram_clock_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::sram_clock_cells $inst
  return $net
}

proc sram_tree_inverts {master} {
  expr {[llength [get_lib_cells -quiet */$master]] && [get_property [lindex [get_lib_cells */$master] 0] is_inverter]}
}

# a branch from a point to a child: a cell at the point drives the wire, with repeaters where the way is
# longer than the span; returns the net that reaches the child and the count of cells on the way
proc sram_tree_branch {prefix master x y to_x to_y input span} {
  set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set pieces [expr {max(1, int(ceil($distance / $span)))}]
  set net $input
  for {set i 0} {$i < $pieces} {incr i} {
    set along [expr {$distance * $i / double($pieces)}]
    set step [expr {min($along, abs($to_x - $x))}]
    set bx [expr {$x + ($to_x >= $x ? $step : -$step)}]
    set by [expr {$y + ($to_y >= $y ? $along - $step : $step - $along)}]
    set net [sram_tree_cell ${prefix}_$i $master $bx $by $net]
  }
  list $net $pieces
}

# cells from a node down to its leaves. With inverters, a leaf that an odd count of them reaches gets one
# more in front of its pin
proc sram_tree_place {tree input prefix master span depth} {
  lassign $tree x y length children
  if {[llength $children] == 1 && [llength [lindex $children 0]] == 2} {
    if {[sram_tree_inverts $master] && $depth % 2} { set input [sram_tree_cell ${prefix}_pin $master $x $y $input] }
    [sram_clock_iterm [lindex $children 0]] connect $input
    return
  }
  set index 0
  foreach child $children {
    lassign $child to_x to_y
    lassign [sram_tree_branch ${prefix}_$index $master $x $y $to_x $to_y $input $span] net count
    sram_tree_place $child $net ${prefix}_$index $master $span [expr {$depth + $count}]
    incr index
  }
}

proc sram_tree_build {} {
  set block [ord::get_db_block]
  set master $::env(ICE_SRAM_CLOCK_BUFFER)
  set span $::env(ICE_SRAM_CLOCK_SPAN)
  set reach [expr {$::env(ICE_KEEPOUT) + 4.0}]
  set ::sram_clock_cells {}
  set port_net [sram_clock_port_net]

  # the banks form the tree
  set banks {}
  set others {}
  foreach entry $::sram_clock_pins {
    set iterm [sram_clock_iterm $entry]
    set leaf [list $entry {*}[sram_tree_leaf $iterm $reach]]
    if {[[[$iterm getInst] getMaster] getName] eq $::env(ICE_BANK_MASTER)} { lappend banks $leaf } else { lappend others $leaf }
  }
  set tree [sram_tree_group $banks]
  utl::info FLW 950 [format "bank clock tree: %d pins, %.0f um of wire from its top to every pin" [llength $banks] [lindex $tree 2]]

  # root at the port, then the tree
  set port [[$block findBTerm $::env(ICE_SRAM_CLOCK)] getBBox]
  set port_x [sram_clock_um [expr {([$port xMin] + [$port xMax]) / 2}]]
  set port_y [sram_clock_um [expr {([$port yMin] + [$port yMax]) / 2}]]
  set start_y [expr {$port_y + $::env(ICE_KEEPOUT)}]
  lassign $tree top_x top_y
  lassign [sram_tree_branch clk_sram_root $master $port_x $start_y $top_x $top_y $port_net $span] top depth
  sram_tree_place $tree $top clk_sram_t $master $span $depth

  # the other macros take a branch of their own from the top of the tree, so that every bank's branch
  # carries the same load
  if {[llength $others]} {
    set mid_x [expr {[tcl::mathop::+ {*}[lmap leaf $others { lindex $leaf 1 }]] / double([llength $others])}]
    set mid_y [expr {[tcl::mathop::+ {*}[lmap leaf $others { lindex $leaf 2 }]] / double([llength $others])}]
    set leaves [lmap leaf $others { list [lindex $leaf 1] [lindex $leaf 2] 0.0 [list [lindex $leaf 0]] }]
    set side [list $top_x $top_y 0.0 [list [list $mid_x $mid_y 0.0 $leaves]]]
    sram_tree_place $side $top clk_sram_side $master $span $depth
    utl::info FLW 951 [format "%d other macro clock pins take a branch from the top of the tree to (%.0f, %.0f)" [llength $others] $mid_x $mid_y]
  }
  sram_clock_settle

  # wide wire, and no repair
  foreach inst $::sram_clock_cells {
    $inst setDoNotTouch 1
    set net [sram_tree_output $inst]
    $net setDoNotTouch 1
    assign_ndr -ndr $::env(ICE_SRAM_CLOCK_NDR) -net [$net getName]
  }
  utl::info FLW 952 "macro clock tree: [llength $::sram_clock_cells] cells of $master"
}

proc sram_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}
