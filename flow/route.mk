include $(ICE_ROOT)/tools/route.mk

ICE_CTS_DIR := $(BUILD_DIR)/cts
ICE_ROUTE_DIR := $(BUILD_DIR)/route
ICE_FINAL_DIR := $(BUILD_DIR)/final
ORFS_REPORTS := $(ICE_ORFS_WORK)/reports/ihp-sg13g2/ice/base

.PHONY: cts global-route route final route-picture equiv-final

# clock tree: the macro clock pins leave the tree and get an earlier spine of their own (flow/sram_clock.tcl).
# The lead covers the macros' input hold at the slow corner (up to 1.2 ns for sharp edges) and the derates
# on the unshared clock paths, less a flop's clock-to-output; at the fast corner the same spine leads by
# about 0.5 ns against 0.4 ns of hold.
SRAM_CLOCK_EARLY ?= 1.2
SRAM_CLOCK_SPACING ?= 600
SRAM_CLOCK_BUFFER ?= sg13g2_buf_16
SRAM_CLOCK_PAD ?= sg13g2_buf_4
# repair keeps the slack that the raised clock of the ECO rounds will take
SETUP_MARGIN ?= 0.4
# a layout may take its own hook after the tree, with settings of its own (flow/deep.mk)
ICE_POST_CTS ?= $(ICE_ROOT)/flow/post_cts.tcl
ICE_CTS_VARS = SKIP_CTS_REPAIR_TIMING=1 'CTS_ARGS=$(PNR_CTS_ARGS)' SETUP_SLACK_MARGIN=$(SETUP_MARGIN) \
  PRE_CTS_TCL=$(ICE_ROOT)/flow/pre_cts.tcl POST_CTS_TCL=$(ICE_POST_CTS) \
  ICE_SRAM_CLOCK=clk ICE_SRAM_CLOCK_SCENE=slow ICE_SRAM_CLOCK_EARLY=$(SRAM_CLOCK_EARLY) \
  ICE_SRAM_CLOCK_SPACING=$(SRAM_CLOCK_SPACING) ICE_SRAM_CLOCK_BUFFER=$(SRAM_CLOCK_BUFFER) \
  ICE_SRAM_CLOCK_PAD=$(SRAM_CLOCK_PAD) ICE_REPORTS=$(ICE_CTS_DIR)/reports
ifneq ($(ICE_CTS_EXTRA),)
ICE_CTS_VARS += $(ICE_CTS_EXTRA)
endif

# global route: reserves by layer (flow/route_layers.tcl), antenna repair with a margin in our own hook
LAYER_ADJUSTMENTS ?= Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15
ANTENNA_MARGIN ?= 30
LIMIT_MARGIN ?= 20
ICE_GRT_VARS = SETUP_SLACK_MARGIN=$(SETUP_MARGIN) SKIP_ANTENNA_REPAIR=1 'ICE_LAYER_ADJUSTMENTS=$(LAYER_ADJUSTMENTS)' \
  PRE_GLOBAL_ROUTE_TCL=$(ICE_ROOT)/flow/route_layers.tcl POST_GLOBAL_ROUTE_TCL=$(ICE_ROOT)/flow/post_global_route.tcl \
  ICE_SRAM_CLOCK=clk ICE_SRAM_CLOCK_SCENE=slow \
  ICE_ANTENNA_DIODE=sg13g2_antennanp ICE_ANTENNA_MARGIN=$(ANTENNA_MARGIN) ICE_LIMIT_MARGIN=$(LIMIT_MARGIN) \
  ICE_REPORTS=$(ICE_ROUTE_DIR)/reports

# detailed route and fill cells; decap cells break the kit's rule M1.b
ICE_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ICE_DRT_VARS = 'FILL_CELLS=$(ICE_FILL_CELLS)'

