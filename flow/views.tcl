# hand-off views of one corner: timing model, and at the typical corner the abstract and the parasitics
read_db $::env(ICE_DB)
foreach lib $::env(ICE_LIBS) { read_liberty $lib }

set ::clock_tree_built 1
set CLK_PERIOD $::env(ICE_PERIOD)
read_sdc $::env(ICE_SDC)

# the kit's extraction rules are nominal, so every corner is timed on the same parasitics
if {$::env(ICE_CORNER) eq "typ"} {
  extract_parasitics -ext_model_file $::env(ICE_RCX_RULES)
  write_spef $::env(ICE_VIEWS)/$::env(ICE_TOP).spef
  read_spef $::env(ICE_VIEWS)/$::env(ICE_TOP).spef
  write_abstract_lef -bloat_occupied_layers $::env(ICE_VIEWS)/$::env(ICE_TOP).lef
} else {
  extract_parasitics -ext_model_file $::env(ICE_RCX_RULES) -for_timing
}
write_timing_model $::env(ICE_VIEWS)/$::env(ICE_TOP)_$::env(ICE_CORNER)_$::env(ICE_PERIOD_NAME).lib
