# metal-only change of the status word on the spare-cell database: spare gates are wired into the
# intake's status registers, and only the nets whose pins change are routed again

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

# cells as they stand, to prove that none is added, removed, moved or resized
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# nets by their plain name
set nets_by_name {}
foreach net [$block getNets] {
  dict set nets_by_name [string map {\\ {}} [$net getName]] $net
}
proc net_named {name} {
  if {![dict exists $::nets_by_name $name]} { error "change: no net $name" }
  return [dict get $::nets_by_name $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "change: net [$net getName] has no driving cell"
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "change: [$inst getName] has no net on $pin" }
  return [$iterm getNet]
}

# the gate behind a net, held to the cell that the netlist of round 1 has there
proc gate {net pattern} {
  set inst [[driver $net] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp "^sg13g2_${pattern}_\[0-9\]+\$" $master]} {
    error "change: [$net getName] is driven by $master, not $pattern"
  }
  return $inst
}

# copies of a signal through buffers, and through sibling inverters of one input
proc cell_is {net pattern} {
  return [regexp "^sg13g2_${pattern}_" [[[[driver $net] getInst] getMaster] getName]]
}
proc unbuffered {net} {
  while {[cell_is $net buf]} { set net [pin_net [[driver $net] getInst] A] }
  return $net
}
proc copies {net} {
  set net [unbuffered $net]
  set roots [list $net]
  if {[cell_is $net inv]} {
    set input [pin_net [[driver $net] getInst] A]
    foreach iterm [$input getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
        lappend roots [pin_net $inst Y]
      }
    }
    set input [unbuffered $input]
    if {[cell_is $input inv]} { lappend roots [unbuffered [pin_net [[driver $input] getInst] A]] }
  }
  set found {}
  while {[llength $roots]} {
    set roots [lassign $roots net]
    if {$net in $found} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend roots [pin_net $inst X]
      }
    }
  }
  return $found
}

# new loads are spread over the copies of a signal, first to the copy that has taken the fewest,
# then to the one with the fewest loads, within the fanout limit. A copy that drives only buffers
# and inverters is an inner node of its tree, often a weak gate, and takes a load only when no
# other copy can: the root of the type decode, a nor2, lost 0.6 ns to two such loads
set taken {}
proc inner {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
set clones {}
set clone_count 0
proc lightest {net} {
  set all [copies $net]
  if {[dict exists $::clones [$net getName]]} { lappend all {*}[dict get $::clones [$net getName]] }
  set candidates [lmap copy $all { expr {[inner $copy] || [loads $copy] >= $::env(ICE_MAX_FANOUT) ? [continue] : $copy}}]
  if {![llength $candidates]} { set candidates $all }
  set best {}
  set best_key {}
  foreach copy $candidates {
    if {[loads $copy] >= $::env(ICE_MAX_FANOUT)} continue
    set name [$copy getName]
    set key [list [expr {[dict exists $::taken $name] ? [dict get $::taken $name] : 0}] [loads $copy]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $copy
      set best_key $key
    }
  }
  if {$best eq ""} { set best [clone $net] }
  dict incr ::taken [$best getName]
  return $best
}

# a signal whose every copy is at the fanout limit gets one more: a spare gate of its driver's kind
# on the same inputs, or, for a driver of the same function without the inversion, that spare and a
# NAND with one input on its group's high tie
proc clone {net} {
  set inst [[driver [unbuffered $net]] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(nand2|nor2|a21oi|o21ai)_[0-9]+$} $master -> kind]} {
    set inverted 0
  } elseif {[regexp {^sg13g2_(and2|or2|a21o|o21a)_[0-9]+$} $master -> function]} {
    set kind [dict get {and2 nand2 or2 nor2 a21o a21oi o21a o21ai} $function]
    set inverted 1
  } else {
    error "change: every copy of [$net getName] is at the fanout limit, and its driver $master has no spare kind"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set count [incr ::clone_count]
  set copy [build $kind copy$count $inputs]
  if {$inverted} {
    set inverse $copy
    set copy [build nand2 copy${count}_inverse [list A $inverse]]
    set gate [[driver $copy] getInst]
    regexp {^(spare_[0-9]+)_} [$gate getName] -> group
    rewire $gate B [net_named ${group}_hi]
  }
  dict lappend ::clones [$net getName] $copy
  puts "change: [$net getName] copied by [[[driver $copy] getInst] getName]"
  return $copy
}

