source $::env(ICE_FLOW_DIR)/pre_cts.tcl
source $::env(ICE_FLOW_DIR)/gate_place.tcl
gate_place
