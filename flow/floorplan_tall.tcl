set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set edge_gap $::env(ICE_EDGE_GAP)
set side_gap $::env(ICE_TALL_SIDE_GAP)
set keepout $::env(ICE_KEEPOUT)
set region_depth $::env(ICE_BANK_REGION_DEPTH)
set channel $::env(ICE_TALL_CHANNEL)
set middle $::env(ICE_TALL_MIDDLE)
set north_zone $::env(ICE_TALL_NORTH)
set south_least $::env(ICE_TALL_SOUTH_LEAST)

# macros by master and bank index
set banks [dict create]
set decision {}
set user {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(ICE_BANK_MASTER)} {
    if {![regexp $::env(ICE_BANK_INDEX) [string map {\\ {}} [$inst getName]] -> index]} {
      utl::error FLW 961 "bank [$inst getName] has no index that ICE_BANK_INDEX finds"
    }
    if {[dict exists $banks $index]} { utl::error FLW 962 "two banks with index $index" }
    dict set banks $index $inst
  } elseif {$master eq $::env(ICE_DECISION_MASTER)} {
    lappend decision $inst
  } elseif {$master eq $::env(ICE_USER_MASTER)} {
    lappend user $inst
  } elseif {[$inst isBlock]} {
    utl::error FLW 963 "macro [$inst getName] of $master has no place in the floorplan"
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 964 "expected banks 0 to 7, found [lsort [dict keys $banks]]"
}
if {[llength $decision] != 1 || [llength $user] != 1} {
  utl::error FLW 965 "expected one decision memory and one user table"
}

proc tall_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# the macro goes on the manufacturing grid, locked, with a placement keep-out round it
proc tall_place {inst x y orient keepout} {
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

lassign [tall_size [dict get $banks 0]] bank_w bank_h
lassign [tall_size $decision] decision_w decision_h
lassign [tall_size $user] user_w user_h

# two bank columns against the west and east edges, with the spine between them. The macros stand flush
# with the side edges: a gap there holds short rows whose rails reach a TopMetal1 stripe of only one net
set west_x [expr {$core_x0 + $side_gap}]
set east_x [expr {$core_x1 - $side_gap - $bank_w}]
if {$east_x - $west_x - $bank_w < 2 * $keepout + 100} {
  utl::error FLW 966 "the two bank columns leave no spine in a core [format %.1f [expr {$core_x1 - $core_x0}]] um wide"
}

# north edge: decision memory west and user table east, pins facing south into the north zone
set top [expr {$core_y1 - $edge_gap}]
tall_place $decision $west_x [expr {$top - $decision_h}] R0 $keepout
tall_place $user [expr {$core_x1 - $side_gap - $user_w}] [expr {$top - $user_h}] R0 $keepout
set memories_y0 [expr {$top - max($decision_h, $user_h)}]

# upper group (even half): banks 0 and 2 facing south, 4 and 6 facing north across the channel
set upper_top_y [expr {$memories_y0 - $north_zone - $bank_h}]
set upper_bottom_y [expr {$upper_top_y - $channel - $bank_h}]
tall_place [dict get $banks 0] $west_x $upper_top_y R0 $keepout
tall_place [dict get $banks 2] $east_x $upper_top_y R0 $keepout
tall_place [dict get $banks 4] $west_x $upper_bottom_y MX $keepout
tall_place [dict get $banks 6] $east_x $upper_bottom_y MX $keepout

# lower group (odd half) below the middle zone: banks 1 and 3 facing south, 5 and 7 facing north
set lower_top_y [expr {$upper_bottom_y - $middle - $bank_h}]
set lower_bottom_y [expr {$lower_top_y - $channel - $bank_h}]
tall_place [dict get $banks 1] $west_x $lower_top_y R0 $keepout
tall_place [dict get $banks 3] $east_x $lower_top_y R0 $keepout
tall_place [dict get $banks 5] $west_x $lower_bottom_y MX $keepout
tall_place [dict get $banks 7] $east_x $lower_bottom_y MX $keepout
set south_zone [expr {$lower_bottom_y - $core_y0 - $edge_gap}]
if {$south_zone < $south_least} {
  utl::error FLW 967 "the south zone is [format %.1f $south_zone] um, under $south_least"
}
utl::info FLW 968 [format "channels %.1f um, middle zone %.1f, north zone %.1f, south zone %.1f, spine %.1f" \
  $channel $middle $north_zone $south_zone [expr {$east_x - $west_x - $bank_w}]]

# the spine beside the bank rows is the only way north and south below Metal5, so its cells are held to
# a partial density there; at full density the first placement packed it with the pulse shaper's
# products and the odd banks' capture registers, and global routing overflowed by 4,200 tracks
set spine_x0 [expr {round(($west_x + $bank_w + $keepout) * $dbu)}]
set spine_x1 [expr {round(($east_x - $keepout) * $dbu)}]
foreach index {0 4 1 5} {
  set box [[dict get $banks $index] getBBox]
  set blockage [odb::dbBlockage_create $block $spine_x0 [$box yMin] $spine_x1 [$box yMax]]
  $blockage setMaxDensity $::env(ICE_TALL_SPINE_DENSITY)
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
  utl::info FLW 969 "bank $index: [llength $members] registers in region bank${index}_registers"
  if {![llength $members]} { utl::error FLW 970 "no register of bank $index matches ICE_BANK_REGISTERS" }
}

# pins by prefix: job_ and stat_ north between the memories, fb_ east along the middle zone, the rest
# south with the clock in the middle of the edge
set sides [dict create top {} right {} bottom {} clock {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(job|stat)_} $name]} {
    dict lappend sides top $name
  } elseif {[regexp {^fb_} $name]} {
    dict lappend sides right $name
  } elseif {$name eq "clk"} {
    dict lappend sides clock $name
  } elseif {[regexp {^(ant_|ring_|scan_|rst_n$)} $name]} {
    dict lappend sides bottom $name
  } else {
    utl::error FLW 971 "port $name has no edge in the floorplan"
  }
}
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set north_from [expr {round($west_x + $decision_w + $keepout + $edge_gap)}]
set north_to [expr {round($core_x1 - $side_gap - $user_w - $keepout - $edge_gap)}]
set middle_y0 [expr {$lower_top_y + $bank_h}]
set east_from [expr {round($middle_y0 + $keepout + $edge_gap)}]
set east_to [expr {round($upper_bottom_y - $keepout - $edge_gap)}]
set centre [expr {$die_x1 / 2.0}]
set_io_pin_constraint -pin_names [dict get $sides top] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [dict get $sides right] -region right:$east_from-$east_to
set_io_pin_constraint -pin_names [dict get $sides clock] -region bottom:[expr {round($centre - 5)}]-[expr {round($centre + 5)}]
set_io_pin_constraint -pin_names [dict get $sides bottom] -region bottom:[expr {round($core_x0 + $edge_gap)}]-[expr {round($core_x1 - $edge_gap)}]
place_pins -hor_layers $::env(ICE_PIN_LAYERS_H) -ver_layers $::env(ICE_PIN_LAYERS_V)
