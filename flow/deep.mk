# deep-residual derivative of the low-power stepping at 103.68 MHz (9.645 ns, 27 clocks a chip): the
# stepping's function with a residual of 16,384 words in eight 2048x64 banks, in an outline of its own
DEEP_DIR := $(ICE_ROOT)/build/deep
DEEP_SRC_DIR := $(DEEP_DIR)/src
DEEP_BUILD := $(DEEP_DIR)/flow
DEEP_DESIGN := $(ICE_ROOT)/designs/ice_deep.json
DEEP_PERIOD := 9.645
DEEP_SIGNOFF_OUT ?= $(ICE_ROOT)/build/signoff/ice_deep

# the stepping's settings with the 2048x64 banks in the derivative's outline (flow/config_deep.mk)
DEEP_SETUP_MARGIN ?= 0.2
# the banks' clock pins get a balanced tree of their own (flow/sram_clock_tree.tcl): inverters, for their
# short own delay, on wires of twice the width and spacing, with a repeater on any branch over the span
DEEP_SRAM_CLOCK_CELL ?= sg13g2_inv_16
DEEP_SRAM_CLOCK_SPAN ?= 1300
DEEP_CTS_EXTRA = ICE_SRAM_CLOCK_SPAN=$(DEEP_SRAM_CLOCK_SPAN) ICE_SRAM_CLOCK_NDR=ice_sram_clock
# planned lead of every bank's clock pin over the flip-flops' mean, slow and fast (Plan, Deep-residual
# derivative, Clock)
DEEP_LEAD_SLOW ?= 0.90 1.10
DEEP_LEAD_FAST ?= 0.25 0.40
# spare groups on tiles of 150 um: the band's logic is thinner and more scattered than on the released
# die, and tiles of 175 um left a logic cell 152 um from its nearest group
DEEP_SPARE_TILE ?= 150
DEEP_CORE_WIDTH ?= 3784
DEEP_CORE_HEIGHT ?= 2365
DEEP_SRAM_MACROS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
DEEP_VARS = BUILD_DIR=$(DEEP_BUILD) DESIGN_JSON=$(DEEP_DESIGN) CLK_PERIOD=$(DEEP_PERIOD) CORE_WIDTH=$(DEEP_CORE_WIDTH) CORE_HEIGHT=$(DEEP_CORE_HEIGHT) \
  ICE_SRAM_MACROS="$(DEEP_SRAM_MACROS)" \
  ICE_FLOW_CONFIG=$(ICE_ROOT)/flow/config_deep.mk \
  ICE_FLOW_CONFIGS="$(ICE_ROOT)/flow/config.mk $(ICE_ROOT)/flow/config_deep.mk" \
  ICE_FLOOR_HOOKS="$(addprefix $(ICE_ROOT)/flow/,floorplan_deep.tcl pdn.tcl tracks.tcl fastroute.tcl scan_swap.tcl port_buffers.tcl)" \
  SETUP_MARGIN=$(DEEP_SETUP_MARGIN) SRAM_CLOCK_BUFFER=$(DEEP_SRAM_CLOCK_CELL) SPARE_TILE=$(DEEP_SPARE_TILE) \
  PNR_CTS_ARGS='$(PNR_CTS_ARGS_LOWPOWER)' ICE_DEEP_INNER=1 \
  ICE_POST_CTS=$(ICE_ROOT)/flow/post_cts_deep.tcl 'ICE_CTS_EXTRA=$(DEEP_CTS_EXTRA)' \
  ICE_CTS_HOOKS="$(addprefix $(ICE_ROOT)/flow/,pre_cts.tcl post_cts_deep.tcl sram_clock.tcl sram_clock_tree.tcl report_timing.tcl)"
DEEP_MAKE = $(MAKE) --no-print-directory -f $(ICE_ROOT)/Makefile $(DEEP_VARS)

.PHONY: deep-synth deep-outline deep-floorplan deep-place-gp deep-place deep-place-report deep-place-check deep-early deep-cts \
  deep-global-route deep-route-picture deep-congestion-image deep-route deep-final deep-spares deep-close deep-equiv deep-signoff deep-picture

