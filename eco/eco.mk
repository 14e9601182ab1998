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

.PHONY: eco-round1 eco-equiv1 eco-signoff eco-spares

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
$(eval $(call stamp,eco_round1,$(ICE_FINAL_DIR)/$(ICE_TOP).def $(ECO_BASE_SPEF_DIR)/slow_1p08V_125C.spef $(ECO_BASE_SPEF_DIR)/fast_1p32V_m40C.spef \
  $(ICE_ROOT)/eco/round1.tcl $(ICE_ROOT)/tools/eco.mk $(ICE_SDC_FUNC),$(subst ',,$(ECO_ROUND_ENV))))
eco-round1: $(ECO_ROUND1_DIR)/$(ICE_TOP).gds
$(ECO_ROUND1_DIR)/$(ICE_TOP).gds: $(ICE_STAMPS)/eco_round1.sha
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
	cd $(ICE_ROOT) && $(ICE_PIN) signoff run signoff/ice_eco1.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)
	$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(ECO_BUILD_DIR)/xcheck XCHECK_NETLIST=$(ECO_ROUND1_DIR)/$(ICE_TOP).v
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(ECO_BUILD_DIR)/scan SCAN_NETLIST=$(ECO_ROUND1_DIR)/$(ICE_TOP).v

# metal-only change of the status word: the RTL and bench patch, applied to a copy of the frozen sources
# after the mends
MECO_SRC_DIR := $(ICE_ROOT)/build/meco1/src
MECO_PATCHES := $(ICE_MENDS) $(ICE_ROOT)/eco/status_codes.patch
MECO_COPIED := $(wildcard $(ICE_ROOT)/rtl/*.sv) $(wildcard $(ICE_ROOT)/tb/*.sv) $(ICE_ROOT)/tests/xcheck/ice_xcheck_tb.sv
$(eval $(call stamp,meco_src,$(MECO_COPIED) $(MECO_PATCHES),$(notdir $(MECO_PATCHES))))

.PHONY: meco-src
meco-src: $(MECO_SRC_DIR)/patched
$(MECO_SRC_DIR)/patched: $(ICE_STAMPS)/meco_src.sha
	rm -rf $(MECO_SRC_DIR)
	mkdir -p $(MECO_SRC_DIR)
	cp -r $(ICE_ROOT)/rtl $(ICE_ROOT)/tb $(MECO_SRC_DIR)/
	mkdir -p $(MECO_SRC_DIR)/tests/xcheck
	cp $(ICE_ROOT)/tests/xcheck/ice_xcheck_tb.sv $(MECO_SRC_DIR)/tests/xcheck/
	for patch in $(MECO_PATCHES); do \
	  (cd $(MECO_SRC_DIR) && patch -p1 --no-backup-if-mismatch --forward < $$patch) || exit 1; \
	done
	touch $@

# the patched bench's run with the rejection cases on a gate netlist of the final revision, with the
# kit's cell and SRAM models; its plusargs and clock come from the design description. Registers and
# memories start at 0, because the run reads rows that were never written, which the four-state
# models return as X (the x-check covers the netlist from X)
MECO_DESIGN := $(ICE_ROOT)/designs/ice_meco1.json
MECO_BENCH_RUN ?= +test=config
MECO_BENCH_NETLIST ?= $(ECO_BUILD_DIR)/meco1/$(ICE_TOP).v
MECO_BENCH_UNPATCHED := $(ECO_ROUND1_DIR)/$(ICE_TOP).v
MECO_BENCH_BUILD ?= $(ICE_ROOT)/build/meco1/bench
SIM_RUN ?= bash $(ICE_ROOT)/tools/sim.sh
MECO_FIELD = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
  print({"args": " ".join(a for a in b["plusargs"] if a.split()[0] == sys.argv[3]), "files": " ".join(b["files"]), \
  "period": d["clocks"][0]["period_ns"]}[sys.argv[2]])' $(MECO_DESIGN) $(1) $(MECO_BENCH_RUN))
MECO_BENCH_MODELS = $(ICE_SRAM_MACROS:%=$(ICE_SRAM_DIR)/verilog/%.v) \
  $(ICE_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(ICE_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
MECO_BENCH_SIM = cd $(ICE_ROOT) && SIM_X_INITIAL=0 $(SIM_RUN) $(1) ice_tb BENCH $(2) $(MECO_BENCH_MODELS) $(call MECO_FIELD,files) \
  $(call MECO_FIELD,args) +period_ns=$(call MECO_FIELD,period)

.PHONY: meco-bench-netlist meco-bench-unpatched
meco-bench-netlist: $(MECO_SRC_DIR)/patched
	@[ -n "$(call MECO_FIELD,args)" ] || { echo "meco-bench-netlist: no run $(MECO_BENCH_RUN) in $(MECO_DESIGN)"; exit 1; }
	$(call MECO_BENCH_SIM,$(MECO_BENCH_BUILD)/netlist,$(MECO_BENCH_NETLIST))
	@grep -E '^reads checked|^BENCH' $(MECO_BENCH_BUILD)/netlist/sim.log

# the same run on round 1's netlist, which reports 9 for every rejection, must fail on a result
meco-bench-unpatched: $(MECO_SRC_DIR)/patched
	@[ -n "$(call MECO_FIELD,args)" ] || { echo "meco-bench-unpatched: no run $(MECO_BENCH_RUN) in $(MECO_DESIGN)"; exit 1; }
	@mkdir -p $(MECO_BENCH_BUILD)
	@status=0; $(call MECO_BENCH_SIM,$(MECO_BENCH_BUILD)/unpatched,$(MECO_BENCH_UNPATCHED)) \
	  > $(MECO_BENCH_BUILD)/unpatched.txt 2>&1 || status=$$?; \
	first=$$(grep -m1 'CHECK FAIL.*rejection result' $(MECO_BENCH_BUILD)/unpatched/sim.log); \
	if [ $$status -eq 1 ] && [ -n "$$first" ]; then echo "meco-bench-unpatched: failed as it must, first mismatch: $$first"; \
	else cat $(MECO_BENCH_BUILD)/unpatched.txt; echo "meco-bench-unpatched: no rejection result mismatch (exit $$status)"; exit 1; fi

# the base revision's parasitics come from its sign-off run
$(ECO_BASE_SPEF_DIR)/%.spef:
	@echo "eco: no $@; the base revision's sign-off run writes it (make signoff)"; exit 1

# databases and DEFs that a stage leaves beside its GDS
$(ECO_ROUND1_DIR)/$(ICE_TOP).def $(ECO_ROUND1_DIR)/$(ICE_TOP).odb $(ECO_ROUND1_DIR)/$(ICE_TOP).v: $(ECO_ROUND1_DIR)/$(ICE_TOP).gds ;

# spare groups on round 1's routed database: one group for each 175 um tile that holds logic, and one
# more for every full 1,000 logic cells in it; no logic cell may lie over 150 um from a group
ECO_SPARES_DIR := $(ECO_BUILD_DIR)/spares
SPARE_TILE ?= 175
SPARE_CELLS_PER_GROUP ?= 1000
SPARE_DISTANCE ?= 150
ECO_SPARES_ENV = ICE_SPARE_TILE=$(SPARE_TILE) ICE_SPARE_CELLS_PER_GROUP=$(SPARE_CELLS_PER_GROUP) ICE_SPARE_DISTANCE=$(SPARE_DISTANCE)
# the final revision's groups sit on 150 um tiles, as the derivatives' do: with 175 um tiles a logic cell
# of the layout with the mended scheduler lay 163 um from its nearest group
FINAL_SPARE_TILE ?= 150
ECO_SPARES_FINAL_ENV = $(ECO_SPARES_ENV) ICE_SPARE_TILE=$(FINAL_SPARE_TILE)
$(eval $(call stamp,eco_spares,$(ECO_ROUND1_DIR)/$(ICE_TOP).def $(ICE_ROOT)/eco/spares.tcl $(ICE_SDC_FUNC),$(subst ',,$(ECO_ROUND_ENV) $(ECO_SPARES_FINAL_ENV))))

$(ECO_SPARES_DIR)/$(ICE_TOP).def $(ECO_SPARES_DIR)/$(ICE_TOP).odb $(ECO_SPARES_DIR)/$(ICE_TOP).v: $(ECO_SPARES_DIR)/$(ICE_TOP).gds ;
eco-spares: $(ECO_SPARES_DIR)/$(ICE_TOP).gds
$(ECO_SPARES_DIR)/$(ICE_TOP).gds: $(ICE_STAMPS)/eco_spares.sha $(ECO_ROUND1_DIR)/$(ICE_TOP).gds
	@mkdir -p $(ECO_SPARES_DIR)
	$(ICE_PNR_ENV) $(ECO_ROUND_ENV) $(ECO_SPARES_FINAL_ENV) ICE_DB=$(ECO_ROUND1_DIR)/$(ICE_TOP).odb ICE_OUT=$(ECO_SPARES_DIR) \
	  $(ICE_PNR) $(ICE_ROOT)/eco/spares.tcl > $(ECO_SPARES_DIR)/spares.log 2>&1 || { tail -20 $(ECO_SPARES_DIR)/spares.log; exit 1; }
	cat $(ECO_SPARES_DIR)/reports/spares.txt $(ECO_SPARES_DIR)/reports/timing.txt
	$(call eco_gds,$(ECO_SPARES_DIR))

# the patched RTL, synthesized for the equivalence checks of the change only
MECO_SOURCES := $(patsubst $(ICE_SRC_DIR)/rtl/%,$(MECO_SRC_DIR)/rtl/%,$(ICE_SOURCES))
MECO_SYNTH_DIR := $(ICE_ROOT)/build/meco1/synth
$(eval $(call stamp,meco_synth,$(MECO_SRC_DIR)/patched $(ICE_SDC_FUNC) $(SYNTH_SCRIPT) $(ICE_SLOW_LIBS),$(ICE_SYNTH_SETTINGS)))
.PHONY: meco-synth
meco-synth: $(MECO_SYNTH_DIR)/$(ICE_TOP).v
$(MECO_SYNTH_DIR)/$(ICE_TOP).v: $(ICE_STAMPS)/meco_synth.sha $(MECO_SRC_DIR)/patched
	@mkdir -p $(MECO_SYNTH_DIR)/reports
	rm -rf $(MECO_SYNTH_DIR)/stages
	cd $(MECO_SYNTH_DIR) && SYNTH_THREADS=$(NUM_CORES) SYNTH_LIBS="$(ICE_SLOW_LIBS)" SYNTH_TECH_LEF=$(ICE_TECH_LEF) \
	  SYNTH_LEFS="$(ICE_CELL_LEF) $(ICE_SRAM_LEFS)" SYNTH_DONT_USE="$(ICE_DONT_USE)" SYNTH_INCLUDES="$(ICE_INCLUDES)" \
	  SYNTH_TOP=$(ICE_TOP) SYNTH_SOURCES="$(MECO_SOURCES)" SYNTH_SDC=$(ICE_SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_STAGES=$(MECO_SYNTH_DIR)/stages SYNTH_REPORTS=$(MECO_SYNTH_DIR)/reports \
	  SYNTH_NETLIST=$@.tmp $(ICE_PIN) $(SYNTH_RUN) > $(MECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(MECO_SYNTH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@

# the change itself: spare gates wired into the intake's status registers, changed nets routed again
ECO_STATUS_DIR := $(ECO_BUILD_DIR)/meco1
ECO_STATUS_ENV = ICE_MAX_FANOUT=8
$(eval $(call stamp,eco_status,$(ECO_SPARES_DIR)/$(ICE_TOP).def $(ICE_ROOT)/eco/status_codes.tcl $(ICE_SDC_FUNC),$(subst ',,$(ECO_ROUND_ENV) $(ECO_STATUS_ENV))))
.PHONY: eco-status eco-equiv-spares eco-equiv-status eco-signoff-spares eco-signoff-status
eco-status: $(ECO_STATUS_DIR)/$(ICE_TOP).gds
$(ECO_STATUS_DIR)/$(ICE_TOP).gds: $(ICE_STAMPS)/eco_status.sha $(ECO_SPARES_DIR)/$(ICE_TOP).gds
	@mkdir -p $(ECO_STATUS_DIR)
	$(ICE_PNR_ENV) $(ECO_ROUND_ENV) $(ECO_STATUS_ENV) ICE_DB=$(ECO_SPARES_DIR)/$(ICE_TOP).odb ICE_OUT=$(ECO_STATUS_DIR) \
	  $(ICE_PNR) $(ICE_ROOT)/eco/status_codes.tcl > $(ECO_STATUS_DIR)/change.log 2>&1 || { tail -20 $(ECO_STATUS_DIR)/change.log; exit 1; }
	cat $(ECO_STATUS_DIR)/reports/change.txt $(ECO_STATUS_DIR)/reports/timing.txt
	$(call eco_gds,$(ECO_STATUS_DIR))

# the spare-cell netlist against the frozen RTL, the changed one against the patched RTL
eco-equiv-spares: $(ECO_SPARES_DIR)/$(ICE_TOP).gds
	$(ICE_PIN) $(EQUIV_RUN) $(ECO_BUILD_DIR)/equiv/spares $(ECO_SPARES_DIR)/$(ICE_TOP).v "$(ICE_SOURCES)" "$(ICE_INCLUDES)" $(ICE_TOP) \
	  $(ICE_SYNTH_DIR)/stages "$(ICE_SLOW_LIBS)" $(NUM_CORES)
eco-equiv-status: $(ECO_STATUS_DIR)/$(ICE_TOP).gds $(MECO_SYNTH_DIR)/$(ICE_TOP).v
	$(ICE_PIN) $(EQUIV_RUN) $(ECO_BUILD_DIR)/equiv/meco1 $(ECO_STATUS_DIR)/$(ICE_TOP).v "$(MECO_SOURCES)" "$(ICE_INCLUDES)" $(ICE_TOP) \
	  $(MECO_SYNTH_DIR)/stages "$(ICE_SLOW_LIBS)" $(NUM_CORES)

# sign-off of the spare-cell and the changed revisions, then the project's own checks on their netlists
ECO_SPARES_SIGNOFF_OUT ?= $(ICE_ROOT)/build/signoff/ice_spares
ECO_STATUS_SIGNOFF_OUT ?= $(ICE_ROOT)/build/signoff/ice_meco1
eco-signoff-spares: eco-equiv-spares
	cd $(ICE_ROOT) && $(ICE_PIN) signoff run signoff/ice_spares.toml $(SIGNOFF_FLAGS) --out $(ECO_SPARES_SIGNOFF_OUT)
	$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(ECO_BUILD_DIR)/xcheck_spares XCHECK_NETLIST=$(ECO_SPARES_DIR)/$(ICE_TOP).v
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(ECO_BUILD_DIR)/scan_spares SCAN_NETLIST=$(ECO_SPARES_DIR)/$(ICE_TOP).v

eco-signoff-status: eco-equiv-status views-meco1 meco-src
	cd $(ICE_ROOT) && $(ICE_PIN) signoff run signoff/ice_meco1.toml $(SIGNOFF_FLAGS) --out $(ECO_STATUS_SIGNOFF_OUT)
	$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(ECO_BUILD_DIR)/xcheck_meco1 XCHECK_NETLIST=$(ECO_STATUS_DIR)/$(ICE_TOP).v \
	  XCHECK_BENCH=$(MECO_SRC_DIR)/tests/xcheck/ice_xcheck_tb.sv
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(ECO_BUILD_DIR)/scan_meco1 SCAN_NETLIST=$(ECO_STATUS_DIR)/$(ICE_TOP).v

# map of the spare groups over the macros and the logic, committed as doc/images/ice_spares.png
.PHONY: spares-picture
spares-picture: $(ECO_SPARES_DIR)/$(ICE_TOP).gds
	cd $(ECO_SPARES_DIR) && klayout -zz -rd def=$(ECO_SPARES_DIR)/$(ICE_TOP).def -rd image=$(ECO_SPARES_DIR)/spares.png \
	  -r $(ICE_ROOT)/flow/spares_picture.py
