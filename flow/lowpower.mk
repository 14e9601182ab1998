# low-power stepping of the final revision at 103.68 MHz (9.645 ns, 27 clocks a chip): a new layout of
# the final revision's function, the frozen RTL with the status codes and the clock gates of the
# stepping, inside the released outline and pins
LOWPOWER_DIR := $(ICE_ROOT)/build/lowpower
LOWPOWER_SRC_DIR := $(LOWPOWER_DIR)/src
LOWPOWER_BUILD := $(LOWPOWER_DIR)/flow
LOWPOWER_DESIGN := $(ICE_ROOT)/designs/ice_lowpower.json
LOWPOWER_PERIOD := 9.645
LOWPOWER_PIN_LEF := $(ICE_ROOT)/views/meco1/ice_top.lef
LOWPOWER_SIGNOFF_OUT ?= $(ICE_ROOT)/build/signoff/ice_lowpower

# patches on a copy of the frozen sources, in order: the mends, the status codes, then the clock gates
LOWPOWER_PATCHES := $(ICE_MENDS) $(ICE_ROOT)/eco/status_codes.patch $(ICE_ROOT)/eco/lowpower.patch
LOWPOWER_COPIED := $(wildcard $(ICE_ROOT)/rtl/*.sv) $(wildcard $(ICE_ROOT)/tb/*.sv) $(ICE_ROOT)/tests/xcheck/ice_xcheck_tb.sv
$(eval $(call stamp,lowpower_src,$(LOWPOWER_COPIED) $(LOWPOWER_PATCHES),$(notdir $(LOWPOWER_PATCHES))))

.PHONY: lowpower-src bench-lowpower function-lowpower

lowpower-src: $(LOWPOWER_SRC_DIR)/patched
$(LOWPOWER_SRC_DIR)/patched: $(ICE_STAMPS)/lowpower_src.sha
	rm -rf $(LOWPOWER_SRC_DIR)
	mkdir -p $(LOWPOWER_SRC_DIR)/tests/xcheck
	cp -r $(ICE_ROOT)/rtl $(ICE_ROOT)/tb $(LOWPOWER_SRC_DIR)/
	cp $(ICE_ROOT)/tests/xcheck/ice_xcheck_tb.sv $(LOWPOWER_SRC_DIR)/tests/xcheck/
	for patch in $(LOWPOWER_PATCHES); do \
	  (cd $(LOWPOWER_SRC_DIR) && patch -p1 --no-backup-if-mismatch --forward < $$patch) || exit 1; \
	done
	touch $@

# the stepping's bench on its patched RTL, so that the patches are seen to apply on every landing
bench-lowpower: lowpower-src
	signoff run signoff/ice_lowpower.toml $(FUNCTION_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench-lowpower

function-lowpower: lowpower-src
	signoff run signoff/ice_lowpower.toml $(FUNCTION_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/function-lowpower

# settings of the stepping's layout, on top of the base revision's; the tree and the repair are set for
# power (flow/config_lowpower.mk)
LOWPOWER_SETUP_MARGIN ?= 0.2
LOWPOWER_SRAM_CLOCK_EARLY ?= 1.2
LOWPOWER_VARS = BUILD_DIR=$(LOWPOWER_BUILD) DESIGN_JSON=$(LOWPOWER_DESIGN) CLK_PERIOD=$(LOWPOWER_PERIOD) \
  ICE_FLOW_CONFIG=$(ICE_ROOT)/flow/config_lowpower.mk \
  ICE_FLOW_CONFIGS="$(ICE_ROOT)/flow/config.mk $(ICE_ROOT)/flow/config_lowpower.mk" \
  ICE_FLOOR_HOOKS="$(addprefix $(ICE_ROOT)/flow/,floorplan.tcl released_pins.tcl pdn.tcl tracks.tcl fastroute.tcl scan_swap.tcl) $(LOWPOWER_PIN_LEF)" \
  ICE_PIN_LEF=$(LOWPOWER_PIN_LEF) SETUP_MARGIN=$(LOWPOWER_SETUP_MARGIN) SRAM_CLOCK_EARLY=$(LOWPOWER_SRAM_CLOCK_EARLY) \
  PNR_CTS_ARGS='$(PNR_CTS_ARGS_LOWPOWER)'
LOWPOWER_MAKE = $(MAKE) --no-print-directory -f $(ICE_ROOT)/Makefile $(LOWPOWER_VARS)

.PHONY: lowpower-synth lowpower-place lowpower-place-report lowpower-cts lowpower-global-route lowpower-route \
  lowpower-final lowpower-spares lowpower-close lowpower-equiv lowpower-equiv-final lowpower-signoff

# the flow's stages, in a build folder of the stepping's own
lowpower-synth: lowpower-src
	$(LOWPOWER_MAKE) synth
lowpower-place: lowpower-src
	$(LOWPOWER_MAKE) place
lowpower-place-report: lowpower-src
	$(LOWPOWER_MAKE) place-report
lowpower-cts: lowpower-src
	$(LOWPOWER_MAKE) cts
lowpower-global-route: lowpower-src
	$(LOWPOWER_MAKE) global-route
lowpower-route: lowpower-src
	$(LOWPOWER_MAKE) route
lowpower-final: lowpower-src
	$(LOWPOWER_MAKE) final

LOWPOWER_RESULTS := $(LOWPOWER_BUILD)/orfs/results/ihp-sg13g2/ice/base
LOWPOWER_SOURCES := $(patsubst $(ICE_SRC_DIR)/rtl/%,$(LOWPOWER_SRC_DIR)/rtl/%,$(ICE_SOURCES))
$(LOWPOWER_RESULTS)/6_final.odb: FORCE $(LOWPOWER_SRC_DIR)/patched
	$(LOWPOWER_MAKE) final

# spare groups designed in on the routed database, as in the final revision
LOWPOWER_SPARES_DIR := $(LOWPOWER_DIR)/spares
LOWPOWER_ROUND_ENV = $(ECO_ROUND_ENV) ICE_CLK_PERIOD=$(LOWPOWER_PERIOD)
$(eval $(call stamp,lowpower_spares,$(LOWPOWER_RESULTS)/6_final.odb $(ICE_ROOT)/eco/spares.tcl $(ICE_SDC_FUNC),$(subst ',,$(LOWPOWER_ROUND_ENV) $(ECO_SPARES_ENV))))
$(LOWPOWER_SPARES_DIR)/$(ICE_TOP).def $(LOWPOWER_SPARES_DIR)/$(ICE_TOP).odb $(LOWPOWER_SPARES_DIR)/$(ICE_TOP).v: $(LOWPOWER_SPARES_DIR)/$(ICE_TOP).gds ;
lowpower-spares: $(LOWPOWER_SPARES_DIR)/$(ICE_TOP).gds
$(LOWPOWER_SPARES_DIR)/$(ICE_TOP).gds: $(LOWPOWER_RESULTS)/6_final.odb $(ICE_STAMPS)/lowpower_spares.sha
	@mkdir -p $(LOWPOWER_SPARES_DIR)
	$(ICE_PNR_ENV) $(LOWPOWER_ROUND_ENV) $(ECO_SPARES_ENV) ICE_DB=$(LOWPOWER_RESULTS)/6_final.odb ICE_OUT=$(LOWPOWER_SPARES_DIR) \
	  $(ICE_PNR) $(ICE_ROOT)/eco/spares.tcl > $(LOWPOWER_SPARES_DIR)/spares.log 2>&1 || { tail -20 $(LOWPOWER_SPARES_DIR)/spares.log; exit 1; }
	cat $(LOWPOWER_SPARES_DIR)/reports/spares.txt $(LOWPOWER_SPARES_DIR)/reports/timing.txt
	$(call eco_gds,$(LOWPOWER_SPARES_DIR))

# closing stage on the routed database with spares: drivers over their limits
# on the extracted wires, setup with a margin, and nets that the open extractor does not join
LOWPOWER_CLOSE_DIR := $(LOWPOWER_DIR)/close
LOWPOWER_CLOSE_SETUP_MARGIN ?= 0.3
LOWPOWER_CLOSE_ENV = $(LOWPOWER_ROUND_ENV) ICE_SETUP_MARGIN=$(LOWPOWER_CLOSE_SETUP_MARGIN) ICE_CLOSE_BUFFER=sg13g2_buf_4
LOWPOWER_OPEN_NETS = $(ICE_PNR_ENV) $(LOWPOWER_ROUND_ENV) ICE_DEF=$(1) ICE_OPEN_NETS=$(2) $(ICE_PIN) openroad -no_splash -exit \
  $(ICE_ROOT)/eco/open_nets.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
$(eval $(call stamp,lowpower_close,$(LOWPOWER_SPARES_DIR)/$(ICE_TOP).def $(ICE_ROOT)/eco/lowpower_close.tcl $(ICE_ROOT)/eco/open_nets.tcl $(ICE_SDC_FUNC),$(subst ',,$(LOWPOWER_CLOSE_ENV))))
$(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).def $(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).odb $(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).v: $(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).gds ;
lowpower-close: $(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).gds
$(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).gds: $(ICE_STAMPS)/lowpower_close.sha $(LOWPOWER_SPARES_DIR)/$(ICE_TOP).gds
	@mkdir -p $(LOWPOWER_CLOSE_DIR)
	$(call LOWPOWER_OPEN_NETS,$(LOWPOWER_SPARES_DIR)/$(ICE_TOP).def,$(LOWPOWER_CLOSE_DIR)/open_before.txt)
	$(ICE_PNR_ENV) $(LOWPOWER_CLOSE_ENV) ICE_DB=$(LOWPOWER_SPARES_DIR)/$(ICE_TOP).odb ICE_OUT=$(LOWPOWER_CLOSE_DIR) \
	  ICE_OPEN_NETS=$(LOWPOWER_CLOSE_DIR)/open_before.txt \
	  $(ICE_PNR) $(ICE_ROOT)/eco/lowpower_close.tcl > $(LOWPOWER_CLOSE_DIR)/close.log 2>&1 || { tail -20 $(LOWPOWER_CLOSE_DIR)/close.log; exit 1; }
	$(call LOWPOWER_OPEN_NETS,$(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).def,$(LOWPOWER_CLOSE_DIR)/open_after.txt)
	cat $(LOWPOWER_CLOSE_DIR)/reports/before.txt $(LOWPOWER_CLOSE_DIR)/reports/after.txt $(LOWPOWER_CLOSE_DIR)/reports/touched.txt
	@echo "open nets before: $$(wc -l < $(LOWPOWER_CLOSE_DIR)/open_before.txt), after: $$(wc -l < $(LOWPOWER_CLOSE_DIR)/open_after.txt)"
	@[ ! -s $(LOWPOWER_CLOSE_DIR)/open_after.txt ] || { echo "lowpower-close: nets still open after the stage"; exit 1; }
	$(call eco_gds,$(LOWPOWER_CLOSE_DIR))

# the stepping's netlist against its own patched RTL, and against the final revision's RTL without the
# clock gates, with scan held off. Only the second can find a gate enable that misses a load
# condition, since the patched RTL would carry the same fault
lowpower-equiv: $(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).gds meco-src
	$(ICE_PIN) $(EQUIV_RUN) $(LOWPOWER_DIR)/equiv $(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).v "$(LOWPOWER_SOURCES)" "$(ICE_INCLUDES)" $(ICE_TOP) \
	  $(LOWPOWER_BUILD)/synth/stages "$(ICE_SLOW_LIBS)" $(NUM_CORES)
	$(ICE_PIN) $(EQUIV_RUN) $(LOWPOWER_DIR)/equiv_final $(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).v "$(MECO_SOURCES)" "$(ICE_INCLUDES)" $(ICE_TOP) \
	  $(LOWPOWER_BUILD)/synth/stages "$(ICE_SLOW_LIBS)" $(NUM_CORES)

# sign-off of the stepping, then the project's own checks on its patched RTL and netlist (the check's
# own fault runs on the frozen RTL); the base revision's DEF is the start of its frozen table
lowpower-signoff: lowpower-equiv views-lowpower $(ICE_FINAL_DIR)/$(ICE_TOP).def
	cd $(ICE_ROOT) && $(ICE_PIN) signoff run signoff/ice_lowpower.toml $(SIGNOFF_FLAGS) --out $(LOWPOWER_SIGNOFF_OUT)
	$(PYTHON) $(ICE_ROOT)/scripts/check_power_goal.py $(LOWPOWER_SIGNOFF_OUT)/report.json --cells-max 25.771 --macros-max 6.4081
	$(MAKE) --no-print-directory xcheck-rtl xcheck-netlist XCHECK_BUILD=$(LOWPOWER_DIR)/xcheck XCHECK_RTL="$(LOWPOWER_SOURCES)" \
	  XCHECK_NETLIST=$(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).v XCHECK_BENCH=$(LOWPOWER_SRC_DIR)/tests/xcheck/ice_xcheck_tb.sv
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(LOWPOWER_DIR)/scan SCAN_NETLIST=$(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).v

# clock gates against their registers in the closed layout: distance to the middle of the sinks and
# their spread (flow/gate_report.tcl, open tools)
.PHONY: lowpower-gates
lowpower-gates: $(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).gds
	ICE_LEFS="$(ICE_TECH_LEF) $(ICE_CELL_LEF) $(ICE_SRAM_LEFS)" ICE_DEF=$(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).def \
	  ICE_REPORT=$(LOWPOWER_CLOSE_DIR)/reports/gates.txt ICE_GATE_CELL=sg13g2_slgcp_1 \
	  $(ICE_PIN) openroad -no_splash -exit $(ICE_ROOT)/flow/gate_report.tcl > $(LOWPOWER_CLOSE_DIR)/gates.log 2>&1 \
	  || { tail -20 $(LOWPOWER_CLOSE_DIR)/gates.log; exit 1; }
	tail -3 $(LOWPOWER_CLOSE_DIR)/reports/gates.txt

# the power goal's check on reports written for it (tests/cases/power_goal): the stepping's figures
# pass, and a report over either goal or without the total fails
.PHONY: power-goal-faults
POWER_GOAL_CHECK = $(PYTHON) $(ICE_ROOT)/scripts/check_power_goal.py --cells-max 25.771 --macros-max 6.4081
power-goal-faults:
	$(POWER_GOAL_CHECK) $(ICE_ROOT)/tests/cases/power_goal/met.json
	@for case in cells_over:'over the goal: standard cells' macros_over:'over the goal: macros' no_power:'cannot read'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if message=$$($(POWER_GOAL_CHECK) $(ICE_ROOT)/tests/cases/power_goal/$$name.json 2>&1); then \
	    echo "power-goal-faults: $$name passed the check"; exit 1; \
	  elif ! echo "$$message" | grep -q "$$expected"; then \
	    echo "power-goal-faults: $$name refused for another reason: $$message"; exit 1; \
	  else echo "power-goal-faults: $$name refused ($$expected)"; fi; \
	done

# map of the stepping's spare groups over its macros and logic, committed as doc/images/ice_lowpower.png
.PHONY: lowpower-picture
lowpower-picture: $(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).gds
	cd $(LOWPOWER_CLOSE_DIR) && klayout -zz -rd def=$(LOWPOWER_CLOSE_DIR)/$(ICE_TOP).def -rd image=$(LOWPOWER_CLOSE_DIR)/lowpower.png \
	  -r $(ICE_ROOT)/flow/spares_picture.py
