# timing rounds of the clock raise, each on the routed database of the one before
include $(ICE_ROOT)/tools/eco.mk

ECO_BUILD_DIR ?= $(ICE_ROOT)/build/eco
ECO_CLK_PERIOD ?= 9.645
ECO_SIGNOFF_OUT ?= $(ICE_ROOT)/build/signoff/ice_eco1

# round 1 starts from the base revision and the parasitics of its sign-off run (make signoff)
ECO_BASE_DB ?= $(ORFS_RESULTS)/6_final.odb
ECO_BASE_SPEF_DIR ?= $(ICE_ROOT)/$(SIGNOFF_OUT)/ice/parasitics
ECO_ROUND1_DIR := $(ECO_BUILD_DIR)/round1

# round 1 keeps 1.1 ns of setup slack at the slow corner on the base parasitics, close to what the base
# revision signed off with, because the new wires are not known until the round is extracted
ECO_SETUP_MARGIN ?= 1.1
ECO_HOLD_MARGIN ?= 0.0

# extraction as sign-off does it, with the kit's rules and its resistance per cut in ohms
ECO_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_CUT_RESISTANCE ?= Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2

ECO_ROUND_ENV = ICE_TOP=$(ICE_TOP) ICE_SDC=$(ICE_SDC_FUNC) ICE_CLK_PERIOD=$(ECO_CLK_PERIOD) \
  ICE_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ICE_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ICE_MIN_LAYER=Metal2 ICE_MAX_LAYER=Metal5 ICE_LAYER_ADJUSTMENTS='$(LAYER_ADJUSTMENTS)' \
  ICE_FILL_CELLS='$(ICE_FILL_CELLS)' ICE_RCX_RULES=$(ECO_RCX_RULES) ICE_CUT_RESISTANCE='$(ECO_CUT_RESISTANCE)' \
  ICE_REPAIR_SETUP_ARGS='$(PNR_ECO_SETUP_ARGS)' ICE_REPAIR_HOLD_ARGS='$(PNR_ECO_HOLD_ARGS)'

.PHONY: eco-round1 eco-equiv1 eco-signoff

# GDS merge by the stock flow's KLayout step, with a layer file whose LEF paths are relative to the
# round's folder, because the DEF is read from there. The SRAMs' LEF names bit-cell kits that their GDS
# leaves out; the kit's flow settings allow these as empty cells.
ECO_GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
define eco_gds
$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ICE_PLATFORM_DIR)/sg13g2.lyt --output $(1)/klayout.lyt \
  --lef-files $(ICE_TECH_LEF) $(ICE_CELL_LEF) $(ICE_SRAM_LEFS) --reference-dir $(1) --map-files $(wildcard $(ICE_PLATFORM_DIR)/*.map)
cd $(1) && GDS_ALLOW_EMPTY='$(ECO_GDS_ALLOW_EMPTY)' $(ICE_PIN) klayout -zz -rd design_name=$(ICE_TOP) -rd in_def=$(1)/$(ICE_TOP).def \
  -rd in_files="$(ICE_PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ICE_SRAM_MACROS:%=$(ICE_SRAM_DIR)/gds/%.gds)" \
  -rd seal_file="" -rd out_file=$(1)/$(ICE_TOP).gds -rd tech_file=$(1)/klayout.lyt \
  -rd layer_map=$(ICE_PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 \
  || { tail -20 $(1)/gds.log; exit 1; }
endef

# round 1: resize and buffer at the raised clock, legalise, reroute what changed, fill, then the GDS
eco-round1: $(ECO_ROUND1_DIR)/$(ICE_TOP).gds
$(ECO_ROUND1_DIR)/$(ICE_TOP).gds: $(ICE_FINAL_DIR)/$(ICE_TOP).def $(ICE_ROOT)/eco/round1.tcl $(ICE_ROOT)/tools/eco.mk $(ICE_SDC_FUNC)
	@mkdir -p $(ECO_ROUND1_DIR)
	$(ICE_PNR_ENV) $(ECO_ROUND_ENV) ICE_DB=$(ECO_BASE_DB) ICE_OUT=$(ECO_ROUND1_DIR) \
	  ICE_SPEF_SLOW=$(ECO_BASE_SPEF_DIR)/slow_1p08V_125C.spef ICE_SPEF_FAST=$(ECO_BASE_SPEF_DIR)/fast_1p32V_m40C.spef \
	  $(ICE_PNR) $(ICE_ROOT)/eco/round1.tcl > $(ECO_ROUND1_DIR)/round.log 2>&1 || { tail -20 $(ECO_ROUND1_DIR)/round.log; exit 1; }
	cat $(ECO_ROUND1_DIR)/reports/before.txt $(ECO_ROUND1_DIR)/reports/routed.txt
	head -2 $(ECO_ROUND1_DIR)/reports/touched.txt
	$(call eco_gds,$(ECO_ROUND1_DIR))

# the round's netlist against the frozen RTL, with scan held off
eco-equiv1: $(ECO_ROUND1_DIR)/$(ICE_TOP).gds
	$(ICE_PIN) $(EQUIV_RUN) $(ECO_BUILD_DIR)/equiv/round1 $(ECO_ROUND1_DIR)/$(ICE_TOP).v "$(ICE_SOURCES)" "$(ICE_INCLUDES)" $(ICE_TOP) \
	  $(ICE_SYNTH_DIR)/stages "$(ICE_SLOW_LIBS)" $(NUM_CORES)

# sign-off of the round at the raised clock, then the project's own checks on its netlist
eco-signoff: eco-equiv1 views-final
	cd $(ICE_ROOT) && $(ICE_PIN) signoff run signoff/ice_eco1.toml --out $(ECO_SIGNOFF_OUT)
	$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(ECO_BUILD_DIR)/xcheck XCHECK_NETLIST=$(ECO_ROUND1_DIR)/$(ICE_TOP).v
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(ECO_BUILD_DIR)/scan SCAN_NETLIST=$(ECO_ROUND1_DIR)/$(ICE_TOP).v
