# spare groups in free sites of the routed database; existing cells stay where they are

# libraries by corner
define_corners slow fast
foreach lib $::env(ICE_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ICE_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ICE_DB)
source $::env(ICE_PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $::env(ICE_OUT)/reports

set ::clock_tree_built 1
set CLK_PERIOD $::env(ICE_CLK_PERIOD)
source $::env(ICE_SDC)

# group mix; ties hold the inputs within the fanout limit of 8
set mix {
  flop  sg13g2_sdfrbpq_1 {D lo SCD lo SCE lo CLK lo RESET_B hi}
  nand2 sg13g2_nand2_1   {A lo B lo}
  nor2  sg13g2_nor2_1    {A lo B lo}
  a21oi sg13g2_a21oi_1   {A1 hi A2 hi B1 hi}
  o21ai sg13g2_o21ai_1   {A1 hi A2 hi B1 hi}
}
set tie_masters {lo sg13g2_tielo hi sg13g2_tiehi}
set tie_pins {lo L_LO hi L_HI}
set tile_um $::env(ICE_SPARE_TILE)
set cells_per_group $::env(ICE_SPARE_CELLS_PER_GROUP)

# logic cells: cells with signal pins, less macros, ties, taps and antenna diodes
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[regexp {tie|antenna|fill|tap} [$master getName]]} { return 0 }
  return 1
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set tile [expr {round($tile_um * $dbu)}]
set logic {}
set tiles [dict create]
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend logic [list $x $y]
  dict lappend tiles [list [expr {($x - $core_x0) / $tile}] [expr {($y - $core_y0) / $tile}]] [list $x $y]
}
puts "spares: [llength $logic] logic cells in [dict size $tiles] tiles of $tile_um um"

# group sites: each tile's logic centroid, and one more for every full group share of cells,
# splitting the tile's cells into equal runs along its wider spread
set targets {}
dict for {key points} $tiles {
  set count [llength $points]
  set groups [expr {1 + $count / $cells_per_group}]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  for {set g 0} {$g < $groups} {incr g} {
    set part [lrange $sorted [expr {$g * $count / $groups}] [expr {($g + 1) * $count / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $part {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend targets [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}] $key [llength $part]]
  }
}
set targets [lsort -integer -index 1 [lsort -integer -index 0 $targets]]
puts "spares: [llength $targets] groups"

# cells as they stand
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# fill gives way; routing layers and reserves as in the routing stage
remove_fillers
set_routing_layers -signal $::env(ICE_MIN_LAYER)-$::env(ICE_MAX_LAYER)
foreach {layer share} $::env(ICE_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }
global_route -start_incremental

# groups at their targets, inputs on the group's ties
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set group_cells {}
set index 0
foreach target $targets {
  lassign $target x y
  set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + (($y - $core_y0) / $row_height) * $row_height}]
  set group [format "spare_%03d" $index]
  set members {}
  set ties {}
  foreach {level master} $tie_masters {
    set net [odb::dbNet_create $block ${group}_$level]
    set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_tie$level]
    [$inst findITerm [dict get $tie_pins $level]] connect $net
    dict set ties $level $net
    lappend members $inst
  }
  foreach {role master pins} $mix {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$role]
    foreach {pin level} $pins { [$inst findITerm $pin] connect [dict get $ties $level] }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
  dict set group_cells $group $members
  incr index
}

# supplies of the new cells
set power [lmap net [$block getNets] { expr {[$net getSigType] eq "POWER" ? $net : [continue]} }]
set ground [lmap net [$block getNets] { expr {[$net getSigType] eq "GROUND" ? $net : [continue]} }]
proc connect_supplies {insts power ground} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} continue
      switch [[$iterm getMTerm] getSigType] {
        POWER { $iterm connect [lindex $power 0] }
        GROUND { $iterm connect [lindex $ground 0] }
      }
    }
  }
}
connect_supplies $spares $power $ground

# legalise the spares alone: every other cell is locked
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $spares || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# no existing cell may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  if {[lrange [dict get $start $name] 0 1] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "spares: $moved existing cells moved" }