# registers and the signals of their present input logic
set word13 [[driver [net_named u_job_intake.status_word[13]]] getInst]
set word12 [[driver [net_named u_job_intake.status_word[12]]] getInst]
set second13 [[driver [net_named u_job_intake.status_second[13]]] getInst]
set second12 [[driver [net_named u_job_intake.status_second[12]]] getInst]
set q_second13 [net_named u_job_intake.status_second[13]]
set q_second12 [net_named u_job_intake.status_second[12]]
set spreading1 [net_named u_job_intake.spreading[1]]
set spreading2 [net_named u_job_intake.spreading[2]]

# status_word[13] takes !((!q | load) & (sel nand second)) today
set word13_gate [gate [pin_net $word13 D] o21ai]
set load [pin_net $word13_gate A2]
set hold13 [gate [pin_net $word13_gate B1] nand2]
foreach pin {A B} {
  if {[pin_net $hold13 $pin] ne $q_second13} { set sel [pin_net $hold13 $pin] }
}
set second_and_sel [pin_net $word13_gate B1]

# status_word[12] takes !((!load & !q) | (sel & !second)) today
set word12_gate [gate [pin_net $word12 D] a22oi]
if {[pin_net $word12_gate B2] ni [copies $sel]} { error "change: status_word\[12\] is not selected by a copy of [$sel getName]" }

# status_second[13] takes !load2 & q, and status_second[12] takes !(!load2 & !q)
set second13_gate [gate [pin_net $second13 D] and2]
set not_load2 [pin_net $second13_gate A]
set second12_gate [gate [pin_net $second12 D] nand2]

# a type other than job or setup: the select of the rejected word's slot field, found at the
# multiplexer in front of status_word[0] that takes job_data[48]. The port reaches it through its input
# buffer, and through a hold delay cell where the repair put one
set port_net [[$block findBTerm job_data[48]] getNet]
proc port_source {net} {
  while {$net ne $::port_net && ([cell_is $net buf] || [cell_is $net {dlygate[0-9a-z]+}])} {
    set net [pin_net [[driver $net] getInst] A]
  }
  return $net
}
set word0 [[driver [net_named u_job_intake.status_word[0]]] getInst]
set other {}
set front [list [pin_net $word0 D]]
for {set level 0} {$level < 3 && $other eq ""} {incr level} {
  set next {}
  foreach net $front {
    set inst [[driver $net] getInst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_a22oi_} [[$inst getMaster] getName]] && [port_source [$iterm getNet]] eq $port_net} {
        set other [pin_net $inst [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]]
      }
      lappend next [$iterm getNet]
    }
  }
  set front $next
}
if {$other eq ""} { error "change: no multiplexer of job_data\[48\] in front of status_word\[0\]" }
puts "change: load [$load getName], select [$sel getName], !load2 [$not_load2 getName], other [$other getName]"

# free spares: every input on its group's ties and no output net
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_(nand2|nor2|a21oi|o21ai)$} [$inst getName] -> kind]} continue
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
    if {[$iterm isInputSignal] && ![regexp {^spare_[0-9]+_(lo|hi)$} [[$iterm getNet] getName]]} { set open 0 }
  }
  if {$open} { dict lappend free $kind $inst }
}

# the nearest free spare of a kind to the four registers
set anchor_x 0
set anchor_y 0
foreach inst [list $word13 $word12 $second13 $second12] {
  lassign [$inst getLocation] x y
  incr anchor_x [expr {$x / 4}]
  incr anchor_y [expr {$y / 4}]
}
set used {}
proc take {kind} {
  set best {}
  set best_distance 0
  foreach inst [dict get $::free $kind] {
    if {$inst in $::used} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $::anchor_x, $y - $::anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "change: no free spare $kind" }
  lappend ::used $best
  return $best
}

# rewiring, with every net whose pins change kept for routing
set touched {}
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# one spare gate: inputs by pin, and a new net on its output
set added {}
proc build {kind name inputs} {
  set inst [take $kind]
  set net [odb::dbNet_create $::block change_$name]
  foreach {pin signal} $inputs { rewire $inst $pin [lightest $signal] }
  rewire $inst Y $net
  lappend ::added [list $name $inst]
  return $net
}

# new code bits: wide = spreading >= 6, rw13 = other | wide, rw12 = other | !wide
set not_wide [build nand2 not_wide [list A $spreading2 B $spreading1]]
set not_rw13 [build a21oi not_rw13 [list A1 $spreading1 A2 $spreading2 B1 $other]]
set not_rw12 [build nor2 not_rw12 [list A $other B $not_wide]]

