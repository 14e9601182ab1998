# the low-power stepping at 103.68 MHz: the base settings, with the released pins and the final clock
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CLK_PERIOD = 9.645

# pins exactly where the released abstract has them, so that the stepping drops into the same place
export FOOTPRINT_TCL = $(ICE_FLOW_DIR)/released_pins.tcl
export ICE_PIN_LEF ?= $(abspath $(ICE_FLOW_DIR)/../views/meco1/ice_top.lef)
