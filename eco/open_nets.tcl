# loaded nets whose extracted network does not join every load, as the open extractor of sign-off
# builds it from the DEF; the names go to ICE_OPEN_NETS, one a line
foreach lib $::env(ICE_SLOW_LIBS) { read_liberty $lib }
foreach lef $::env(ICE_LEFS) { read_lef $lef }
read_def $::env(ICE_DEF)
dict for {layer ohms} $::env(ICE_CUT_RESISTANCE) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ICE_RCX_RULES)
write_spef $::env(ICE_OPEN_NETS).spef
read_spef $::env(ICE_OPEN_NETS).spef

# drivers without parasitics are listed too; only those whose net has a load count
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set names {}
set listing 0
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^ (\S+)$} $line -> driver]} {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
    if {![llength $net]} continue
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] || [llength [get_ports -of_objects $net]]} {
      lappend names [get_full_name $net]
    }
  }
}
set names [lsort -unique $names]
set out [open $::env(ICE_OPEN_NETS) w]
foreach name $names { puts $out $name }
close $out
file delete $::env(ICE_OPEN_NETS).spef
puts "open nets: [llength $names]"
