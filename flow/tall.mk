# tall derivative of the low-power stepping at 103.68 MHz (9.645 ns, 27 clocks a chip): the stepping's
# function in an outline 1.6 times as tall as wide, with job_ and stat_ north, fb_ east and the rest south
TALL_DIR := $(ICE_ROOT)/build/tall
TALL_SRC_DIR := $(TALL_DIR)/src
TALL_BUILD := $(TALL_DIR)/flow
TALL_DESIGN := $(ICE_ROOT)/designs/ice_tall.json
TALL_PERIOD := 9.645
TALL_SIGNOFF_OUT ?= $(ICE_ROOT)/build/signoff/ice_tall

# the stepping's patches on a copy of the frozen sources
$(eval $(call stamp,tall_src,$(LOWPOWER_COPIED) $(LOWPOWER_PATCHES),$(notdir $(LOWPOWER_PATCHES))))

.PHONY: tall-src bench-tall
tall-src: $(TALL_SRC_DIR)/patched
$(TALL_SRC_DIR)/patched: $(ICE_STAMPS)/tall_src.sha
	rm -rf $(TALL_SRC_DIR)
	mkdir -p $(TALL_SRC_DIR)/tests/xcheck
	cp -r $(ICE_ROOT)/rtl $(ICE_ROOT)/tb $(TALL_SRC_DIR)/
	cp $(ICE_ROOT)/tests/xcheck/ice_xcheck_tb.sv $(TALL_SRC_DIR)/tests/xcheck/
	for patch in $(LOWPOWER_PATCHES); do \
	  (cd $(TALL_SRC_DIR) && patch -p1 --no-backup-if-mismatch --forward < $$patch) || exit 1; \
	done
	touch $@

