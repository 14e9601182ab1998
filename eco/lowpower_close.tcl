# closing stage of the low-power stepping on its routed database with spares: drivers over their load
# limits on the extracted wires are sized up, or buffered where the function has no stronger drive,
# setup is repaired on those wires with a margin, and the nets in ICE_OPEN_NETS, whose extracted
# network falls apart, are routed again; only the cells and nets that change are placed and routed
# again

# libraries by corner
define_corners slow fast
foreach lib $::env(ICE_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ICE_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ICE_DB)
source $::env(ICE_PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
set CLK_PERIOD $::env(ICE_CLK_PERIOD)
source $::env(ICE_SDC)
file mkdir $::env(ICE_OUT)/reports

# extraction as sign-off does it: nominal rules, with the capacitance times 1.12 at the slow corner and
# 0.88 at the fast one
dict for {layer ohms} $::env(ICE_CUT_RESISTANCE) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
proc extract_corners {folder} {
  extract_parasitics -ext_model_file $::env(ICE_RCX_RULES)
  write_spef $folder/nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set input [open $folder/nominal.spef r]
    set output [open $folder/$corner.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$scaled} { error "close: no capacitance unit of 1 PF in $folder/nominal.spef" }
    read_spef -corner $corner $folder/$corner.spef
  }
}

# driver pins over their capacitance or slew limit at the slow corner
proc overloaded_pins {} {
  with_output_to_variable text { report_check_types -max_capacitance -max_slew -violators -scenes slow }
  set pins {}
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc report_close {stage} {
  set out [open $::env(ICE_OUT)/reports/$stage.txt w]
  foreach corner {slow fast} {
    foreach {kind label} {max setup min hold} {
      with_output_to_variable text { report_checks -scenes $corner -path_delay $kind -format end -group_path_count 1 }
      set slacks [lmap {match value} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set value }]
      puts $out [format "%-5s %-6s WNS %7.3f" $corner $label [tcl::mathfunc::min {*}$slacks]]
    }
  }
  puts $out "overloaded drivers: [llength [overloaded_pins]]"
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ICE_OUT)/reports/${stage}_electrical.txt
}

file mkdir $::env(ICE_OUT)/before
extract_corners $::env(ICE_OUT)/before
report_close before

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# a driver takes the next drive strength of its own function until it meets its limits
set resized {}
foreach step {1 2 3} {
  set pins [overloaded_pins]
  if {![llength $pins]} break
  foreach name $pins {
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} { error "close: no instance for $name" }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> family drive]} { error "close: no drive strength in $master" }
    set stronger ""
    foreach candidate {2 4 8 16} {
      if {$candidate > $drive && [[ord::get_db] findMaster $family$candidate] ne "NULL"} {
        set stronger $family$candidate
        break
      }
    }
    if {$stronger eq ""} {
      set net [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]
      set buffer [insert_buffer -buffer_cell $::env(ICE_CLOSE_BUFFER) -net [get_nets [$net getName]] \
        -buffer_name close_buffer -net_name close_net]
      puts "close: [$inst getName] $master drives [$net getName] through [get_full_name $buffer]"
      dict set resized [get_full_name $buffer] $::env(ICE_CLOSE_BUFFER)
      continue
    }
    puts "close: [$inst getName] $master -> $stronger"
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    dict set resized [$inst getName] $stronger
  }
}
if {[llength [overloaded_pins]]} { error "close: drivers over their limits remain: [overloaded_pins]" }

# setup on the extracted wires with a margin, by sizes and buffers only; registers keep their cells, so
# that the tree's sinks stay as they are, and the tree keeps its buffers
set sinks [all_registers]
set_dont_touch $sinks
set tree [get_cells -quiet {clkbuf_* clk_sram* clk_tree_wait*}]
set_dont_touch $tree
repair_timing -setup -setup_margin $::env(ICE_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp -skip_size_down {*}$::env(ICE_REPAIR_SETUP_ARGS)
repair_timing -hold -hold_margin $::env(ICE_HOLD_MARGIN) {*}$::env(ICE_REPAIR_HOLD_ARGS)
unset_dont_touch $sinks
unset_dont_touch $tree
report_close repaired
set input [open $::env(ICE_OPEN_NETS) r]
set reroute [split [string trim [read $input]] "\n"]
close $input
puts "close: [dict size $resized] drivers sized up, [llength $reroute] nets to route again"

# legalise with every other cell locked, then release them
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name [[$inst getMaster] getName]
  }
}
set_routing_layers -signal $::env(ICE_MIN_LAYER)-$::env(ICE_MAX_LAYER)
foreach {layer share} $::env(ICE_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets on a changed or moved cell, and the open ones, lose their wires and are routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "close: no net $name" }
  dict set nets $name $net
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
  error "close: the router left violations, see $drc_report"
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

set out [open $::env(ICE_OUT)/reports/touched.txt w]
puts $out "instances [llength [$block getInsts]], start [dict size $start]"
puts $out "sized up for limits [dict size $resized], added or resized [dict size $changed], nets rerouted [dict size $nets]"
dict for {name master} $changed {
  set before [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "new"}]
  puts $out "$name $before $master"
}
foreach name $reroute { puts $out "net $name routed again" }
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

file mkdir $::env(ICE_OUT)/after
extract_corners $::env(ICE_OUT)/after
report_close after
if {[llength [overloaded_pins]]} { error "close: after routing, drivers over their limits: [overloaded_pins]" }
