export DESIGN_NAME = ice_top
export DESIGN_NICKNAME = ice
export PLATFORM = ihp-sg13g2

FLOW_DIR ?= $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export ICE_FLOW_DIR := $(abspath $(FLOW_DIR))

# netlist and constraints come from the synthesis stage of flow.mk
export SYNTH_NETLIST_FILES ?= $(ICE_SYNTH_NETLIST)
export SDC_FILE ?= $(ICE_SDC_FUNC)

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_MACROS:%=$(SRAM_DIR)/lef/%.lef)
export ADDITIONAL_GDS = $(SRAM_MACROS:%=$(SRAM_DIR)/gds/%.gds)

# corners: the SRAMs' fast view exists only at 1.32 V and -55 C and is paired with the cells at -40 C
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_MACROS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_MACROS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# outline: 56% utilization, 1.6:1 wider than tall, from 'make outline' on the synthesized netlist
CORE_WIDTH ?= 3017
CORE_HEIGHT ?= 1885
CORE_MARGIN_UM ?= 10
export ICE_UTILIZATION = 0.56
export ICE_ASPECT = 1.6
export DIE_AREA = 0 0 $(shell awk 'BEGIN { print $(CORE_WIDTH) + 2 * $(CORE_MARGIN_UM), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_UM) }')
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(shell awk 'BEGIN { print $(CORE_WIDTH) + $(CORE_MARGIN_UM), $(CORE_HEIGHT) + $(CORE_MARGIN_UM) }')

# floorplan: macros, keep-outs, pins and bank regions (flow/floorplan.tcl)
export FOOTPRINT_TCL = $(ICE_FLOW_DIR)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export ICE_BANK_MASTER = RM_IHPSG13_1P_1024x64_c2_bm_bist
export ICE_DECISION_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
export ICE_USER_MASTER = RM_IHPSG13_1P_256x64_c2_bm_bist
ICE_BANK_INDEX ?= bank\[?([0-7])
export ICE_BANK_INDEX
ICE_BANK_REGISTERS ?= *g_bank[@].u_bank.u_sram.ahead_data* *g_bank[@].u_bank.u_sram.finger_data* \
  *g_bank[@].u_bank.u_sram.u_ahead_gate* *g_bank[@].u_bank.u_sram.u_finger_gate* *g_bank[@].u_bank.write_*_held*
export ICE_BANK_REGISTERS
# rows ending at the east edge, with the free column in the west, placed 0.7 ns slower and with 10% more
# wire than rows starting at the west channel
ICE_ROW_ALIGN ?= west
export ICE_ROW_ALIGN
export ICE_EDGE_GAP = 20
export ICE_MACRO_GAP = 20
export ICE_PIN_CHANNEL = 40
# the channel between the west-end memories and bank 6 carries the wires between the halves; at 80 um it
# was the tightest spot of the die (133% of routing capacity), and 240 um cut the overflow to 61 tracks
ICE_HALVES_CHANNEL ?= 240
export ICE_HALVES_CHANNEL
ICE_MIDDLE_GAP ?= 20
export ICE_MIDDLE_GAP
export ICE_WEST_CHANNEL = 60
export ICE_KEEPOUT = 10
export ICE_BANK_REGION_DEPTH = 60
export ICE_PIN_LAYERS_H = Metal3
export ICE_PIN_LAYERS_V = Metal2

# power grid on Metal5 and TopMetal1
export PDN_TCL = $(ICE_FLOW_DIR)/pdn.tcl

# routing layers and tracks on the cells' grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(ICE_FLOW_DIR)/tracks.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.3
export FASTROUTE_TCL = $(ICE_FLOW_DIR)/fastroute.tcl

# scan: flops are swapped after the floorplan and stitched after a first global placement
export POST_FLOORPLAN_TCL = $(ICE_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ICE_FLOW_DIR)/scan_stitch.tcl
export ICE_SCAN_CHAINS = 16
export ICE_SCAN_ENABLE = scan_en
export ICE_SCAN_IN = scan_in
export ICE_SCAN_OUT = scan_out
export ICE_SCAN_CLOCKS = clk ring_clk
export ICE_SCAN_MAX_FANOUT = 8

# placement
export PLACE_DENSITY = 0.60
# timing-driven placement keeps the chains, which are stitched by our own script and not by the DFT commands
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# repair, with a hold margin for the SRAM inputs
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
