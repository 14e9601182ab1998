# hand-off views of one corner: parasitics and timing model, and at the typical corner the abstract
read_db $::env(ICE_DB)
foreach lib $::env(ICE_LIBS) { read_liberty $lib }

set ::clock_tree_built 1
set CLK_PERIOD $::env(ICE_PERIOD)
read_sdc $::env(ICE_SDC)

# the kit's extraction rules are nominal only. As in sign-off, the slow corner takes their
# capacitance times 1.12 and the fast corner times 0.88, with the same resistance, so the
# nominal SPEF is written once and its capacitance unit scaled
set corner $::env(ICE_CORNER)
set cap_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set views $::env(ICE_VIEWS)
set top $::env(ICE_TOP)
set nominal_spef $views/$top.$corner.nominal.spef
set corner_spef $views/${top}_$corner.spef

# the revisions' databases keep the cut resistances of the flow's RC settings, a tenth of the kit's
# from Via1 to TopVia2 (2 ohms for 20 on Via1 to Via4), while sign-off extracts with the kit's. They
# are set back before extraction, or the clock tree comes out about 0.07 ns fast at the slow corner
if {![dict exists $::env(ICE_CUT_RESISTANCE) Via1]} { error "no resistance of Via1 in ICE_CUT_RESISTANCE" }
dict for {layer ohms} $::env(ICE_CUT_RESISTANCE) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $::env(ICE_RCX_RULES)
write_spef $nominal_spef

set input [open $nominal_spef r]
set output [open $corner_spef w]
set scaled 0
while {[gets $input line] >= 0} {
  if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
    set line "*C_UNIT $cap_scale PF"
    set scaled 1
  }
  puts $output $line
}
close $input
close $output
file delete $nominal_spef
if {!$scaled} { error "no capacitance unit of 1 PF in $nominal_spef" }

read_spef $corner_spef
report_parasitic_annotation

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
set model $views/${top}_${corner}_$::env(ICE_PERIOD_NAME).lib
write_timing_model $model.raw

# guard band
# the router's extractor differs from sign-off's by a few percent on some nets, and sign-off's paths
# hold its own drivers' delays into the ports. The setup, hold and late clock-to-output arcs are
# therefore raised by the band, and the early clock-to-output arcs, which the writer marks with an
# sdf_cond, are lowered
set guard $::env(ICE_GUARD_BAND)
set kinds {setup_rising setup hold_rising hold rising_edge output}
set input [open $model.raw r]
set output [open $model w]
set kind ""
set table 0
set noted 0
set shifted [dict create]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set kind ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type] && [dict exists $kinds $type]} {
    set kind [dict get $kinds $type]
  } elseif {[regexp {sdf_cond :} $line] && $kind eq "output"} {
    set kind min_output
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line]} {
    set table [expr {$kind ne ""}]
    if {$table} { dict incr shifted $kind }
  } elseif {$table && [string first "\}" $line] >= 0} {
    set table 0
  } elseif {$table} {
    set shift [expr {$kind eq "min_output" ? -[dict get $guard $kind] : [dict get $guard $kind]}]
    set pieces [split $line \"]
    for {set index 1} {$index < [llength $pieces]} {incr index 2} {
      lset pieces $index [join [lmap value [split [lindex $pieces $index] ,] { string trimright [string trimright [format %.5f [expr {$value + $shift}]] 0] . }] ,]
    }
    set line [join $pieces \"]
  }
  puts $output $line
  if {!$noted && [regexp {^\s*library\s*\(} $line]} {
    puts $output [format {  /* Guard band in ns: setup %s, hold %s and clock-to-output %s added, early clock-to-output %s taken off. */} \
      {*}[lmap key {setup hold output min_output} { dict get $guard $key }]]
    set noted 1
  }
}
close $input
close $output
file delete $model.raw
if {!$noted || [dict size $shifted] != 4} { error "guard band: no library group, or tables of only [dict keys $shifted] in $model" }
puts "guard band: [join [lmap {key count} $shifted { list $key $count }] {, }] tables"
