ICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
NUM_CORES ?= 8
include $(ICE_ROOT)/tools/tools.mk

BUILD_DIR ?= $(ICE_ROOT)/build/ice
DESIGN_JSON ?= $(ICE_ROOT)/design.json
SOURCE_ROOT ?= $(ICE_ROOT)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# runs may be pinned to a set of cores, such as CPU_LIST=0-7
CPU_LIST ?=
ICE_PIN = $(if $(CPU_LIST),taskset -c $(CPU_LIST))

ICE_FLOW_CONFIG := $(ICE_ROOT)/flow/config_base.mk
# every settings file that the flow reads, and the floorplan's hooks, for the stage stamps
ICE_FLOW_CONFIGS ?= $(ICE_ROOT)/flow/config.mk $(ICE_FLOW_CONFIG)
ICE_FLOOR_HOOKS ?= $(addprefix $(ICE_ROOT)/flow/,floorplan.tcl released_pins.tcl pdn.tcl tracks.tcl fastroute.tcl scan_swap.tcl \
  port_buffers.tcl) $(ICE_ROOT)/views/base/ice_top.lef
ICE_SDC_FUNC := $(ICE_ROOT)/constraints/ice_func.sdc
ICE_SDC_SHIFT := $(ICE_ROOT)/constraints/ice_shift.sdc
ICE_PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
ICE_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ICE_SRAM_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
ICE_CELL_LEF := $(ICE_PLATFORM_DIR)/lef/sg13g2_stdcell.lef
ICE_TECH_LEF := $(ICE_PLATFORM_DIR)/lef/sg13g2_tech.lef
ICE_SRAM_LEFS := $(ICE_SRAM_MACROS:%=$(ICE_SRAM_DIR)/lef/%.lef)
ICE_SLOW_LIBS := $(ICE_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ICE_SRAM_MACROS:%=$(ICE_SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
ICE_FAST_LIBS := $(ICE_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ICE_SRAM_MACROS:%=$(ICE_SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)

# the frozen RTL with the mends that every layout carries, patched into a copy in this order; the
# base revision builds from it, and the other layouts apply their own patches after these
ICE_SRC_DIR := $(ICE_ROOT)/build/ice/src
ICE_MENDS := $(ICE_ROOT)/eco/expiry.patch

# design sources
ifeq ($(wildcard $(DESIGN_JSON)),)
$(error $(DESIGN_JSON) is missing)
endif
ICE_DESIGN_FIELD = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or ""; print(value if isinstance(value, str) else " ".join(value))' $(DESIGN_JSON) $(1))
ICE_TOP := $(call ICE_DESIGN_FIELD,top)
ICE_SOURCES := $(addprefix $(SOURCE_ROOT)/,$(call ICE_DESIGN_FIELD,files))
ICE_INCLUDES := $(addprefix $(SOURCE_ROOT)/,$(call ICE_DESIGN_FIELD,inc))

ICE_STAMPS := $(BUILD_DIR)/stamps
ICE_SYNTH_DIR := $(BUILD_DIR)/synth
ICE_NETLIST := $(ICE_SYNTH_DIR)/$(ICE_TOP).v
ICE_ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ICE_ORFS_WORK)/results/ihp-sg13g2/ice/base
ICE_PLACE_DIR := $(BUILD_DIR)/place
ICE_CHECK_DIR := $(BUILD_DIR)/check

# the flow's stages follow one another, whatever the calling make's jobs
ICE_ORFS = $(ICE_PIN) $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ICE_FLOW_CONFIG) \
  WORK_HOME=$(ICE_ORFS_WORK) NUM_CORES=$(NUM_CORES) ICE_SYNTH_NETLIST=$(ICE_NETLIST) ICE_SDC_FUNC=$(ICE_SDC_FUNC) \
  $(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH)) $(if $(CORE_HEIGHT),CORE_HEIGHT=$(CORE_HEIGHT)) \
  $(if $(GPL_TIMING_DRIVEN),GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN))
ICE_PNR = $(ICE_PIN) $(PNR_RUN)
ICE_PNR_ENV = ICE_RESULTS=$(ORFS_RESULTS) ICE_SLOW_LIBS="$(ICE_SLOW_LIBS)" ICE_FAST_LIBS="$(ICE_FAST_LIBS)" \
  ICE_LEFS="$(ICE_TECH_LEF) $(ICE_CELL_LEF) $(ICE_SRAM_LEFS)" ICE_PLATFORM_DIR=$(ICE_PLATFORM_DIR)

.PHONY: synth outline floorplan place-gp place place-report place-check equiv-synth equiv-place \
  check-floorplan check-floorplan-faults check-equiv-fault check-constraints check-constraints-faults early settings flow-clean FORCE

