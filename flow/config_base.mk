# the base revision and the layouts made from it: the shared settings, with the released pins and a
# kept buffer at each input
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# pins exactly where the released abstract has them. The placer would move them with the netlist,
# and the pins were frozen with it
export FOOTPRINT_TCL = $(ICE_FLOW_DIR)/released_pins.tcl
export ICE_PIN_LEF ?= $(abspath $(ICE_FLOW_DIR)/../views/base/ice_top.lef)

# inputs get a buffer beside their pins after global placement, which the later repairs keep. The
# repairs of the layout with the mended scheduler removed the only buffer of ring_update; clocks,
# resets and scan_mode, which case analysis holds in every mode, are left as before
export POST_GLOBAL_PLACE_TCL = $(ICE_FLOW_DIR)/port_buffers.tcl
export ICE_PORT_BUFFER = sg13g2_buf_1
export ICE_PORT_BUFFER_SKIP = clk ring_clk rst_n ring_rst_n scan_mode

# a register over 300 um (Manhattan) from its leaf buffer gets a buffer of its own (flow/clock_reach.tcl)
export ICE_CLOCK_REACH = 300
export ICE_CLOCK_REACH_BUFFER = sg13g2_buf_4
