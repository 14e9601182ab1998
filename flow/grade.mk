# speed grade at 122.88 MHz (8.138 ns, 32 clocks a chip): a new layout of the final revision's function,
# the frozen RTL with the status codes, inside the released outline and pins
GRADE_DIR := $(ICE_ROOT)/build/grade32
GRADE_SRC_DIR := $(GRADE_DIR)/src
GRADE_BUILD := $(GRADE_DIR)/flow
GRADE_DESIGN := $(ICE_ROOT)/designs/ice_grade32.json
GRADE_PERIOD := 8.138
GRADE_PIN_LEF := $(ICE_ROOT)/views/meco1/ice_top.lef
GRADE_SIGNOFF_OUT ?= $(ICE_ROOT)/build/signoff/ice_grade32

# patches on a copy of the frozen sources, in order: the mends, then the status codes
GRADE_PATCHES := $(ICE_MENDS) $(ICE_ROOT)/eco/status_codes.patch
GRADE_COPIED := $(wildcard $(ICE_ROOT)/rtl/*.sv) $(wildcard $(ICE_ROOT)/tb/*.sv) $(ICE_ROOT)/tests/xcheck/ice_xcheck_tb.sv
$(eval $(call stamp,grade_src,$(GRADE_COPIED) $(GRADE_PATCHES),$(notdir $(GRADE_PATCHES))))

# settings of the grade's layout, on top of the base revision's
GRADE_SETUP_MARGIN ?= 0.2
GRADE_SRAM_CLOCK_EARLY ?= 1.2
GRADE_VARS = BUILD_DIR=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) CLK_PERIOD=$(GRADE_PERIOD) \
  ICE_FLOW_CONFIG=$(ICE_ROOT)/flow/config_grade32.mk \
  ICE_FLOW_CONFIGS="$(ICE_ROOT)/flow/config.mk $(ICE_ROOT)/flow/config_grade32.mk" \
  ICE_FLOOR_HOOKS="$(addprefix $(ICE_ROOT)/flow/,floorplan.tcl released_pins.tcl pdn.tcl tracks.tcl fastroute.tcl scan_swap.tcl) $(GRADE_PIN_LEF)" \
  ICE_PIN_LEF=$(GRADE_PIN_LEF) SETUP_MARGIN=$(GRADE_SETUP_MARGIN) SRAM_CLOCK_EARLY=$(GRADE_SRAM_CLOCK_EARLY)
GRADE_MAKE = $(MAKE) --no-print-directory -f $(ICE_ROOT)/Makefile $(GRADE_VARS)

.PHONY: grade-src grade-synth grade-place grade-place-report grade-cts grade-global-route grade-route grade-final \
  grade-spares grade-close grade-equiv grade-signoff bench-grade32 function-grade32

grade-src: $(GRADE_SRC_DIR)/patched
$(GRADE_SRC_DIR)/patched: $(ICE_STAMPS)/grade_src.sha
	rm -rf $(GRADE_SRC_DIR)
	mkdir -p $(GRADE_SRC_DIR)/tests/xcheck
	cp -r $(ICE_ROOT)/rtl $(ICE_ROOT)/tb $(GRADE_SRC_DIR)/
	cp $(ICE_ROOT)/tests/xcheck/ice_xcheck_tb.sv $(GRADE_SRC_DIR)/tests/xcheck/
	for patch in $(GRADE_PATCHES); do \
	  (cd $(GRADE_SRC_DIR) && patch -p1 --no-backup-if-mismatch --forward < $$patch) || exit 1; \
	done
	touch $@

# the flow's stages, in a build folder of the grade's own
grade-synth: grade-src
	$(GRADE_MAKE) synth
grade-place: grade-src
	$(GRADE_MAKE) place
grade-place-report: grade-src
	$(GRADE_MAKE) place-report
grade-cts: grade-src
	$(GRADE_MAKE) cts
grade-global-route: grade-src
	$(GRADE_MAKE) global-route
grade-route: grade-src
	$(GRADE_MAKE) route
grade-final: grade-src
	$(GRADE_MAKE) final

GRADE_RESULTS := $(GRADE_BUILD)/orfs/results/ihp-sg13g2/ice/base
GRADE_SOURCES := $(patsubst $(ICE_SRC_DIR)/rtl/%,$(GRADE_SRC_DIR)/rtl/%,$(ICE_SOURCES))
$(GRADE_RESULTS)/6_final.odb: FORCE $(GRADE_SRC_DIR)/patched
	$(GRADE_MAKE) final

# spare groups designed in on the routed database, as in the final revision
GRADE_SPARES_DIR := $(GRADE_DIR)/spares
GRADE_ROUND_ENV = $(ECO_ROUND_ENV) ICE_CLK_PERIOD=$(GRADE_PERIOD)
$(eval $(call stamp,grade_spares,$(GRADE_RESULTS)/6_final.odb $(ICE_ROOT)/eco/spares.tcl $(ICE_SDC_FUNC),$(subst ',,$(GRADE_ROUND_ENV) $(ECO_SPARES_ENV))))
$(GRADE_SPARES_DIR)/$(ICE_TOP).def $(GRADE_SPARES_DIR)/$(ICE_TOP).odb $(GRADE_SPARES_DIR)/$(ICE_TOP).v: $(GRADE_SPARES_DIR)/$(ICE_TOP).gds ;
grade-spares: $(GRADE_SPARES_DIR)/$(ICE_TOP).gds
$(GRADE_SPARES_DIR)/$(ICE_TOP).gds: $(GRADE_RESULTS)/6_final.odb $(ICE_STAMPS)/grade_spares.sha
	@mkdir -p $(GRADE_SPARES_DIR)
	$(ICE_PNR_ENV) $(GRADE_ROUND_ENV) $(ECO_SPARES_ENV) ICE_DB=$(GRADE_RESULTS)/6_final.odb ICE_OUT=$(GRADE_SPARES_DIR) \
	  $(ICE_PNR) $(ICE_ROOT)/eco/spares.tcl > $(GRADE_SPARES_DIR)/spares.log 2>&1 || { tail -20 $(GRADE_SPARES_DIR)/spares.log; exit 1; }
	cat $(GRADE_SPARES_DIR)/reports/spares.txt $(GRADE_SPARES_DIR)/reports/timing.txt
	$(call eco_gds,$(GRADE_SPARES_DIR))

# closing stage on the routed database with spares: drivers over their limits on the extracted wires,
# and nets whose network the open extractor, as sign-off runs it, does not join to every load
GRADE_CLOSE_DIR := $(GRADE_DIR)/close
GRADE_CLOSE_SETUP_MARGIN ?= 0.3
GRADE_CLOSE_ENV = $(GRADE_ROUND_ENV) ICE_SETUP_MARGIN=$(GRADE_CLOSE_SETUP_MARGIN)
GRADE_OPEN_NETS = $(ICE_PNR_ENV) $(GRADE_ROUND_ENV) ICE_DEF=$(1) ICE_OPEN_NETS=$(2) $(ICE_PIN) openroad -no_splash -exit \
  $(ICE_ROOT)/eco/open_nets.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
$(eval $(call stamp,grade_close,$(GRADE_SPARES_DIR)/$(ICE_TOP).def $(ICE_ROOT)/eco/grade32_close.tcl $(ICE_ROOT)/eco/open_nets.tcl $(ICE_SDC_FUNC),$(subst ',,$(GRADE_CLOSE_ENV))))
$(GRADE_CLOSE_DIR)/$(ICE_TOP).def $(GRADE_CLOSE_DIR)/$(ICE_TOP).odb $(GRADE_CLOSE_DIR)/$(ICE_TOP).v: $(GRADE_CLOSE_DIR)/$(ICE_TOP).gds ;
grade-close: $(GRADE_CLOSE_DIR)/$(ICE_TOP).gds
$(GRADE_CLOSE_DIR)/$(ICE_TOP).gds: $(ICE_STAMPS)/grade_close.sha $(GRADE_SPARES_DIR)/$(ICE_TOP).gds
	@mkdir -p $(GRADE_CLOSE_DIR)
	$(call GRADE_OPEN_NETS,$(GRADE_SPARES_DIR)/$(ICE_TOP).def,$(GRADE_CLOSE_DIR)/open_before.txt)
	$(ICE_PNR_ENV) $(GRADE_CLOSE_ENV) ICE_DB=$(GRADE_SPARES_DIR)/$(ICE_TOP).odb ICE_OUT=$(GRADE_CLOSE_DIR) \
	  ICE_OPEN_NETS=$(GRADE_CLOSE_DIR)/open_before.txt \
	  $(ICE_PNR) $(ICE_ROOT)/eco/grade32_close.tcl > $(GRADE_CLOSE_DIR)/close.log 2>&1 || { tail -20 $(GRADE_CLOSE_DIR)/close.log; exit 1; }
	$(call GRADE_OPEN_NETS,$(GRADE_CLOSE_DIR)/$(ICE_TOP).def,$(GRADE_CLOSE_DIR)/open_after.txt)
	cat $(GRADE_CLOSE_DIR)/reports/before.txt $(GRADE_CLOSE_DIR)/reports/after.txt $(GRADE_CLOSE_DIR)/reports/touched.txt
	@echo "open nets before: $$(wc -l < $(GRADE_CLOSE_DIR)/open_before.txt), after: $$(wc -l < $(GRADE_CLOSE_DIR)/open_after.txt)"
	@[ ! -s $(GRADE_CLOSE_DIR)/open_after.txt ] || { echo "grade-close: nets still open after the stage"; exit 1; }
	$(call eco_gds,$(GRADE_CLOSE_DIR))

# the grade's netlist against the patched RTL, with scan held off
grade-equiv: $(GRADE_CLOSE_DIR)/$(ICE_TOP).gds
	$(ICE_PIN) $(EQUIV_RUN) $(GRADE_DIR)/equiv $(GRADE_CLOSE_DIR)/$(ICE_TOP).v "$(GRADE_SOURCES)" "$(ICE_INCLUDES)" $(ICE_TOP) \
	  $(GRADE_BUILD)/synth/stages "$(ICE_SLOW_LIBS)" $(NUM_CORES)

# sign-off of the grade, then the project's own checks on its netlist; the base revision's DEF is
# the start of its frozen table
grade-signoff: grade-equiv views-grade32 $(ICE_FINAL_DIR)/$(ICE_TOP).def
	cd $(ICE_ROOT) && $(ICE_PIN) signoff run signoff/ice_grade32.toml $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT)
	$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(GRADE_DIR)/xcheck XCHECK_NETLIST=$(GRADE_CLOSE_DIR)/$(ICE_TOP).v \
	  XCHECK_BENCH=$(GRADE_SRC_DIR)/tests/xcheck/ice_xcheck_tb.sv
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(GRADE_DIR)/scan SCAN_NETLIST=$(GRADE_CLOSE_DIR)/$(ICE_TOP).v

# the grade's bench on the patched RTL, so that its patches are seen to apply on every landing
bench-grade32: grade-src
	signoff run signoff/ice_grade32.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench-grade32

# the open extractor's split of a net at a point where five of its wire ends and vias meet: the same
# wiring in two orders of its paths, of which only the first splits (tests/cases/five_way_*.def)
.PHONY: open-split-case
open-split-case:
	@mkdir -p build/open_split
	$(call GRADE_OPEN_NETS,$(ICE_ROOT)/tests/cases/five_way_split.def,build/open_split/split.txt)
	$(call GRADE_OPEN_NETS,$(ICE_ROOT)/tests/cases/five_way_whole.def,build/open_split/whole.txt)
	@if grep -qx spare_117_hi build/open_split/split.txt && [ ! -s build/open_split/whole.txt ]; then \
	  echo "open-split-case: the first order splits spare_117_hi and the second extracts it whole"; \
	else echo "open-split-case: the extractor no longer splits the case as recorded"; exit 1; fi

function-grade32: grade-src
	signoff run signoff/ice_grade32.toml $(FUNCTION_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/function-grade32

# map of the grade's spare groups over its macros and logic, committed as doc/images/ice_grade32.png
.PHONY: grade-picture
grade-picture: $(GRADE_CLOSE_DIR)/$(ICE_TOP).gds
	cd $(GRADE_CLOSE_DIR) && klayout -zz -rd def=$(GRADE_CLOSE_DIR)/$(ICE_TOP).def -rd image=$(GRADE_CLOSE_DIR)/grade32.png \
	  -r $(ICE_ROOT)/flow/spares_picture.py
