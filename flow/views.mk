# hand-off views of both revisions: GDS, LEF, Liberty and SPEF at each corner, netlist and SDC by mode
ICE_VIEWS_DIR := build/views/base
ICE_VIEW_PERIOD := 10.016
ICE_VIEW_PERIOD_NAME := 99p84MHz
ICE_RCX_RULES := $(ICE_PLATFORM_DIR)/IHP_rcx_patterns.rules
ICE_VIEW_CORNERS := slow typ fast
ICE_CELL_LIB_slow := $(ICE_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ICE_CELL_LIB_typ := $(ICE_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ICE_CELL_LIB_fast := $(ICE_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
ICE_SRAM_CORNER_slow := slow_1p08V_125C
ICE_SRAM_CORNER_typ := typ_1p20V_25C
ICE_SRAM_CORNER_fast := fast_1p32V_m55C

.PHONY: views views-final gating

# each corner in a session of its own, since with several loaded the fast view takes the slow delays;
# arguments: database, GDS and netlist folder, views folder, period, period name
define write_views
@mkdir -p $(3)
for corner in $(ICE_VIEW_CORNERS); do \
  case $$corner in slow) cells=$(ICE_CELL_LIB_slow); srams=$(ICE_SRAM_CORNER_slow);; \
    typ) cells=$(ICE_CELL_LIB_typ); srams=$(ICE_SRAM_CORNER_typ);; fast) cells=$(ICE_CELL_LIB_fast); srams=$(ICE_SRAM_CORNER_fast);; esac; \
  libs="$$cells $(foreach m,$(ICE_SRAM_MACROS),$(ICE_SRAM_DIR)/lib/$(m)_$$srams.lib)"; \
  ICE_DB=$(1) ICE_LIBS="$$libs" ICE_PERIOD=$(4) ICE_PERIOD_NAME=$(5) \
    ICE_SDC=$(ICE_SDC_FUNC) ICE_RCX_RULES=$(ICE_RCX_RULES) ICE_VIEWS=$(3) ICE_TOP=$(ICE_TOP) ICE_CORNER=$$corner \
    $(ICE_PNR) $(ICE_ROOT)/flow/views.tcl > $(3)/$$corner.log 2>&1 || { tail -20 $(3)/$$corner.log; exit 1; }; \
done
cp $(2)/$(ICE_TOP).gds $(2)/$(ICE_TOP).v $(3)/
cp $(ICE_SDC_FUNC) $(ICE_ROOT)/constraints/ice_shift.sdc $(3)/
ls $(3)
endef

views: $(ICE_FINAL_DIR)/$(ICE_TOP).def
	$(call write_views,$(ORFS_RESULTS)/6_final.odb,$(ICE_FINAL_DIR),$(ICE_VIEWS_DIR),$(ICE_VIEW_PERIOD),$(ICE_VIEW_PERIOD_NAME))

# the final revision, after the clock raise's round
views-final: $(ECO_ROUND1_DIR)/$(ICE_TOP).gds
	$(call write_views,$(ECO_ROUND1_DIR)/$(ICE_TOP).odb,$(ECO_ROUND1_DIR),build/views/final,9.645,103p68MHz)

# share of flip-flops behind a clock gate, by unit, in the final netlist of each revision
gating: $(ICE_FINAL_DIR)/$(ICE_TOP).def $(ECO_ROUND1_DIR)/$(ICE_TOP).gds
	@mkdir -p build/views/base build/views/final
	$(PYTHON) $(ICE_ROOT)/flow/clock_gating.py $(ICE_FINAL_DIR)/$(ICE_TOP).v > build/views/base/clock_gating.txt
	$(PYTHON) $(ICE_ROOT)/flow/clock_gating.py $(ECO_ROUND1_DIR)/$(ICE_TOP).v > build/views/final/clock_gating.txt
	cat build/views/final/clock_gating.txt
