set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) { read_lef -library $lef }
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers pair by name with the RTL, so that sign-off's register checks can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set include_args {}
foreach dir $::env(SYNTH_INCLUDES) { lappend include_args -include $dir }
read_rtl -top $::env(SYNTH_TOP) {*}$include_args {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)" *]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $::env(SYNTH_STAGES)

set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
report_self_check > $reports/self_check.txt
write_netlist $::env(SYNTH_NETLIST)