# status_word[13] = load ? (sel ? second : rw13) : q
set pick13 [build o21ai pick13 [list A1 $sel A2 $not_rw13 B1 $second_and_sel]]
set keep13 [build nand2 keep13 [list A $load B $pick13]]
rewire $word13_gate B1 $keep13

# status_word[12] = load ? (sel ? second : rw12) : q
set fresh12 [build nor2 fresh12 [list A $sel B $not_rw12]]
set not_pick12 [build a21oi not_pick12 [list A1 $sel A2 $q_second12 B1 $fresh12]]
rewire $word12_gate B1 [lightest $load]
rewire $word12_gate B2 $not_pick12

# status_second[13] = load2 ? rw13 : q, and status_second[12] likewise with rw12
set hold_second13 [build nand2 hold_second13 [list A $not_load2 B $q_second13]]
set next_second13 [build o21ai next_second13 [list A1 $not_load2 A2 $not_rw13 B1 $hold_second13]]
rewire $second13 D $next_second13
set hold_second12 [build nand2 hold_second12 [list A $not_load2 B $q_second12]]
set next_second12 [build o21ai next_second12 [list A1 $not_load2 A2 $not_rw12 B1 $hold_second12]]
rewire $second12 D $next_second12

# gates that no longer drive anything lose their output net
set dropped {}
foreach gate [list $second13_gate $second12_gate] {
  foreach iterm [$gate getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[loads $net] == 0} {
      lappend dropped [$net getName]
      dict unset touched [$net getName]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
}

# nothing but wiring may have changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} { error "change: $name was added" }
  if {[dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "change: $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $start]} { error "change: cells were removed" }

# route the changed nets again
set_routing_layers -signal $::env(ICE_MIN_LAYER)-$::env(ICE_MAX_LAYER)
foreach {layer share} $::env(ICE_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }
global_route -start_incremental
dict for {name flag} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc_report $::env(ICE_OUT)/reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [regexp {violation type} [read [open $drc_report]]]} {
  error "change: the router left violations, see $drc_report"
}
check_antennas -report_file $::env(ICE_OUT)/reports/antennas.txt
check_placement

# what the change used
set out [open $::env(ICE_OUT)/reports/change.txt w]
puts $out "spares used [llength $added], nets rerouted [dict size $touched], output nets removed [llength $dropped]"
foreach entry $added {
  lassign $entry name inst
  lassign [$inst getLocation] x y
  puts $out [format "%-14s %-16s %-16s at (%7.1f, %7.1f) um, %6.1f um from the registers" $name [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {hypot($x - $anchor_x, $y - $anchor_y) / $dbu}]]
}
puts $out "rerouted: [lsort [dict keys $touched]]"
puts $out "output nets removed: $dropped"
close $out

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

# timing on the new wires, extracted as sign-off does, into the four registers and overall
dict for {layer ohms} $::env(ICE_CUT_RESISTANCE) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ICE_RCX_RULES)
write_spef $::env(ICE_OUT)/$::env(ICE_TOP).spef
foreach corner {slow fast} { read_spef -corner $corner $::env(ICE_OUT)/$::env(ICE_TOP).spef }
set registers [list $word13 $word12 $second13 $second12]
set pins [lmap inst $registers { get_pins "[$inst getName]/D" }]
set out [open $::env(ICE_OUT)/reports/timing.txt w]
foreach corner {slow fast} {
  foreach {kind label} {max setup min hold} {
    with_output_to_variable text { report_checks -scenes $corner -path_delay $kind -format end -group_path_count 1 }
    set slacks [lmap {match value} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set value }]
    with_output_to_variable text { report_checks -scenes $corner -path_delay $kind -to $pins -format end -group_path_count 4 }
    set changed [lmap {match value} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set value }]
    puts $out [format "%-5s %-6s WNS %7.3f  changed registers %7.3f" $corner $label \
      [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$changed]]
  }
  report_checks -scenes $corner -path_delay max -to $pins -group_path_count 4 -fields {slew cap fanout} -digits 3 \
    > $::env(ICE_OUT)/reports/status_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -to $pins -group_path_count 4 -fields {slew cap fanout} -digits 3 \
    > $::env(ICE_OUT)/reports/status_hold_$corner.txt
}
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ICE_OUT)/reports/electrical.txt
