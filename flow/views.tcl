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
write_timing_model $views/${top}_${corner}_$::env(ICE_PERIOD_NAME).lib
