# timing round on the routed database: resize and buffer against the raised clock, then place and
# route only what changed

# libraries by corner
define_corners slow fast
foreach lib $::env(ICE_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ICE_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ICE_DB)
source $::env(ICE_PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# constraints at the raised clock, with the tree built
set ::clock_tree_built 1
set CLK_PERIOD $::env(ICE_CLK_PERIOD)
source $::env(ICE_SDC)

# parasitics extracted by sign-off on the previous database
foreach corner {slow fast} {
  set spef $::env(ICE_SPEF_[string toupper $corner])
  if {![file exists $spef]} { error "round: no parasitics for the $corner corner at $spef" }
  read_spef -corner $corner $spef
}

proc report_round {stage} {
  set out [open $::env(ICE_OUT)/reports/$stage.txt w]
  foreach corner {slow fast} {
    foreach {kind label} {max setup min hold} {
      with_output_to_variable text { report_checks -scenes $corner -path_delay $kind -format end -group_path_count 1 }
      set slacks [lmap {match value} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set value }]
      with_output_to_variable text { report_checks -scenes $corner -path_delay $kind -format end -group_path_count 1000000 -slack_max 0 }
      set failing [lmap {match value} [regexp -all -inline -line {(-?[0-9.]+) \(VIOLATED\)$} $text] { set value }]
      set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
      puts $out [format "%-5s %-6s WNS %7.3f  TNS %8.3f  failing %d" $corner $label [tcl::mathfunc::min {*}$slacks] $total [llength $failing]]
    }
  }
  close $out
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(ICE_OUT)/reports/${stage}_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(ICE_OUT)/reports/${stage}_hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ICE_OUT)/reports/${stage}_electrical.txt
}
file mkdir $::env(ICE_OUT)/reports
report_round before

# cells as they stand, to find what the round changes
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# routing layers and reserves as in the routing stage
set_routing_layers -signal $::env(ICE_MIN_LAYER)-$::env(ICE_MAX_LAYER)
foreach {layer share} $::env(ICE_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }

# registers keep their cells, so that the sinks of the frozen tree stay as they are
set sinks [all_registers]
set_dont_touch $sinks

# sizes and buffers only: no pin swaps, clones or buffer removal, and no last pass, which would reach
# into the clock tree
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ICE_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp -skip_size_down {*}$::env(ICE_REPAIR_SETUP_ARGS)
repair_timing -hold -hold_margin $::env(ICE_HOLD_MARGIN) {*}$::env(ICE_REPAIR_HOLD_ARGS)
unset_dont_touch $sinks
report_round repaired

# the cells that the repair added or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "round: [llength $changed] cells added or resized"

# legalise with every other cell locked, then release them
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets on a changed or moved cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
  }
  lappend touched $inst
}
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc_report $::env(ICE_OUT)/reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [regexp {violation type} [read [open $drc_report]]]} {
  error "round: the router left violations, see $drc_report"
}
check_antennas -report_file $::env(ICE_OUT)/reports/antennas.txt

# fill, and supplies for the new cells and the fill
filler_placement $::env(ICE_FILL_CELLS)
check_placement
set power [lmap net [$block getNets] { expr {[$net getSigType] eq "POWER" ? $net : [continue]} }]
set ground [lmap net [$block getNets] { expr {[$net getSigType] eq "GROUND" ? $net : [continue]} }]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} continue
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect [lindex $power 0] }
      GROUND { $iterm connect [lindex $ground 0] }
    }
  }
}

# what the round touched
set out [open $::env(ICE_OUT)/reports/touched.txt w]
puts $out "instances [llength [$block getInsts]], start [dict size $start]"
puts $out "added or resized [llength $changed], added, resized or moved [llength $touched], nets rerouted [dict size $nets]"
foreach inst $touched {
  set name [$inst getName]
  set before [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "new"}]
  puts $out "$name $before [[$inst getMaster] getName]"
}
close $out

write_db $::env(ICE_OUT)/$::env(ICE_TOP).odb
write_def $::env(ICE_OUT)/$::env(ICE_TOP).def
set physical {}
foreach lib [[ord::get_db] getLibs] {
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
report_round routed
