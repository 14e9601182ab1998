set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set edge_gap $::env(ICE_EDGE_GAP)
set macro_gap $::env(ICE_MACRO_GAP)
set channel $::env(ICE_PIN_CHANNEL)
set west_channel $::env(ICE_WEST_CHANNEL)
set side_gap $::env(ICE_DEEP_SIDE_GAP)
set keepout $::env(ICE_KEEPOUT)
set region_depth $::env(ICE_BANK_REGION_DEPTH)

# macros by master and bank index
set banks [dict create]
set decision {}
set user {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(ICE_BANK_MASTER)} {
    if {![regexp $::env(ICE_BANK_INDEX) [string map {\\ {}} [$inst getName]] -> index]} {
      utl::error FLW 981 "bank [$inst getName] has no index that ICE_BANK_INDEX finds"
    }
    if {[dict exists $banks $index]} { utl::error FLW 982 "two banks with index $index" }
    dict set banks $index $inst
  } elseif {$master eq $::env(ICE_DECISION_MASTER)} {
    lappend decision $inst
  } elseif {$master eq $::env(ICE_USER_MASTER)} {
    lappend user $inst
  } elseif {[$inst isBlock]} {
    utl::error FLW 983 "macro [$inst getName] of $master has no place in the floorplan"
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 984 "expected banks 0 to 7, found [lsort [dict keys $banks]]"
}
if {[llength $decision] != 1 || [llength $user] != 1} {
  utl::error FLW 985 "expected one decision memory and one user table"
}

proc deep_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# the macro goes on the manufacturing grid, locked, with a placement keep-out round it
proc deep_place {inst x y orient keepout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set margin [expr {round($keepout * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

lassign [deep_size [dict get $banks 0]] bank_w bank_h
lassign [deep_size $decision] decision_w decision_h
lassign [deep_size $user] user_w user_h

# two rows of four banks: the even banks along the north edge with their pins facing south, the odd ones
# along the south edge facing north. Two columns stand flush with the west edge and two with the east
# edge, since a gap there holds short rows whose rails reach a TopMetal1 stripe of only one net. The
# column between them takes the south pins with the clock, so that no flip-flop or bank lies more than
# half the width and the height from the clock pin
set west_x [expr {$core_x0 + $side_gap}]
set east_x [expr {$core_x1 - $side_gap - 2 * $bank_w - $macro_gap}]
set columns [list $west_x [expr {$west_x + $bank_w + $macro_gap}] $east_x [expr {$east_x + $bank_w + $macro_gap}]]
set north_y [expr {$core_y1 - $edge_gap - $bank_h}]
set south_y [expr {$core_y0 + $edge_gap}]
foreach north {0 2 4 6} south {1 3 5 7} x $columns {
  deep_place [dict get $banks $north] $x $north_y R0 $keepout
  deep_place [dict get $banks $south] $x $south_y MX $keepout
}
set middle_x0 [expr {$west_x + 2 * $bank_w + $macro_gap}]
set middle_x1 $east_x
if {$middle_x1 - $middle_x0 < 2 * ($keepout + $channel) + 100} {
  utl::error FLW 986 "the bank columns leave [format %.1f [expr {$middle_x1 - $middle_x0}]] um between them"
}

# band between the rows; the halves meet at its west and east ends
set band_y0 [expr {$south_y + $bank_h}]
set band_y1 $north_y
set band_mid [expr {($band_y0 + $band_y1) / 2.0}]

# west end: decision memory facing south and user table facing north, across a channel
set west_x0 [expr {$core_x0 + $west_channel}]
deep_place $decision $west_x0 [expr {$band_mid + $channel}] R0 $keepout
deep_place $user $west_x0 [expr {$band_mid - $channel - $user_h}] MX $keepout
utl::info FLW 987 [format "band %.1f um high, middle column %.1f um wide" [expr {$band_y1 - $band_y0}] [expr {$middle_x1 - $middle_x0}]]

# bank registers: read-ahead, finger and write registers in a region along the bank's pin edge
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach index [dict keys $banks] {
    foreach pattern $::env(ICE_BANK_REGISTERS) {
      set pattern [string map [list @ $index \[ {\[} \] {\]}] $pattern]
      if {[string match $pattern $name]} { dict lappend registers $index $inst; break }
    }
  }
}
dict for {index inst} $banks {
  set box [$inst getBBox]
  set margin [expr {round($keepout * $dbu)}]
  set depth [expr {round($region_depth * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $margin}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {[$box yMax] + $margin}]
    set y1 [expr {$y0 + $depth}]
  }
  set region [odb::dbRegion_create $block bank${index}_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set members [expr {[dict exists $registers $index] ? [dict get $registers $index] : {}}]
  foreach member $members { $region addInst $member }
  utl::info FLW 988 "bank $index: [llength $members] registers in region bank${index}_registers"
  if {![llength $members]} { utl::error FLW 989 "no register of bank $index matches ICE_BANK_REGISTERS" }
}

# pins by prefix: job_ and stat_ west and fb_ east along the band, the rest south in the middle column
# with the clock at its centre
set sides [dict create left {} right {} bottom {} clock {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(job|stat)_} $name]} {
    dict lappend sides left $name
  } elseif {[regexp {^fb_} $name]} {
    dict lappend sides right $name
  } elseif {$name eq "clk"} {
    dict lappend sides clock $name
  } elseif {[regexp {^(ant_|ring_|scan_|rst_n$)} $name]} {
    dict lappend sides bottom $name
  } else {
    utl::error FLW 990 "port $name has no edge in the floorplan"
  }
}
set band_from [expr {round($band_y0 + $channel)}]
set band_to [expr {round($band_y1 - $channel)}]
set south_from [expr {round($middle_x0 + $keepout + $channel)}]
set south_to [expr {round($middle_x1 - $keepout - $channel)}]
set centre [expr {($middle_x0 + $middle_x1) / 2.0}]
set_io_pin_constraint -pin_names [dict get $sides left] -region left:$band_from-$band_to
set_io_pin_constraint -pin_names [dict get $sides right] -region right:$band_from-$band_to
set_io_pin_constraint -pin_names [dict get $sides clock] -region bottom:[expr {round($centre - 5)}]-[expr {round($centre + 5)}]
set_io_pin_constraint -pin_names [dict get $sides bottom] -region bottom:$south_from-$south_to
place_pins -hor_layers $::env(ICE_PIN_LAYERS_H) -ver_layers $::env(ICE_PIN_LAYERS_V)
