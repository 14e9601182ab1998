# the tall derivative at 103.68 MHz: the base settings in a turned outline, with its own floorplan
CORE_WIDTH ?= 1885
CORE_HEIGHT ?= 3017
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CLK_PERIOD = 9.645

# outline 1.6 times as tall as wide; banks in two groups of four facing their channels
export ICE_OUTLINE = tall
export FOOTPRINT_TCL = $(ICE_FLOW_DIR)/floorplan_tall.tcl
ICE_TALL_CHANNEL ?= 300
ICE_TALL_MIDDLE ?= 390
ICE_TALL_NORTH ?= 300
export ICE_TALL_CHANNEL ICE_TALL_MIDDLE ICE_TALL_NORTH
export ICE_TALL_SOUTH_LEAST = 100
export ICE_TALL_SIDE_GAP = 0
ICE_TALL_SPINE_DENSITY ?= 40
export ICE_TALL_SPINE_DENSITY
