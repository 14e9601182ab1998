source $::env(ICE_FLOW_DIR)/sram_clock.tcl
sram_clock_detach
