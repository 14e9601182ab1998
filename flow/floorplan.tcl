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
      utl::error FLW 901 "bank [$inst getName] has no index that ICE_BANK_INDEX finds"
    }
    if {[dict exists $banks $index]} { utl::error FLW 902 "two banks with index $index" }
    dict set banks $index $inst
  } elseif {$master eq $::env(ICE_DECISION_MASTER)} {
    lappend decision $inst
  } elseif {$master eq $::env(ICE_USER_MASTER)} {
    lappend user $inst
  } elseif {[$inst isBlock]} {
    utl::error FLW 903 "macro [$inst getName] of $master has no place in the floorplan"
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 904 "expected banks 0 to 7, found [lsort [dict keys $banks]]"
}
if {[llength $decision] != 1 || [llength $user] != 1} {
  utl::error FLW 905 "expected one decision memory and one user table"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# the macro goes on the manufacturing grid, locked, with a placement keep-out round it
proc place_locked {inst x y orient keepout} {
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

lassign [macro_size [dict get $banks 0]] bank_w bank_h
lassign [macro_size $decision] decision_w decision_h
lassign [macro_size $user] user_w user_h

# north row: banks 0, 2 and 4, pins facing south; the rows start at the west channel or end at the east edge
set row_w [expr {3 * $bank_w + 2 * $macro_gap}]
if {$::env(ICE_ROW_ALIGN) eq "east"} {
  set row_x0 [expr {$core_x1 - $edge_gap - $row_w}]
} else {
  set row_x0 [expr {$core_x0 + $west_channel}]
}
set west_x0 [expr {$core_x0 + $west_channel}]
set north_y [expr {$core_y1 - $edge_gap - $bank_h}]
foreach index {0 2 4} column {0 1 2} {
  place_locked [dict get $banks $index] [expr {$row_x0 + $column * ($bank_w + $macro_gap)}] $north_y R0 $keepout
}

# south row: banks 1, 3 and 5, pins facing north
set south_y [expr {$core_y0 + $edge_gap}]
foreach index {1 3 5} column {0 1 2} {
  place_locked [dict get $banks $index] [expr {$row_x0 + $column * ($bank_w + $macro_gap)}] $south_y MX $keepout
}
set row_x1 [expr {$row_x0 + $row_w}]

# band between the rows
set band_y0 [expr {$south_y + $bank_h}]
set band_y1 $north_y
set band_mid [expr {($band_y0 + $band_y1) / 2.0}]

# west end: decision memory facing south and user table facing north, across a channel
place_locked $decision $west_x0 [expr {$band_mid + $channel}] R0 $keepout
place_locked $user $west_x0 [expr {$band_mid - $channel - $user_h}] MX $keepout
set west_x1 [expr {$west_x0 + max($decision_w, $user_w)}]

# middle of the band: bank 6 facing north beside bank 7 facing south; the channel to the west end
# joins the halves there
set middle_x0 [expr {$west_x1 + $::env(ICE_HALVES_CHANNEL)}]
set middle_y [expr {$band_mid - $bank_h / 2.0}]
place_locked [dict get $banks 6] $middle_x0 $middle_y MX $keepout
place_locked [dict get $banks 7] [expr {$middle_x0 + $bank_w + $::env(ICE_MIDDLE_GAP)}] $middle_y R0 $keepout
set middle_x1 [expr {$middle_x0 + 2 * $bank_w + $::env(ICE_MIDDLE_GAP)}]
if {$middle_x1 > $core_x1 - $edge_gap || $row_x1 > $core_x1 - $edge_gap} {
  utl::error FLW 906 "the macros need [format %.1f [expr {max($middle_x1, $row_x1) - $core_x0 + $edge_gap}]] um of core width"
}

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
  utl::info FLW 907 "bank $index: [llength $members] registers in region bank${index}_registers"
  if {![llength $members]} { utl::error FLW 908 "no register of bank $index matches ICE_BANK_REGISTERS" }
}

# pins by prefix: job_ and stat_ west, fb_ east, the rest south where no bank row stands
set sides [dict create left {} right {} bottom {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(job|stat)_} $name]} {
    dict lappend sides left $name
  } elseif {[regexp {^fb_} $name]} {
    dict lappend sides right $name
  } elseif {[regexp {^(ant_|ring_|scan_|clk$|rst_n$)} $name]} {
    dict lappend sides bottom $name
  } else {
    utl::error FLW 909 "port $name has no edge in the floorplan"
  }
}
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set band_from [expr {round($band_y0 + $channel)}]
set band_to [expr {round($band_y1 - $channel)}]
if {$::env(ICE_ROW_ALIGN) eq "east"} {
  set south_from [expr {round($core_x0 + $edge_gap)}]
  set south_to [expr {round($row_x0 - $channel)}]
} else {
  set south_from [expr {round($row_x1 + $channel)}]
  set south_to [expr {round($die_x1 - $edge_gap)}]
}
set_io_pin_constraint -pin_names [dict get $sides left] -region left:$band_from-$band_to
set_io_pin_constraint -pin_names [dict get $sides right] -region right:$band_from-$band_to
set_io_pin_constraint -pin_names [dict get $sides bottom] -region bottom:$south_from-$south_to
place_pins -hor_layers $::env(ICE_PIN_LAYERS_H) -ver_layers $::env(ICE_PIN_LAYERS_V)