# the stages after routing run in a make of the derivative's own, where the macro lists, libraries and
# stamps are those of the derivative
DEEP_INNER_TARGETS := deep-spares deep-close deep-equiv deep-signoff deep-checks deep-port-arcs deep-picture views-deep \
  deep-clock-lead deep-port-arcs-corners
.PHONY: $(DEEP_INNER_TARGETS)

ifeq ($(ICE_DEEP_INNER),)

# the stepping's patches, then the residual's depth, on a copy of the frozen sources
DEEP_PATCHES := $(LOWPOWER_PATCHES) $(ICE_ROOT)/eco/deep.patch
$(eval $(call stamp,deep_src,$(LOWPOWER_COPIED) $(DEEP_PATCHES),$(notdir $(DEEP_PATCHES))))

.PHONY: deep-src bench-deep function-deep
deep-src: $(DEEP_SRC_DIR)/patched
$(DEEP_SRC_DIR)/patched: $(ICE_STAMPS)/deep_src.sha
	rm -rf $(DEEP_SRC_DIR)
	mkdir -p $(DEEP_SRC_DIR)/tests/xcheck
	cp -r $(ICE_ROOT)/rtl $(ICE_ROOT)/tb $(DEEP_SRC_DIR)/
	cp $(ICE_ROOT)/tests/xcheck/ice_xcheck_tb.sv $(DEEP_SRC_DIR)/tests/xcheck/
	for patch in $(DEEP_PATCHES); do \
	  (cd $(DEEP_SRC_DIR) && patch -p1 --no-backup-if-mismatch --forward < $$patch) || exit 1; \
	done
	touch $@

