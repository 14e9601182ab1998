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