bench-tall: tall-src
	signoff run signoff/ice_tall.toml $(FUNCTION_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench-tall

# the stepping's settings in the tall outline (flow/config_tall.mk)
TALL_SETUP_MARGIN ?= 0.2
TALL_SRAM_CLOCK_EARLY ?= 1.2
TALL_VARS = BUILD_DIR=$(TALL_BUILD) DESIGN_JSON=$(TALL_DESIGN) CLK_PERIOD=$(TALL_PERIOD) CORE_WIDTH=1885 CORE_HEIGHT=3017 \
  ICE_FLOW_CONFIG=$(ICE_ROOT)/flow/config_tall.mk \
  ICE_FLOW_CONFIGS="$(ICE_ROOT)/flow/config.mk $(ICE_ROOT)/flow/config_tall.mk" \
  ICE_FLOOR_HOOKS="$(addprefix $(ICE_ROOT)/flow/,floorplan_tall.tcl pdn.tcl tracks.tcl fastroute.tcl scan_swap.tcl)" \
  SETUP_MARGIN=$(TALL_SETUP_MARGIN) SRAM_CLOCK_EARLY=$(TALL_SRAM_CLOCK_EARLY) \
  PNR_CTS_ARGS='$(PNR_CTS_ARGS_LOWPOWER)'
TALL_MAKE = $(MAKE) --no-print-directory -f $(ICE_ROOT)/Makefile $(TALL_VARS)

.PHONY: tall-synth tall-floorplan tall-place-gp tall-place tall-place-report tall-place-check tall-early tall-cts \
  tall-global-route tall-route-picture tall-route tall-final tall-spares tall-close tall-equiv tall-signoff tall-picture

# the flow's stages, in a build folder of the derivative's own
tall-synth: tall-src
	$(TALL_MAKE) synth
tall-floorplan: tall-src
	$(TALL_MAKE) floorplan
tall-place-gp: tall-src
	$(TALL_MAKE) place-gp
tall-place: tall-src
	$(TALL_MAKE) place
tall-place-report: tall-src
	$(TALL_MAKE) place-report
tall-cts: tall-src
	$(TALL_MAKE) cts
tall-global-route: tall-src
	$(TALL_MAKE) global-route
tall-route-picture: tall-src
	$(TALL_MAKE) route-picture
tall-route: tall-src
	$(TALL_MAKE) route
tall-final: tall-src
	$(TALL_MAKE) final

# the checks of CI on the placed derivative: floorplan and scan targets, then the early sign-off run
tall-place-check: tall-src
	$(TALL_MAKE) check-floorplan check-floorplan-faults
tall-early: tall-src
	$(TALL_MAKE) place
	cd $(ICE_ROOT) && signoff run signoff/ice_tall.toml --early $(TALL_BUILD)/place/$(ICE_TOP).def --out $(TALL_BUILD)/early

TALL_RESULTS := $(TALL_BUILD)/orfs/results/ihp-sg13g2/ice/base
TALL_SOURCES := $(patsubst $(ICE_SRC_DIR)/rtl/%,$(TALL_SRC_DIR)/rtl/%,$(ICE_SOURCES))
$(TALL_RESULTS)/6_final.odb: FORCE $(TALL_SRC_DIR)/patched
	$(TALL_MAKE) final

# spare groups on the routed database, as in the final revision, with the deep derivative's 150 um
# tiles: with 175 um tiles a logic cell of the layout with the mended scheduler lay 154.9 um from its
# nearest group
TALL_SPARES_DIR := $(TALL_DIR)/spares
TALL_SPARE_TILE ?= 150
TALL_ROUND_ENV = $(ECO_ROUND_ENV) ICE_CLK_PERIOD=$(TALL_PERIOD)
TALL_SPARES_ENV = $(ECO_SPARES_ENV) ICE_SPARE_TILE=$(TALL_SPARE_TILE)
$(eval $(call stamp,tall_spares,$(TALL_RESULTS)/6_final.odb $(ICE_ROOT)/eco/spares.tcl $(ICE_SDC_FUNC),$(subst ',,$(TALL_ROUND_ENV) $(TALL_SPARES_ENV))))
$(TALL_SPARES_DIR)/$(ICE_TOP).def $(TALL_SPARES_DIR)/$(ICE_TOP).odb $(TALL_SPARES_DIR)/$(ICE_TOP).v: $(TALL_SPARES_DIR)/$(ICE_TOP).gds ;
tall-spares: $(TALL_SPARES_DIR)/$(ICE_TOP).gds
$(TALL_SPARES_DIR)/$(ICE_TOP).gds: $(TALL_RESULTS)/6_final.odb $(ICE_STAMPS)/tall_spares.sha
	@mkdir -p $(TALL_SPARES_DIR)
	$(ICE_PNR_ENV) $(TALL_ROUND_ENV) $(TALL_SPARES_ENV) ICE_DB=$(TALL_RESULTS)/6_final.odb ICE_OUT=$(TALL_SPARES_DIR) \
	  $(ICE_PNR) $(ICE_ROOT)/eco/spares.tcl > $(TALL_SPARES_DIR)/spares.log 2>&1 || { tail -20 $(TALL_SPARES_DIR)/spares.log; exit 1; }
	cat $(TALL_SPARES_DIR)/reports/spares.txt $(TALL_SPARES_DIR)/reports/timing.txt
	$(call eco_gds,$(TALL_SPARES_DIR))

# closing stage on the routed database with spares, as in the stepping
TALL_CLOSE_DIR := $(TALL_DIR)/close
TALL_CLOSE_SETUP_MARGIN ?= 0.3
TALL_CLOSE_ENV = $(TALL_ROUND_ENV) ICE_SETUP_MARGIN=$(TALL_CLOSE_SETUP_MARGIN) ICE_CLOSE_BUFFER=sg13g2_buf_4
$(eval $(call stamp,tall_close,$(TALL_SPARES_DIR)/$(ICE_TOP).def $(ICE_ROOT)/eco/lowpower_close.tcl $(ICE_ROOT)/eco/open_nets.tcl $(ICE_ROOT)/eco/open_nudge.tcl $(ICE_SDC_FUNC),$(subst ',,$(TALL_CLOSE_ENV))))
$(TALL_CLOSE_DIR)/$(ICE_TOP).def $(TALL_CLOSE_DIR)/$(ICE_TOP).odb $(TALL_CLOSE_DIR)/$(ICE_TOP).v: $(TALL_CLOSE_DIR)/$(ICE_TOP).gds ;
tall-close: $(TALL_CLOSE_DIR)/$(ICE_TOP).gds
$(TALL_CLOSE_DIR)/$(ICE_TOP).gds: $(ICE_STAMPS)/tall_close.sha $(TALL_SPARES_DIR)/$(ICE_TOP).gds
	@mkdir -p $(TALL_CLOSE_DIR)
	$(call LOWPOWER_OPEN_NETS,$(TALL_SPARES_DIR)/$(ICE_TOP).def,$(TALL_CLOSE_DIR)/open_before.txt)
	$(ICE_PNR_ENV) $(TALL_CLOSE_ENV) ICE_DB=$(TALL_SPARES_DIR)/$(ICE_TOP).odb ICE_OUT=$(TALL_CLOSE_DIR) \
	  ICE_OPEN_NETS=$(TALL_CLOSE_DIR)/open_before.txt \
	  $(ICE_PNR) $(ICE_ROOT)/eco/lowpower_close.tcl > $(TALL_CLOSE_DIR)/close.log 2>&1 || { tail -20 $(TALL_CLOSE_DIR)/close.log; exit 1; }
	$(call LOWPOWER_OPEN_NETS,$(TALL_CLOSE_DIR)/$(ICE_TOP).def,$(TALL_CLOSE_DIR)/open_after.txt)
	cat $(TALL_CLOSE_DIR)/reports/before.txt $(TALL_CLOSE_DIR)/reports/after.txt $(TALL_CLOSE_DIR)/reports/touched.txt
	@echo "open nets before: $$(wc -l < $(TALL_CLOSE_DIR)/open_before.txt), after: $$(wc -l < $(TALL_CLOSE_DIR)/open_after.txt)"
	rm -rf $(TALL_CLOSE_DIR)/nudge
	if [ -s $(TALL_CLOSE_DIR)/open_after.txt ]; then \
	  mkdir -p $(TALL_CLOSE_DIR)/nudge; \
	  $(ICE_PNR_ENV) $(TALL_CLOSE_ENV) ICE_DB=$(TALL_CLOSE_DIR)/$(ICE_TOP).odb ICE_OUT=$(TALL_CLOSE_DIR)/nudge \
	    ICE_OPEN_NETS=$(TALL_CLOSE_DIR)/open_after.txt \
	    $(ICE_PNR) $(ICE_ROOT)/eco/open_nudge.tcl > $(TALL_CLOSE_DIR)/nudge/nudge.log 2>&1 || { tail -20 $(TALL_CLOSE_DIR)/nudge/nudge.log; exit 1; }; \
	  grep '^nudge:' $(TALL_CLOSE_DIR)/nudge/nudge.log; \
	  $(call LOWPOWER_OPEN_NETS,$(TALL_CLOSE_DIR)/nudge/$(ICE_TOP).def,$(TALL_CLOSE_DIR)/nudge/open_after.txt); \
	  echo "open nets after the drivers moved: $$(wc -l < $(TALL_CLOSE_DIR)/nudge/open_after.txt)"; \
	  [ ! -s $(TALL_CLOSE_DIR)/nudge/open_after.txt ] || { echo "tall-close: nets still open"; exit 1; }; \
	  for kind in odb def v; do cp $(TALL_CLOSE_DIR)/nudge/$(ICE_TOP).$$kind $(TALL_CLOSE_DIR)/$(ICE_TOP).$$kind; done; \
	fi
	$(call eco_gds,$(TALL_CLOSE_DIR))

# the derivative's netlist against the stepping's patched RTL, with scan held off
tall-equiv: $(TALL_CLOSE_DIR)/$(ICE_TOP).gds
	$(ICE_PIN) $(EQUIV_RUN) $(TALL_DIR)/equiv $(TALL_CLOSE_DIR)/$(ICE_TOP).v "$(TALL_SOURCES)" "$(ICE_INCLUDES)" $(ICE_TOP) \
	  $(TALL_BUILD)/synth/stages "$(ICE_SLOW_LIBS)" $(NUM_CORES)

# sign-off of the derivative, then the project's own checks on its patched RTL and netlist
tall-signoff: tall-equiv views-tall $(ICE_FINAL_DIR)/$(ICE_TOP).def
	cd $(ICE_ROOT) && $(ICE_PIN) signoff run signoff/ice_tall.toml $(SIGNOFF_FLAGS) --out $(TALL_SIGNOFF_OUT)
	$(PYTHON) $(ICE_ROOT)/scripts/check_power_goal.py $(TALL_SIGNOFF_OUT)/report.json --cells-max 25.771 --macros-max 6.4081
	$(MAKE) --no-print-directory xcheck-rtl xcheck-netlist XCHECK_BUILD=$(TALL_DIR)/xcheck XCHECK_RTL="$(TALL_SOURCES)" \
	  XCHECK_NETLIST=$(TALL_CLOSE_DIR)/$(ICE_TOP).v XCHECK_BENCH=$(TALL_SRC_DIR)/tests/xcheck/ice_xcheck_tb.sv
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(TALL_DIR)/scan SCAN_NETLIST=$(TALL_CLOSE_DIR)/$(ICE_TOP).v

# map of the derivative's spare groups over its macros and logic, committed as doc/images/ice_tall.png
tall-picture: $(TALL_CLOSE_DIR)/$(ICE_TOP).gds
	cd $(TALL_CLOSE_DIR) && klayout -zz -rd def=$(TALL_CLOSE_DIR)/$(ICE_TOP).def -rd image=$(TALL_CLOSE_DIR)/tall.png \
	  -r $(ICE_ROOT)/flow/spares_picture.py
