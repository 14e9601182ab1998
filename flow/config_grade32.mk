# the 122.88 MHz speed grade: the base settings, with the released pins and the grade's clock
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CLK_PERIOD = 8.138

# pins exactly where the released abstract has them, so that the grade drops into the same place
export FOOTPRINT_TCL = $(ICE_FLOW_DIR)/released_pins.tcl
export ICE_PIN_LEF ?= $(abspath $(ICE_FLOW_DIR)/../views/meco1/ice_top.lef)