bench-deep: deep-src
	signoff run signoff/ice_deep.toml $(FUNCTION_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench-deep

function-deep: deep-src
	signoff run signoff/ice_deep.toml $(FUNCTION_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/function-deep

# the flow's stages, in a build folder of the derivative's own
deep-synth: deep-src
	$(DEEP_MAKE) synth
deep-outline: deep-src
	$(DEEP_MAKE) outline
deep-floorplan: deep-src
	$(DEEP_MAKE) floorplan
deep-place-gp: deep-src
	$(DEEP_MAKE) place-gp
deep-place: deep-src
	$(DEEP_MAKE) place
deep-place-report: deep-src
	$(DEEP_MAKE) place-report
deep-cts: deep-src
	$(DEEP_MAKE) cts
deep-global-route: deep-src
	$(DEEP_MAKE) global-route
deep-route-picture: deep-src
	$(DEEP_MAKE) route-picture

# the global route's congestion map at 800 pixels wide, committed as doc/images/ice_deep_congestion.png
deep-congestion-image: deep-global-route
	convert $(DEEP_BUILD)/route/congestion.png -resize 800x $(DEEP_BUILD)/route/congestion_800.png
deep-route: deep-src
	$(DEEP_MAKE) route
deep-final: deep-src
	$(DEEP_MAKE) final

# the checks of CI on the placed derivative: floorplan and scan targets, then the early sign-off run
deep-place-check: deep-src
	$(DEEP_MAKE) check-floorplan check-floorplan-faults
deep-early: deep-src
	$(DEEP_MAKE) place
	cd $(ICE_ROOT) && signoff run signoff/ice_deep.toml --early $(DEEP_BUILD)/place/$(ICE_TOP).def --out $(DEEP_BUILD)/early

$(DEEP_INNER_TARGETS): deep-src
	$(DEEP_MAKE) $@

else

$(DEEP_SRC_DIR)/patched: ;

DEEP_RESULTS := $(DEEP_BUILD)/orfs/results/ihp-sg13g2/ice/base
DEEP_SOURCES := $(patsubst $(ICE_SRC_DIR)/rtl/%,$(DEEP_SRC_DIR)/rtl/%,$(ICE_SOURCES))
$(DEEP_RESULTS)/6_final.odb: $(ICE_FINAL_DIR)/$(ICE_TOP).def ;

# spare groups on the routed database, as in the final revision
DEEP_SPARES_DIR := $(DEEP_DIR)/spares
DEEP_ROUND_ENV = $(ECO_ROUND_ENV) ICE_CLK_PERIOD=$(DEEP_PERIOD)
$(eval $(call stamp,deep_spares,$(DEEP_RESULTS)/6_final.odb $(ICE_ROOT)/eco/spares.tcl $(ICE_SDC_FUNC),$(subst ',,$(DEEP_ROUND_ENV) $(ECO_SPARES_ENV))))
$(DEEP_SPARES_DIR)/$(ICE_TOP).def $(DEEP_SPARES_DIR)/$(ICE_TOP).odb $(DEEP_SPARES_DIR)/$(ICE_TOP).v: $(DEEP_SPARES_DIR)/$(ICE_TOP).gds ;
deep-spares: $(DEEP_SPARES_DIR)/$(ICE_TOP).gds
$(DEEP_SPARES_DIR)/$(ICE_TOP).gds: $(DEEP_RESULTS)/6_final.odb $(ICE_STAMPS)/deep_spares.sha
	@mkdir -p $(DEEP_SPARES_DIR)
	$(ICE_PNR_ENV) $(DEEP_ROUND_ENV) $(ECO_SPARES_ENV) ICE_DB=$(DEEP_RESULTS)/6_final.odb ICE_OUT=$(DEEP_SPARES_DIR) \
	  $(ICE_PNR) $(ICE_ROOT)/eco/spares.tcl > $(DEEP_SPARES_DIR)/spares.log 2>&1 || { tail -20 $(DEEP_SPARES_DIR)/spares.log; exit 1; }
	cat $(DEEP_SPARES_DIR)/reports/spares.txt $(DEEP_SPARES_DIR)/reports/timing.txt
	$(call eco_gds,$(DEEP_SPARES_DIR))

# closing stage on the routed database with spares, as in the stepping
DEEP_CLOSE_DIR := $(DEEP_DIR)/close
DEEP_CLOSE_SETUP_MARGIN ?= 0.3
DEEP_CLOSE_ENV = $(DEEP_ROUND_ENV) ICE_SETUP_MARGIN=$(DEEP_CLOSE_SETUP_MARGIN) ICE_CLOSE_BUFFER=sg13g2_buf_4
$(eval $(call stamp,deep_close,$(DEEP_SPARES_DIR)/$(ICE_TOP).def $(ICE_ROOT)/eco/lowpower_close.tcl $(ICE_ROOT)/eco/open_nets.tcl $(ICE_ROOT)/eco/open_nudge.tcl $(ICE_SDC_FUNC),$(subst ',,$(DEEP_CLOSE_ENV))))
$(DEEP_CLOSE_DIR)/$(ICE_TOP).def $(DEEP_CLOSE_DIR)/$(ICE_TOP).odb $(DEEP_CLOSE_DIR)/$(ICE_TOP).v: $(DEEP_CLOSE_DIR)/$(ICE_TOP).gds ;
deep-close: $(DEEP_CLOSE_DIR)/$(ICE_TOP).gds
$(DEEP_CLOSE_DIR)/$(ICE_TOP).gds: $(ICE_STAMPS)/deep_close.sha $(DEEP_SPARES_DIR)/$(ICE_TOP).gds
	@mkdir -p $(DEEP_CLOSE_DIR)
	$(call LOWPOWER_OPEN_NETS,$(DEEP_SPARES_DIR)/$(ICE_TOP).def,$(DEEP_CLOSE_DIR)/open_before.txt)
	$(ICE_PNR_ENV) $(DEEP_CLOSE_ENV) ICE_DB=$(DEEP_SPARES_DIR)/$(ICE_TOP).odb ICE_OUT=$(DEEP_CLOSE_DIR) \
	  ICE_OPEN_NETS=$(DEEP_CLOSE_DIR)/open_before.txt \
	  $(ICE_PNR) $(ICE_ROOT)/eco/lowpower_close.tcl > $(DEEP_CLOSE_DIR)/close.log 2>&1 || { tail -20 $(DEEP_CLOSE_DIR)/close.log; exit 1; }
	$(call LOWPOWER_OPEN_NETS,$(DEEP_CLOSE_DIR)/$(ICE_TOP).def,$(DEEP_CLOSE_DIR)/open_after.txt)
	cat $(DEEP_CLOSE_DIR)/reports/before.txt $(DEEP_CLOSE_DIR)/reports/after.txt $(DEEP_CLOSE_DIR)/reports/touched.txt
	@echo "open nets before: $$(wc -l < $(DEEP_CLOSE_DIR)/open_before.txt), after: $$(wc -l < $(DEEP_CLOSE_DIR)/open_after.txt)"
	rm -rf $(DEEP_CLOSE_DIR)/nudge
	if [ -s $(DEEP_CLOSE_DIR)/open_after.txt ]; then \
	  mkdir -p $(DEEP_CLOSE_DIR)/nudge; \
	  $(ICE_PNR_ENV) $(DEEP_CLOSE_ENV) ICE_DB=$(DEEP_CLOSE_DIR)/$(ICE_TOP).odb ICE_OUT=$(DEEP_CLOSE_DIR)/nudge \
	    ICE_OPEN_NETS=$(DEEP_CLOSE_DIR)/open_after.txt \
	    $(ICE_PNR) $(ICE_ROOT)/eco/open_nudge.tcl > $(DEEP_CLOSE_DIR)/nudge/nudge.log 2>&1 || { tail -20 $(DEEP_CLOSE_DIR)/nudge/nudge.log; exit 1; }; \
	  grep '^nudge:' $(DEEP_CLOSE_DIR)/nudge/nudge.log; \
	  $(call LOWPOWER_OPEN_NETS,$(DEEP_CLOSE_DIR)/nudge/$(ICE_TOP).def,$(DEEP_CLOSE_DIR)/nudge/open_after.txt); \
	  echo "open nets after the drivers moved: $$(wc -l < $(DEEP_CLOSE_DIR)/nudge/open_after.txt)"; \
	  [ ! -s $(DEEP_CLOSE_DIR)/nudge/open_after.txt ] || { echo "deep-close: nets still open"; exit 1; }; \
	  for kind in odb def v; do cp $(DEEP_CLOSE_DIR)/nudge/$(ICE_TOP).$$kind $(DEEP_CLOSE_DIR)/$(ICE_TOP).$$kind; done; \
	fi
	$(call eco_gds,$(DEEP_CLOSE_DIR))

# the derivative's netlist against its patched RTL, with scan held off
deep-equiv: $(DEEP_CLOSE_DIR)/$(ICE_TOP).gds
	$(ICE_PIN) $(EQUIV_RUN) $(DEEP_DIR)/equiv $(DEEP_CLOSE_DIR)/$(ICE_TOP).v "$(DEEP_SOURCES)" "$(ICE_INCLUDES)" $(ICE_TOP) \
	  $(DEEP_BUILD)/synth/stages "$(ICE_SLOW_LIBS)" $(NUM_CORES)

# sign-off of the derivative, then the project's own checks on its patched RTL and netlist
deep-signoff: deep-equiv views-deep
	cd $(ICE_ROOT) && $(ICE_PIN) signoff run signoff/ice_deep.toml $(SIGNOFF_FLAGS) --out $(DEEP_SIGNOFF_OUT)
	$(PYTHON) $(ICE_ROOT)/scripts/check_power_goal.py $(DEEP_SIGNOFF_OUT)/report.json --cells-max 25.771
	$(MAKE) --no-print-directory deep-clock-lead deep-checks

# lead of each bank's clock pin over the flip-flops' mean on the sign-off run's files, at both corners,
# each in a session of its own
deep-clock-lead:
	@mkdir -p $(DEEP_DIR)/clock_lead
	set -e; for corner in slow fast; do \
	  case $$corner in slow) name=slow_1p08V_125C; libs="$(ICE_SLOW_LIBS)"; window="$(DEEP_LEAD_SLOW)";; \
	    fast) name=fast_1p32V_m40C; libs="$(ICE_FAST_LIBS)"; window="$(DEEP_LEAD_FAST)";; esac; \
	  set -- $$window; \
	  ICE_SIGNOFF=$(DEEP_SIGNOFF_OUT) ICE_CORNER=$$name ICE_LIBS="$$libs" ICE_LEFS="$(ICE_TECH_LEF) $(ICE_CELL_LEF) $(ICE_SRAM_LEFS)" \
	    ICE_LEAD_MIN=$$1 ICE_LEAD_MAX=$$2 ICE_BANK_MASTER=$(firstword $(DEEP_SRAM_MACROS)) ICE_LEAD_REPORT=$(DEEP_DIR)/clock_lead/$$corner.txt \
	    $(ICE_PNR) $(ICE_ROOT)/flow/clock_lead.tcl > $(DEEP_DIR)/clock_lead/$$corner.log 2>&1 \
	    || { cat $(DEEP_DIR)/clock_lead/$$corner.txt; tail -3 $(DEEP_DIR)/clock_lead/$$corner.log; exit 1; }; \
	  cat $(DEEP_DIR)/clock_lead/$$corner.txt; \
	done

# the four-state check on the patched RTL and the netlist, and the scan shift through every chain
deep-checks: $(DEEP_CLOSE_DIR)/$(ICE_TOP).gds
	$(MAKE) --no-print-directory xcheck-rtl xcheck-netlist XCHECK_BUILD=$(DEEP_DIR)/xcheck XCHECK_RTL="$(DEEP_SOURCES)" \
	  XCHECK_NETLIST=$(DEEP_CLOSE_DIR)/$(ICE_TOP).v XCHECK_BENCH=$(DEEP_SRC_DIR)/tests/xcheck/ice_xcheck_tb.sv \
	  XCHECK_MACROS="$(DEEP_SRAM_MACROS)"
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(DEEP_DIR)/scan SCAN_NETLIST=$(DEEP_CLOSE_DIR)/$(ICE_TOP).v \
	  SCAN_MACROS="$(DEEP_SRAM_MACROS)"

# hand-off views of the closed layout
views-deep: $(DEEP_CLOSE_DIR)/$(ICE_TOP).gds
	$(call write_views,$(DEEP_CLOSE_DIR)/$(ICE_TOP).odb,$(DEEP_CLOSE_DIR),$(ICE_ROOT)/build/views/deep,$(DEEP_PERIOD),103p68MHz,views-deep)

# the committed models against the derivative's sign-off run, port by port, as for the speed grade
deep-port-arcs:
	$(MAKE) --no-print-directory port-arcs-grade32 PORT_ARCS_SIGNOFF=$(DEEP_SIGNOFF_OUT) PORT_ARCS_VIEWS=$(ICE_ROOT)/views/deep \
	  PORT_ARCS_PERIOD=$(DEEP_PERIOD) PORT_ARCS_PERIOD_NAME=103p68MHz PORT_ARCS_DIR=$(DEEP_DIR)/port_arcs PORT_ARCS_FB_TOP=13

# the same at setup and hold at every corner
deep-port-arcs-corners:
	$(MAKE) --no-print-directory port-arcs-corners PORT_ARCS_SIGNOFF=$(DEEP_SIGNOFF_OUT) PORT_ARCS_VIEWS=$(ICE_ROOT)/views/deep \
	  PORT_ARCS_PERIOD=$(DEEP_PERIOD) PORT_ARCS_PERIOD_NAME=103p68MHz PORT_ARCS_DIR=$(DEEP_DIR)/port_arcs_corners PORT_ARCS_FB_TOP=13

# map of the derivative's spare groups over its macros and logic, committed as doc/images/ice_deep.png
deep-picture: $(DEEP_CLOSE_DIR)/$(ICE_TOP).gds
	cd $(DEEP_CLOSE_DIR) && klayout -zz -rd def=$(DEEP_CLOSE_DIR)/$(ICE_TOP).def -rd image=$(DEEP_CLOSE_DIR)/deep.png \
	  -r $(ICE_ROOT)/flow/spares_picture.py

endif
