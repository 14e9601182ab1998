TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

# synthesis: the script reads its inputs from the SYNTH_* variables of flow.mk
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(SYNTH_EXE) --version

# place and route: the stock flow and our own scripts run on the same program
export OPENROAD_EXE = $(PNR_EXE)
PNR_RUN = $(PNR_EXE) -no_splash -threads $(NUM_CORES) -exit
PNR_VERSION = $(PNR_EXE) -version

# equivalence of a netlist with the RTL, with scan held off
EQUIV_RUN = $(TOOLS_DIR)/eqcheck/run.sh
EQUIV_VERSION = $(EQUIV_EXE) --version

# log lines that the flow's checks refuse
PNR_LOG_CHECK = $(PYTHON) $(TOOLS_DIR)/log_check.py

# a bench built as a binary of its own through the simulator's Verilator interface, for runs that draw
# their two-state start state from a seed of their own (tb/bench.mk, bench-powerup-seeds)
VERILATE_RUN = poppy verilate
