# Kamancheh-ICE: build, checks and sign-off
# build/ may be a link to a cache folder; every target starts from committed files

SIGNOFF_CONFIG := signoff/ice.toml
SIGNOFF_OUT := build/signoff
# flags for the whole runs of make signoff, such as --release for a release
SIGNOFF_FLAGS ?=

.PHONY: all ci function function-meco1 function-checks bench bench-meco1 mutants coverage signoff handoff
all: place

include flow/flow.mk
include flow/route.mk
include eco/eco.mk
include flow/grade.mk
include flow/lowpower.mk
include flow/tall.mk
include flow/deep.mk
include flow/views.mk
include model/model.mk
-include tests/xcheck/xcheck.mk
-include tests/scan/scan.mk
-include tb/bench.mk

# function checks: lock, design description and every bench run on the RTL
bench: ice-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants: ice-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

coverage: ice-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/coverage

# what CI runs on every landing: the function checks with mutants and, from RTL freeze on, coverage
function: ice-src
	signoff run $(SIGNOFF_CONFIG) $(FUNCTION_JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# the patched bench of the changed final revision, so that the patch is seen to apply on every landing
bench-meco1: meco-src
	signoff run signoff/ice_meco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench-meco1

function-meco1: meco-src
	signoff run signoff/ice_meco1.toml $(FUNCTION_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/function-meco1

# the function checks of the five benches side by side, four workers each, with the bound assertions
# and the powerup run from 32 start draws on the RTL of each configuration
FUNCTION_JOBS ?= -j 4
function-checks:
	$(MAKE) --no-print-directory -j 8 function function-meco1 function-grade32 function-lowpower function-deep \
	  bench-checks powerup-seeds

# the base's bench runs read the mended copy of the RTL
bench-checks bench-expiry-tight: ice-src

# the powerup run from the start draws of verilator seeds 1 to 32, on the RTL of each configuration
POWERUP_DESIGNS := design.json designs/ice_meco1.json designs/ice_grade32.json designs/ice_lowpower.json designs/ice_tall.json \
  designs/ice_deep.json
.PHONY: powerup-seeds
powerup-seeds: ice-src meco-src lowpower-src tall-src deep-src
	set -e; for design in $(POWERUP_DESIGNS); do \
	  $(MAKE) --no-print-directory bench-powerup-seeds POWERUP_DESIGN=$$design \
	    POWERUP_BUILD=build/powerup-seeds/$$(basename $$design .json); \
	done

# the function checks beside the checks of the layout flow, which run in their own order
# the mended copy comes first, because both halves read it
.PHONY: layout-checks
ci: ice-src
	$(MAKE) --no-print-directory -j 2 function-checks layout-checks
	@echo "ci: all checks passed"

layout-checks:
	$(MAKE) --no-print-directory -j 1 bench-expiry-tight bench-held-expiry-unmended power-goal-faults
	$(MAKE) --no-print-directory placements
	$(MAKE) --no-print-directory -j 1 early

# the design's placement and the two derivatives' side by side, each with its floorplan checks; a
# derivative's early sign-off run follows its own
.PHONY: placements tall-placement deep-placement
placements:
	$(MAKE) --no-print-directory -j 3 place-check tall-placement deep-placement

tall-placement: tall-place-check
	$(MAKE) --no-print-directory tall-early

deep-placement: deep-place-check
	$(MAKE) --no-print-directory deep-early

# the whole sign-off of the level, on a layout rebuilt from the committed files and with the views
# that sign-off holds equal to the committed ones, then the project's own checks on the final
# netlist; likewise the clock raise's round, the spare cells, the status change, the 122.88 MHz
# speed grade, the low-power stepping and its two derivatives. The round starts from the base revision's sign-off
# parasitics, so the base goes first, beside the grade. Two sign-off runs go side by side: each holds
# up to 12 GB, and four at once ran out of memory on 47 GB beside other work
FINAL_NETLIST := build/ice/final/ice_top.v
.PHONY: ice-signoff
ice-signoff: final equiv-final views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ice
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL_NETLIST)

signoff: final grade-close lowpower-close tall-close deep-close
	$(MAKE) --no-print-directory -j 2 ice-signoff grade-signoff
	$(MAKE) --no-print-directory -j 2 eco-signoff eco-signoff-spares eco-signoff-status lowpower-signoff tall-signoff deep-signoff

# hand-off views of the three revisions, the speed grade, the low-power stepping and its two derivatives
handoff: views views-final views-meco1 views-grade32 views-lowpower views-tall views-deep gating

# the kit's extra DRC rules, which the configured runs leave out, on the GDS of one revision
# (drc-extra-ice, drc-extra-ice_eco1); the configuration is copied with the extra rules switched on
DRC_EXTRA_OUT := $(SIGNOFF_OUT)/drc-extra
drc-extra-%:
	@mkdir -p $(DRC_EXTRA_OUT)/config
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$*.toml > $(DRC_EXTRA_OUT)/config/$*.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_OUT)/config/$*.toml
	signoff run $(DRC_EXTRA_OUT)/config/$*.toml -j 1 --only drc --out $(DRC_EXTRA_OUT)/$*
