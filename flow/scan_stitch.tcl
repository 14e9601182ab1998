set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# first placement: the chains are ordered by where their flops land
set placed 0
foreach inst [$block getInsts] { if {[$inst isPlaced]} { incr placed } }
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# clock root of a pin: through buffers, inverters and clock gates back to a port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other; break } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} { set iterm $found; break }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

# scan flops by clock
set domains [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni $::env(ICE_SCAN_CLOCKS)} {
    utl::error FLW 930 "scan: [$inst getName] is clocked from '$root', not from $::env(ICE_SCAN_CLOCKS)"
  }
  dict lappend domains $root $inst
  dict set clock_of $inst $root
}

# first stages of synchronisers: data from another clock or a constant; none may end a chain, where it
# would drive a port beside its second stage
set first_stages [dict create]
dict for {inst root} $clock_of {
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq ""} continue
  set source [$driver getInst]
  set source_master [[$source getMaster] getName]
  if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $root} {
    dict set first_stages $inst 1
  } elseif {[string match sg13g2_tie* $source_master]} {
    dict set first_stages $inst 1
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# snake order through rows of the given height
proc snake {insts row} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {$y / $row}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# sizes of count chains over total flops, differing by one at most
proc chain_sizes {total count} {
  set sizes {}
  for {set i 0} {$i < $count} {incr i} {
    lappend sizes [expr {$total / $count + ($i < $total % $count)}]
  }
  return $sizes
}

# split by x into columns, each column by y into cells of the chain sizes
proc partition {insts sizes columns} {
  set by_x [lmap item [lsort -integer -index 0 [lmap inst $insts { list [lindex [location $inst] 0] $inst }]] { lindex $item 1 }]
  set per_column [expr {[llength $sizes] / $columns}]
  set groups {}
  set start 0
  for {set column 0} {$column < $columns} {incr column} {
    set column_sizes [lrange $sizes [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set width [tcl::mathop::+ {*}$column_sizes]
    set members [lrange $by_x $start [expr {$start + $width - 1}]]
    incr start $width
    set by_y [lmap item [lsort -integer -index 0 [lmap inst $members { list [lindex [location $inst] 1] $inst }]] { lindex $item 1 }]
    set from 0
    foreach size $column_sizes {
      lappend groups [lrange $by_y $from [expr {$from + $size - 1}]]
      incr from $size
    }
  }
  return $groups
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# ties the chain to its ports: scan_in into the first flop, the last flop out on scan_out
proc stitch {chain index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "$::env(ICE_SCAN_IN)\[$index\]"]
  set scan_out [$block findBTerm "$::env(ICE_SCAN_OUT)\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { utl::error FLW 931 "scan: no ports for chain $index" }
  set net [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }
  set old [$scan_out getNet]
  $scan_out connect $net
  if {$old ne "NULL" && $old ne $net} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
}

# a flop whose reset pin is tied high keeps its start value through reset
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return 0 }
  set net [$reset getNet]
  set driver [driver_of $net]
  if {$driver eq ""} { return [expr {[llength [$net getBTerms]] > 0 && ![$net isSpecial]}] }
  expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# the last flop of a chain drives scan_out in every mode, so it is one with a reset,
# which leaves the port known after reset, and never a synchroniser's first stage
proc end_clear {chain first_stages} {
  foreach need_reset {1 0} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
      set inst [lindex $chain $i]
      if {[dict exists $first_stages $inst]} continue
      if {$need_reset && ![has_reset $inst]} continue
      return [concat [lreplace $chain $i $i] [list $inst]]
    }
  }
  utl::error FLW 932 "scan: a chain holds only synchroniser first stages"
}

set row [expr {20 * $dbu}]
set clk_flops [dict get $domains [lindex $::env(ICE_SCAN_CLOCKS) 0]]
set sizes [chain_sizes [llength $clk_flops] $::env(ICE_SCAN_CHAINS)]
set groups [partition $clk_flops $sizes 4]
set lengths {}
for {set index 0} {$index < $::env(ICE_SCAN_CHAINS)} {incr index} {
  set chain [end_clear [snake [lindex $groups $index] $row] $first_stages]
  stitch $chain $index
  lappend lengths [llength $chain]
}
set ring_flops [expr {[dict exists $domains [lindex $::env(ICE_SCAN_CLOCKS) 1]] ? [dict get $domains [lindex $::env(ICE_SCAN_CLOCKS) 1]] : {}}]
if {![llength $ring_flops]} { utl::error FLW 933 "scan: no flops on [lindex $::env(ICE_SCAN_CLOCKS) 1]" }
set chain [end_clear [snake $ring_flops $row] $first_stages]
stitch $chain $::env(ICE_SCAN_CHAINS)
lappend lengths [llength $chain]
utl::info FLW 934 "scan: [llength $lengths] chains of $lengths flops, [dict size $first_stages] synchroniser first stages kept off the chain ends"

# scan_en buffer tree, built bottom up over clusters of nearby sinks
set fanout $::env(ICE_SCAN_MAX_FANOUT)
set enable_net [[$block findBTerm $::env(ICE_SCAN_ENABLE)] getNet]
set sinks [lmap iterm [$enable_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set buffer_master [$db findMaster sg13g2_buf_4]

proc iterm_location {iterm} {
  location [$iterm getInst]
}

proc clusters {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items { lindex [iterm_location $item] 0 }]
  set ys [lmap item $items { lindex [iterm_location $item] 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index 0 [lmap item $items { list [lindex [iterm_location $item] $axis] $item }]] { lindex $item 1 }]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set half [expr {($groups / 2) * $size}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]
}

set level 0
set buffers 0
while {[llength $sinks] > $fanout} {
  set inputs {}
  set number 0
  foreach cluster [clusters $sinks $fanout] {
    set name "scan_en_tree_${level}_${number}"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    set xs [lmap item $cluster { lindex [iterm_location $item] 0 }]
    set ys [lmap item $cluster { lindex [iterm_location $item] 1 }]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    foreach sink $cluster { $sink connect $net }
    [$buffer findITerm A] connect $enable_net
    lappend inputs [$buffer findITerm A]
    incr number
    incr buffers
  }
  set sinks $inputs
  incr level
}
set tree [lmap inst [$block getInsts] { if {[string match scan_en_tree_* [$inst getName]]} { set inst } else continue }]
set_dont_touch [lmap inst $tree { get_cells [$inst getName] }]
global_connect
utl::info FLW 935 "scan: scan_en buffer tree of $buffers buffers in $level levels"