# route the tie nets
global_route -end_incremental
set drc_report $::env(ICE_OUT)/reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [regexp {violation type} [read [open $drc_report]]]} {
  error "spares: the router left violations, see $drc_report"
}
check_antennas -report_file $::env(ICE_OUT)/reports/antennas.txt

# fill back, and supplies for it
filler_placement $::env(ICE_FILL_CELLS)
check_placement
connect_supplies [$block getInsts] $power $ground

# groups, mix and the distance from every logic cell to its nearest group
set centers {}
set out [open $::env(ICE_OUT)/reports/groups.txt w]
puts $out [format "%-10s %9s %9s %6s %9s" group x_um y_um cells spread_um]
dict for {group members} $group_cells {
  set xs {}
  set ys {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set spread 0.0
  foreach x $xs y $ys { set spread [expr {max($spread, hypot($x - $cx, $y - $cy))}] }
  lappend centers [list $cx $cy]
  puts $out [format "%-10s %9.1f %9.1f %6d %9.1f" $group [expr {$cx / $dbu}] [expr {$cy / $dbu}] [llength $members] [expr {$spread / $dbu}]]
}
close $out

set worst 0.0
set worst_at {}
foreach point $logic {
  lassign $point x y
  set nearest 1e18
  foreach center $centers {
    lassign $center cx cy
    set d [expr {hypot($x - $cx, $y - $cy)}]
    if {$d < $nearest} { set nearest $d }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_at $point
  }
}

set spare_area 0.0
set spare_logic 0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
  if {![regexp {tie} [$master getName]]} { incr spare_logic }
}
set cell_area 0.0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {fill} [$master getName]]} continue
  incr instances
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set out [open $::env(ICE_OUT)/reports/spares.txt w]
puts $out "groups [llength $targets], spare instances [llength $spares] ([expr {[llength $spares] / [llength $targets]}] a group), of which gates and flip-flops $spare_logic"
puts $out [format "instances without fill %d, spare share %.2f%% (gates and flip-flops %.2f%%)" $instances \
  [expr {100.0 * [llength $spares] / $instances}] [expr {100.0 * $spare_logic / $instances}]]
puts $out [format "spare area %.1f um2, %.2f%% of the cell and macro area" [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $cell_area}]]
puts $out [format "utilization %.2f%% (cells and macros over the core)" [expr {100.0 * $cell_area / $core_area}]]
puts $out [format "largest distance from a logic cell to its nearest group %.1f um, at (%.1f, %.1f)" \
  [expr {$worst / $dbu}] [expr {[lindex $worst_at 0] / double($dbu)}] [expr {[lindex $worst_at 1] / double($dbu)}]]
close $out
if {$worst / $dbu > $::env(ICE_SPARE_DISTANCE)} {
  error "spares: a logic cell lies [expr {$worst / $dbu}] um from its nearest group, over $::env(ICE_SPARE_DISTANCE) um"
}

write_db $::env(ICE_OUT)/$::env(ICE_TOP).odb
write_def $::env(ICE_OUT)/$::env(ICE_TOP).def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(ICE_OUT)/$::env(ICE_TOP).v

# timing on the new wires, extracted as sign-off does
dict for {layer ohms} $::env(ICE_CUT_RESISTANCE) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ICE_RCX_RULES)
write_spef $::env(ICE_OUT)/$::env(ICE_TOP).spef
foreach corner {slow fast} { read_spef -corner $corner $::env(ICE_OUT)/$::env(ICE_TOP).spef }
set out [open $::env(ICE_OUT)/reports/timing.txt w]
foreach corner {slow fast} {
  foreach {kind label} {max setup min hold} {
    with_output_to_variable text { report_checks -scenes $corner -path_delay $kind -format end -group_path_count 1 }
    set slacks [lmap {match value} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set value }]
    puts $out [format "%-5s %-6s WNS %7.3f" $corner $label [tcl::mathfunc::min {*}$slacks]]
  }
}
close $out
