# a net that the open extractor still splits after the closing stage's reroute: its driver moves two
# sites along its row and the net is routed again, so that the wires no longer meet five to a point
# (runs/split_net.rst); every other cell stays where it is
read_db $::env(ICE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(ICE_OUT)/reports

set input [open $::env(ICE_OPEN_NETS) r]
set names [split [string trim [read $input]] "\n"]
close $input

set_routing_layers -signal $::env(ICE_MIN_LAYER)-$::env(ICE_MAX_LAYER)
foreach {layer share} $::env(ICE_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }
remove_fillers
global_route -start_incremental

# drivers move; every other cell is locked while they are legalised
set moved [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "nudge: no net $name" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "nudge: net $name has no driver" }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set step [expr {2 * [[[$inst getMaster] getSite] getWidth]}]
  $inst setLocation [expr {$x + $step}] $y
  dict set moved [$inst getName] [list $inst $x $y]
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $moved [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set nets [dict create]
dict for {name entry} $moved {
  lassign $entry inst x y
  puts "nudge: $name from ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) to ([join [lmap value [$inst getLocation] { expr {$value / double($dbu)} }] {, }])"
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
  error "nudge: the router left violations, see $drc_report"
}
check_antennas -report_file $::env(ICE_OUT)/reports/antennas.txt

# fill, and supplies for the fill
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
