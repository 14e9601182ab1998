read_db $::env(ICE_DB)
write_def $::env(ICE_DEF)
if {[info exists ::env(ICE_NETLIST)]} { write_verilog $::env(ICE_NETLIST) }