# scan flops come in after the floorplan, so synthesis may not use them
ICE_DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# content stamps: a stage runs again only when the hash of its inputs changes. File names lose their
# folders and the settings lose the build and checkout paths, so a moved build folder or checkout
# reruns nothing
ICE_STAMP_PATHS = $(subst $(ICE_ROOT),<root>,$(subst $(BUILD_DIR),<build>,$(1)))
define stamp
$(ICE_STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's/ .*\// /'; echo '$(call ICE_STAMP_PATHS,$(3))'; } > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; echo "stage $(1): inputs changed"; fi
endef

# the design description's bench entries are left out, so a new bench run rebuilds nothing
ICE_SYNTH_SETTINGS = $(ICE_TOP) $(call ICE_DESIGN_FIELD,inc) $(NUM_CORES) $(ICE_DONT_USE) $(shell $(SYNTH_VERSION) 2>&1)
ifneq ($(CLK_PERIOD),)
ICE_SYNTH_SETTINGS += period $(CLK_PERIOD)
endif
ICE_FLOOR_SETTINGS = $(CORE_WIDTH) $(CORE_HEIGHT) $(ICE_BANK_REGISTERS) $(ICE_ROW_ALIGN) $(ICE_HALVES_CHANNEL) $(ICE_MIDDLE_GAP) $(shell $(PNR_VERSION) 2>&1)
$(eval $(call stamp,ice_src,$(wildcard $(ICE_ROOT)/rtl/*.sv) $(ICE_MENDS),$(notdir $(ICE_MENDS))))

.PHONY: ice-src
ice-src: $(ICE_SRC_DIR)/patched
$(ICE_SRC_DIR)/patched: $(ICE_STAMPS)/ice_src.sha
	rm -rf $(ICE_SRC_DIR)
	mkdir -p $(ICE_SRC_DIR)
	cp -r $(ICE_ROOT)/rtl $(ICE_SRC_DIR)/
	for patch in $(ICE_MENDS); do \
	  (cd $(ICE_SRC_DIR) && patch -p1 --no-backup-if-mismatch --forward < $$patch) || exit 1; \
	done
	touch $@
$(ICE_SRC_DIR)/rtl/%.sv: $(ICE_SRC_DIR)/patched ;

$(eval $(call stamp,synth,$(ICE_SOURCES) $(ICE_SDC_FUNC) $(SYNTH_SCRIPT) $(ICE_SLOW_LIBS),$(ICE_SYNTH_SETTINGS)))
$(eval $(call stamp,floorplan,$(ICE_NETLIST) $(ICE_SDC_FUNC) $(ICE_FLOW_CONFIGS) $(ICE_FLOOR_HOOKS),$(ICE_FLOOR_SETTINGS)))
$(eval $(call stamp,place_gp,$(ORFS_RESULTS)/2_floorplan.odb $(ICE_FLOW_CONFIGS) $(ICE_ROOT)/flow/scan_stitch.tcl,$(GPL_TIMING_DRIVEN)))
$(eval $(call stamp,place,$(ORFS_RESULTS)/3_3_place_gp.odb $(ICE_FLOW_CONFIGS),))

# synthesis
synth: $(ICE_NETLIST)
$(ICE_NETLIST): $(ICE_STAMPS)/synth.sha
	@mkdir -p $(ICE_SYNTH_DIR)/reports
	rm -rf $(ICE_SYNTH_DIR)/stages
	cd $(ICE_SYNTH_DIR) && SYNTH_THREADS=$(NUM_CORES) SYNTH_LIBS="$(ICE_SLOW_LIBS)" SYNTH_TECH_LEF=$(ICE_TECH_LEF) \
	  SYNTH_LEFS="$(ICE_CELL_LEF) $(ICE_SRAM_LEFS)" SYNTH_DONT_USE="$(ICE_DONT_USE)" SYNTH_INCLUDES="$(ICE_INCLUDES)" \
	  SYNTH_TOP=$(ICE_TOP) SYNTH_SOURCES="$(ICE_SOURCES)" SYNTH_SDC=$(ICE_SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_STAGES=$(ICE_SYNTH_DIR)/stages SYNTH_REPORTS=$(ICE_SYNTH_DIR)/reports \
	  SYNTH_NETLIST=$@.tmp $(ICE_PIN) $(SYNTH_RUN) > $(ICE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ICE_SYNTH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@

# outline from the synthesized area; the result goes into flow/config.mk at RTL freeze
OUTLINE_GROWTH ?= 0.10
outline: $(ICE_NETLIST)
	$(PYTHON) $(ICE_ROOT)/flow/outline.py --netlist $(ICE_NETLIST) --lef $(ICE_CELL_LEF) $(ICE_SRAM_LEFS) --growth $(OUTLINE_GROWTH)

# floorplan: macros, pins, regions, taps, grid and scan flops
floorplan: $(ORFS_RESULTS)/2_floorplan.odb
$(ORFS_RESULTS)/2_floorplan.odb: $(ICE_STAMPS)/floorplan.sha $(ICE_NETLIST)
	@mkdir -p $(ORFS_RESULTS)
	cp $(ICE_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ICE_SDC_FUNC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ICE_ORFS) do-1_synth do-floorplan
	@mkdir -p $(BUILD_DIR)/floorplan
	$(ICE_PNR_ENV) ICE_DB=$@ ICE_DEF=$(BUILD_DIR)/floorplan/$(ICE_TOP).def $(ICE_PNR) $(ICE_ROOT)/flow/write_layout.tcl

# global placement, with the chains stitched after a first placement
place-gp: $(ORFS_RESULTS)/3_3_place_gp.odb
$(ORFS_RESULTS)/3_3_place_gp.odb: $(ICE_STAMPS)/place_gp.sha $(ORFS_RESULTS)/2_floorplan.odb
	$(ICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# repair and detailed placement
place: $(ICE_PLACE_DIR)/$(ICE_TOP).def
$(ICE_PLACE_DIR)/$(ICE_TOP).def: $(ICE_STAMPS)/place.sha $(ORFS_RESULTS)/3_3_place_gp.odb
	$(ICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@mkdir -p $(ICE_PLACE_DIR)
	$(ICE_PNR_ENV) ICE_DB=$(ORFS_RESULTS)/3_place.odb ICE_DEF=$@.tmp ICE_NETLIST=$(ICE_PLACE_DIR)/$(ICE_TOP).v $(ICE_PNR) $(ICE_ROOT)/flow/write_layout.tcl
	mv $@.tmp $@

# timing, congestion and a picture of the placed design
place-report: $(ICE_PLACE_DIR)/$(ICE_TOP).def
	for mode in func shift; do \
	  mkdir -p $(ICE_PLACE_DIR)/reports/$$mode; \
	  $(ICE_PNR_ENV) ICE_DB=$(ORFS_RESULTS)/3_place.odb ICE_SDC=$(ICE_ROOT)/constraints/ice_$$mode.sdc \
	    ICE_REPORTS=$(ICE_PLACE_DIR)/reports/$$mode $(ICE_PNR) $(ICE_ROOT)/flow/report_place.tcl \
	    > $(ICE_PLACE_DIR)/reports/$$mode/place.log 2>&1 || exit 1; \
	  echo "== $$mode"; cat $(ICE_PLACE_DIR)/reports/$$mode/summary.txt; \
	done
	ICE_DEF=$(ICE_PLACE_DIR)/$(ICE_TOP).def ICE_LEFS="$(ICE_TECH_LEF) $(ICE_CELL_LEF) $(ICE_SRAM_LEFS)" ICE_IMAGE=$(ICE_PLACE_DIR)/$(ICE_TOP).png \
	  QT_QPA_PLATFORM=offscreen $(ICE_PIN) openroad -no_splash -exit $(ICE_ROOT)/flow/picture.tcl > $(ICE_PLACE_DIR)/picture.log 2>&1

# checks for CI: constraints, macros and supplies, equivalence, then the floorplan and its faults
place-check: check-constraints check-constraints-faults equiv-place check-equiv-fault check-floorplan check-floorplan-faults
	@echo "place-check: all checks passed"

check-constraints: $(ICE_PLACE_DIR)/$(ICE_TOP).def
	@mkdir -p $(ICE_CHECK_DIR)
	for mode in func shift; do \
	  $(ICE_PNR_ENV) ICE_DB=$(ORFS_RESULTS)/3_place.odb ICE_SDC=$(ICE_ROOT)/constraints/ice_$$mode.sdc ICE_MODE=$$mode \
	    $(ICE_PNR) $(ICE_ROOT)/flow/check_place.tcl > $(ICE_CHECK_DIR)/place_$$mode.log 2>&1; status=$$?; \
	  $(PNR_LOG_CHECK) $(ICE_CHECK_DIR)/place_$$mode.log || status=1; \
	  [ $$status -eq 0 ] || { echo "check-constraints: $$mode failed, see $(ICE_CHECK_DIR)/place_$$mode.log"; exit 1; }; \
	done

# the same check must refuse constraints with an unconstrained port or a name that matches nothing
check-constraints-faults: $(ICE_PLACE_DIR)/$(ICE_TOP).def
	@mkdir -p $(ICE_CHECK_DIR)/constraint_faults
	passed=0; failed=0; \
	for sdc in $$($(PYTHON) $(ICE_ROOT)/tests/cases/constraint_faults.py $(ICE_SDC_FUNC) $(ICE_CHECK_DIR)/constraint_faults); do \
	  log=$${sdc%.sdc}.log; \
	  $(ICE_PNR_ENV) ICE_DB=$(ORFS_RESULTS)/3_place.odb ICE_SDC=$$sdc ICE_MODE=func \
	    $(ICE_PNR) $(ICE_ROOT)/flow/check_place.tcl > $$log 2>&1; status=$$?; \
	  $(PNR_LOG_CHECK) $$log > /dev/null || status=1; \
	  if [ $$status -ne 0 ]; then echo "ok   $$(basename $$sdc) refused"; passed=$$((passed + 1)); \
	  else echo "FAIL $$(basename $$sdc) passed the check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -eq 2 ]

equiv-synth: $(ICE_NETLIST)
	$(ICE_PIN) $(EQUIV_RUN) $(BUILD_DIR)/equiv/synth $(ICE_NETLIST) "$(ICE_SOURCES)" "$(ICE_INCLUDES)" $(ICE_TOP) $(ICE_SYNTH_DIR)/stages "$(ICE_SLOW_LIBS)" $(NUM_CORES)

equiv-place: $(ICE_PLACE_DIR)/$(ICE_TOP).def
	$(ICE_PIN) $(EQUIV_RUN) $(BUILD_DIR)/equiv/place $(ICE_PLACE_DIR)/$(ICE_TOP).v "$(ICE_SOURCES)" "$(ICE_INCLUDES)" $(ICE_TOP) $(ICE_SYNTH_DIR)/stages "$(ICE_SLOW_LIBS)" $(NUM_CORES)

# the equivalence check must refuse a netlist with one gate changed
check-equiv-fault: $(ICE_PLACE_DIR)/$(ICE_TOP).def
	@mkdir -p $(ICE_CHECK_DIR)
	$(PYTHON) $(ICE_ROOT)/tests/cases/netlist_mutant.py $(ICE_PLACE_DIR)/$(ICE_TOP).v $(ICE_CHECK_DIR)/mutant.v
	status=0; $(ICE_PIN) $(EQUIV_RUN) $(BUILD_DIR)/equiv/mutant $(ICE_CHECK_DIR)/mutant.v "$(ICE_SOURCES)" "$(ICE_INCLUDES)" $(ICE_TOP) \
	  $(ICE_SYNTH_DIR)/stages "$(ICE_SLOW_LIBS)" $(NUM_CORES) > $(ICE_CHECK_DIR)/mutant.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-equiv-fault: the changed gate was found"; \
	else echo "check-equiv-fault: the equivalence check did not refuse the mutant (exit $$status)"; exit 1; fi

settings: $(ICE_CHECK_DIR)/settings.json
$(ICE_CHECK_DIR)/settings.json: FORCE
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ICE_FLOW_CONFIG) WORK_HOME=$(ICE_ORFS_WORK) \
	  $(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH)) $(if $(CORE_HEIGHT),CORE_HEIGHT=$(CORE_HEIGHT)) \
	  $(foreach v,MIN_ROUTING_LAYER MAX_ROUTING_LAYER ICE_UTILIZATION ICE_ASPECT ICE_PIN_CHANNEL ICE_KEEPOUT ICE_SCAN_CHAINS ICE_BANK_INDEX ICE_BANK_MASTER ICE_OUTLINE PDN_TCL,print-$(v)) \
	  | $(PYTHON) -c 'import json, sys; print(json.dumps({key.strip(): value.strip() for key, mark, value in (line.partition(": ") for line in sys.stdin) if mark}, indent=1))' > $@.tmp
	@mv $@.tmp $@

check-floorplan: $(ICE_PLACE_DIR)/$(ICE_TOP).def $(ICE_CHECK_DIR)/settings.json
	$(PYTHON) $(ICE_ROOT)/scripts/check_floorplan.py --def $(ICE_PLACE_DIR)/$(ICE_TOP).def --settings $(ICE_CHECK_DIR)/settings.json \
	  --lef $(ICE_TECH_LEF) $(ICE_CELL_LEF) $(ICE_SRAM_LEFS) --report $(ICE_CHECK_DIR)/floorplan.txt

check-floorplan-faults: $(ICE_PLACE_DIR)/$(ICE_TOP).def $(ICE_CHECK_DIR)/settings.json
	$(PYTHON) $(ICE_ROOT)/tests/cases/floorplan_faults.py --def $(ICE_PLACE_DIR)/$(ICE_TOP).def --settings $(ICE_CHECK_DIR)/settings.json \
	  --lef $(ICE_TECH_LEF) $(ICE_CELL_LEF) $(ICE_SRAM_LEFS) --out $(ICE_CHECK_DIR)/faults --check $(ICE_ROOT)/scripts/check_floorplan.py

early: $(ICE_PLACE_DIR)/$(ICE_TOP).def
	cd $(ICE_ROOT) && signoff run signoff/ice.toml --early $(ICE_PLACE_DIR)/$(ICE_TOP).def --out $(BUILD_DIR)/early

flow-clean:
	rm -rf $(BUILD_DIR)
