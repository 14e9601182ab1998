# four-state check of the ports after reset, on the RTL and on a netlist given as XCHECK_NETLIST
XCHECK_BUILD ?= build/xcheck
XCHECK_NETLIST ?=
XCHECK_FAULT := tests/faults/xcheck_status_count_reset.patch
XCHECK_BENCH := tests/xcheck/ice_xcheck_tb.sv
SIM_RUN ?= bash tools/sim.sh
PDK_ROOT ?= /opt/pdk

XCHECK_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PYTHON ?= python3
XCHECK_FIELD = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open("design.json"))[sys.argv[1]]))' $(1))
XCHECK_RTL := $(call XCHECK_FIELD,files)
# the folder that holds rtl/, which the fault's paths start from
XCHECK_RTL_ROOT := $(patsubst %rtl/,%,$(dir $(firstword $(XCHECK_RTL))))
XCHECK_MACROS := $(call XCHECK_FIELD,macros)

# SRAM models with their behavioural cores, and the cell models for the clock gates and netlists
XCHECK_MODELS := $(XCHECK_MACROS:%=$(XCHECK_LIB)/sg13g2_sram/verilog/%.v) \
  $(XCHECK_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(XCHECK_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(XCHECK_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(XCHECK_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: xcheck xcheck-rtl xcheck-fault xcheck-netlist

xcheck: xcheck-rtl xcheck-fault $(if $(XCHECK_NETLIST),xcheck-netlist)
	@echo "xcheck: all runs passed"

xcheck-rtl:
	$(SIM_RUN) $(XCHECK_BUILD)/rtl ice_xcheck_tb XCHECK $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH)
	@grep -E '^status|^statuses' $(XCHECK_BUILD)/rtl/sim.log

# the same run on a patched copy of the RTL must fail on an unknown port
xcheck-fault:
	rm -rf $(XCHECK_BUILD)/fault && mkdir -p $(XCHECK_BUILD)/fault/src
	tar cf - $(XCHECK_RTL) | tar xf - -C $(XCHECK_BUILD)/fault/src
	patch -s -p1 -d $(XCHECK_BUILD)/fault/src/$(XCHECK_RTL_ROOT) < $(XCHECK_FAULT)
	status=0; $(SIM_RUN) $(XCHECK_BUILD)/fault/run ice_xcheck_tb XCHECK $(XCHECK_RTL:%=$(XCHECK_BUILD)/fault/src/%) \
	  $(XCHECK_MODELS) $(XCHECK_BENCH) > $(XCHECK_BUILD)/fault/result.txt || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "stat_valid is 1'bx" $(XCHECK_BUILD)/fault/run/sim.log; then \
	  echo "xcheck-fault: $$(grep -m1 -o "stat_valid is 1'bx at clk cycle [0-9]*" $(XCHECK_BUILD)/fault/run/sim.log) with $(XCHECK_FAULT)"; \
	else cat $(XCHECK_BUILD)/fault/result.txt; echo "xcheck-fault: the check did not fail on $(XCHECK_FAULT) (exit $$status)"; exit 1; fi

xcheck-netlist:
	@[ -n "$(XCHECK_NETLIST)" ] || { echo "xcheck-netlist: set XCHECK_NETLIST to a gate netlist"; exit 1; }
	$(SIM_RUN) $(XCHECK_BUILD)/netlist ice_xcheck_tb XCHECK $(XCHECK_NETLIST) $(XCHECK_MODELS) $(XCHECK_BENCH)
	@grep -E '^status|^statuses' $(XCHECK_BUILD)/netlist/sim.log
