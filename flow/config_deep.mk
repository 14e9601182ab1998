# the deep-residual derivative at 103.68 MHz: the base settings with the 2048x64 banks, its own outline and
# its own floorplan
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CLK_PERIOD = 9.645

# macros: the residual banks are 2048x64
SRAM_MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ICE_BANK_MASTER = RM_IHPSG13_1P_2048x64_c2_bm_bist

# outline 1.6:1 wider than tall; two rows of four banks across a band, flush with the west edge
export ICE_OUTLINE = deep
export FOOTPRINT_TCL = $(ICE_FLOW_DIR)/floorplan_deep.tcl
export ICE_DEEP_SIDE_GAP = 0

# inputs that the placer's port buffering passes over get a buffer after global placement; clocks,
# resets and scan_mode, which case analysis holds in every mode, are left as the released flow leaves them
export POST_GLOBAL_PLACE_TCL = $(ICE_FLOW_DIR)/port_buffers.tcl
export ICE_PORT_BUFFER = sg13g2_buf_1
export ICE_PORT_BUFFER_SKIP = clk ring_clk rst_n ring_rst_n scan_mode