ICE_CTS_HOOKS ?= $(addprefix $(ICE_ROOT)/flow/,pre_cts.tcl post_cts.tcl sram_clock.tcl report_timing.tcl clock_reach.tcl)
ICE_GRT_HOOKS := $(addprefix $(ICE_ROOT)/flow/,route_layers.tcl post_global_route.tcl sram_clock.tcl report_timing.tcl)
$(eval $(call stamp,cts,$(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc $(ICE_SDC_FUNC) $(ICE_FLOW_CONFIGS) $(ICE_CTS_HOOKS),$(subst ',,$(ICE_CTS_VARS)) $(shell $(PNR_VERSION) 2>&1)))
$(eval $(call stamp,global_route,$(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.sdc $(ICE_FLOW_CONFIGS) $(ICE_GRT_HOOKS),$(subst ',,$(ICE_GRT_VARS))))
$(eval $(call stamp,route,$(ORFS_RESULTS)/5_1_grt.odb $(ORFS_RESULTS)/5_1_grt.sdc $(ICE_FLOW_CONFIGS),$(subst ',,$(ICE_DRT_VARS))))
$(eval $(call stamp,final,$(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc $(ICE_ROOT)/flow/final.tcl,))

# databases that a stage leaves beside its main one
$(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc: $(ICE_PLACE_DIR)/$(ICE_TOP).def ;
$(ORFS_RESULTS)/4_cts.sdc: $(ORFS_RESULTS)/4_cts.odb ;
$(ORFS_RESULTS)/5_1_grt.sdc: $(ORFS_RESULTS)/5_1_grt.odb ;
$(ORFS_RESULTS)/5_route.sdc: $(ORFS_RESULTS)/5_route.odb ;

# clock tree, macro clock spine, timing repair and detailed placement
cts: $(ORFS_RESULTS)/4_cts.odb
$(ORFS_RESULTS)/4_cts.odb: $(ICE_STAMPS)/cts.sha
	@mkdir -p $(ICE_CTS_DIR)/reports
	$(ICE_ORFS) $(ICE_CTS_VARS) do-4_1_cts do-4_cts
	cat $(ICE_CTS_DIR)/reports/cts_repaired.txt

# congestion map of the global route, drawn by the open tools from a DEF
define route_picture
$(ICE_PNR_ENV) ICE_DB=$(ORFS_RESULTS)/5_1_grt.odb ICE_DEF=$(ICE_ROUTE_DIR)/global_route.def $(ICE_PNR) $(ICE_ROOT)/flow/write_layout.tcl \
  > $(ICE_ROUTE_DIR)/picture.log 2>&1
ICE_DEF=$(ICE_ROUTE_DIR)/global_route.def ICE_LEFS="$(ICE_TECH_LEF) $(ICE_CELL_LEF) $(ICE_SRAM_LEFS)" ICE_FLOW_DIR=$(ICE_ROOT)/flow \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 ICE_LAYER_ADJUSTMENTS='$(LAYER_ADJUSTMENTS)' ICE_IMAGE=$(ICE_ROUTE_DIR)/congestion.png \
  QT_QPA_PLATFORM=offscreen $(ICE_PIN) openroad -no_splash -threads $(NUM_CORES) -exit $(ICE_ROOT)/flow/route_picture.tcl >> $(ICE_ROUTE_DIR)/picture.log 2>&1
grep -A9 'Final congestion report' $(ICE_ROUTE_DIR)/picture.log | sed 's/^/open router: /'
endef
route-picture: $(ORFS_RESULTS)/5_1_grt.odb
	$(route_picture)

# global route, repair on its parasitics, antennas
global-route: $(ORFS_RESULTS)/5_1_grt.odb
$(ORFS_RESULTS)/5_1_grt.odb: $(ICE_STAMPS)/global_route.sha
	@mkdir -p $(ICE_ROUTE_DIR)/reports
	rm -f $(ORFS_REPORTS)/congestion*.rpt
	$(ICE_ORFS) $(ICE_GRT_VARS) do-5_1_grt
	$(route_picture)
	cat $(ICE_ROUTE_DIR)/reports/global_route.txt

# detailed route and fill cells
route: $(ORFS_RESULTS)/5_route.odb
$(ORFS_RESULTS)/5_route.odb: $(ICE_STAMPS)/route.sha
	$(ICE_ORFS) $(ICE_DRT_VARS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@echo "router violations: $$(grep -c 'violation type' $(ORFS_REPORTS)/5_route_drc.rpt)"
	@grep -h 'ANT-000[12]' $(ICE_ORFS_WORK)/logs/ihp-sg13g2/ice/base/5_2_route.log | tail -2

# the final database and its GDS, then the DEF and netlist that sign-off reads
final: $(ICE_FINAL_DIR)/$(ICE_TOP).def
$(ICE_FINAL_DIR)/$(ICE_TOP).def: $(ICE_STAMPS)/final.sha
	$(ICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@mkdir -p $(ICE_FINAL_DIR)
	$(ICE_PNR_ENV) ICE_DB=$(ORFS_RESULTS)/6_final.odb ICE_DEF=$@.tmp ICE_NETLIST=$(ICE_FINAL_DIR)/$(ICE_TOP).v \
	  $(ICE_PNR) $(ICE_ROOT)/flow/final.tcl > $(ICE_FINAL_DIR)/final.log 2>&1 || { tail -20 $(ICE_FINAL_DIR)/final.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.gds $(ICE_FINAL_DIR)/$(ICE_TOP).gds
	mv $@.tmp $@

# the final netlist against the RTL, with scan held off
equiv-final: $(ICE_FINAL_DIR)/$(ICE_TOP).def
	$(ICE_PIN) $(EQUIV_RUN) $(BUILD_DIR)/equiv/final $(ICE_FINAL_DIR)/$(ICE_TOP).v "$(ICE_SOURCES)" "$(ICE_INCLUDES)" $(ICE_TOP) $(ICE_SYNTH_DIR)/stages "$(ICE_SLOW_LIBS)" $(NUM_CORES)
