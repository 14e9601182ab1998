# shift through every scan chain of the stitched netlist SCAN_NETLIST, and the same on two broken copies
SCAN_BUILD ?= build/scan
SCAN_NETLIST ?= build/ice/place/ice_top.v
SCAN_CHAINS ?= 17
SCAN_FAULT_CHAIN ?= 5
SCAN_BENCH := tests/scan/ice_scan_tb.sv
SIM_RUN ?= bash tools/sim.sh
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

SCAN_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_LIBERTY := $(SCAN_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
SCAN_MODELS := $(SCAN_MACROS:%=$(SCAN_LIB)/sg13g2_sram/verilog/%.v) \
  $(SCAN_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(SCAN_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(SCAN_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v
SCAN_TRACE = $(PYTHON) tests/scan/scan_chains.py --liberty $(SCAN_LIBERTY) --chains $(SCAN_CHAINS)

.PHONY: scan-sim scan-sim-netlist scan-sim-faults scan-cut

scan-sim: scan-sim-netlist scan-sim-faults
	@echo "scan-sim: all runs passed"

scan-sim-netlist:
	@[ -f "$(SCAN_NETLIST)" ] || { echo "scan-sim: no stitched netlist at $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --report $(SCAN_BUILD)/chains.txt --options $(SCAN_BUILD)/chains.f \
	  --order $(SCAN_BUILD)/order.txt
	$(SIM_RUN) $(SCAN_BUILD)/shift ice_scan_tb SCAN $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_BENCH) -f $(SCAN_BUILD)/chains.f
	@grep '^chain' $(SCAN_BUILD)/shift/sim.log

# a cut link must stop the trace, and both faults must fail the shift with the good netlist's lengths
scan-sim-faults: scan-sim-netlist
	@mkdir -p $(SCAN_BUILD)/faults
	for fault in link enable; do \
	  $(PYTHON) tests/cases/scan_cut.py $(SCAN_NETLIST) $(SCAN_BUILD)/order.txt $(SCAN_BUILD)/faults/$$fault.v \
	    --fault $$fault --chain $(SCAN_FAULT_CHAIN) || exit 1; \
	  trace=0; $(SCAN_TRACE) --netlist $(SCAN_BUILD)/faults/$$fault.v --report $(SCAN_BUILD)/faults/$$fault.txt \
	    --options $(SCAN_BUILD)/faults/$$fault.f > $(SCAN_BUILD)/faults/$$fault.trace.log 2>&1 || trace=$$?; \
	  if [ $$fault = link ] && [ $$trace -ne 1 ]; then echo "scan-sim-faults: the trace did not refuse the cut link"; exit 1; fi; \
	  if [ $$fault = enable ] && [ $$trace -ne 0 ]; then echo "scan-sim-faults: the trace failed on $$fault (exit $$trace)"; exit 1; fi; \
	  [ $$fault = link ] && echo "scan-sim-faults: link: trace refused, $$(grep -m1 '^error' $(SCAN_BUILD)/faults/$$fault.txt)"; \
	  status=0; $(SIM_RUN) $(SCAN_BUILD)/faults/$$fault ice_scan_tb SCAN $(SCAN_BUILD)/faults/$$fault.v $(SCAN_MODELS) \
	    $(SCAN_BENCH) -f $(SCAN_BUILD)/chains.f > $(SCAN_BUILD)/faults/$$fault.result 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "SCAN FAIL: 1 of" $(SCAN_BUILD)/faults/$$fault/sim.log && \
	    grep -q "chain $(SCAN_FAULT_CHAIN): .* wrong and" $(SCAN_BUILD)/faults/$$fault/sim.log; then \
	    echo "scan-sim-faults: $$fault: $$(grep -m1 -o 'chain $(SCAN_FAULT_CHAIN): .*' $(SCAN_BUILD)/faults/$$fault/sim.log)"; \
	  else cat $(SCAN_BUILD)/faults/$$fault.result; echo "scan-sim-faults: the shift did not fail on the $$fault fault (exit $$status)"; exit 1; fi; \
	done

# a copy of SCAN_NETLIST with the fault SCAN_CUT (link or enable) for the sign-off's fault check, which
# puts it in place of the netlist in its own copy of the build. It is moved into place so that a netlist
# linked to another build keeps its content.
SCAN_CUT ?= link
SCAN_CUT_OUT ?= $(SCAN_BUILD)/cut/$(SCAN_CUT).v

scan-cut:
	@mkdir -p $(SCAN_BUILD)/cut $(dir $(SCAN_CUT_OUT))
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --report $(SCAN_BUILD)/cut/chains.txt --options $(SCAN_BUILD)/cut/chains.f \
	  --order $(SCAN_BUILD)/cut/order.txt > $(SCAN_BUILD)/cut/trace.log
	$(PYTHON) tests/cases/scan_cut.py $(SCAN_NETLIST) $(SCAN_BUILD)/cut/order.txt $(SCAN_CUT_OUT).new \
	  --fault $(SCAN_CUT) --chain $(SCAN_FAULT_CHAIN)
	mv -f $(SCAN_CUT_OUT).new $(SCAN_CUT_OUT)
