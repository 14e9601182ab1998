# deep-residual derivative of the low-power stepping at 103.68 MHz (9.645 ns, 27 clocks a chip): the
# stepping's function with a residual of 16,384 words in eight 2048x64 banks, in an outline of its own
DEEP_DIR := $(ICE_ROOT)/build/deep
DEEP_SRC_DIR := $(DEEP_DIR)/src
DEEP_BUILD := $(DEEP_DIR)/flow
DEEP_DESIGN := $(ICE_ROOT)/designs/ice_deep.json
DEEP_PERIOD := 9.645
DEEP_SIGNOFF_OUT ?= $(ICE_ROOT)/build/signoff/ice_deep

# the stepping's patches, then the residual's depth, on a copy of the frozen sources
DEEP_PATCHES := $(LOWPOWER_PATCHES) $(ICE_ROOT)/eco/deep.patch
$(eval $(call stamp,deep_src,$(LOWPOWER_COPIED) $(DEEP_PATCHES),$(notdir $(DEEP_PATCHES))))

.PHONY: deep-src bench-deep function-deep
deep-src: $(DEEP_SRC_DIR)/patched
$(DEEP_SRC_DIR)/patched: $(ICE_STAMPS)/deep_src.sha
	rm -rf $(DEEP_SRC_DIR)
	mkdir -p $(DEEP_SRC_DIR)/tests/xcheck
	cp -r $(ICE_ROOT)/rtl $(ICE_ROOT)/tb $(DEEP_SRC_DIR)/
	cp $(ICE_ROOT)/tests/xcheck/ice_xcheck_tb.sv $(DEEP_SRC_DIR)/tests/xcheck/
	for patch in $(DEEP_PATCHES); do \
	  (cd $(DEEP_SRC_DIR) && patch -p1 --no-backup-if-mismatch --forward < $$patch) || exit 1; \
	done
	touch $@

bench-deep: deep-src
	signoff run signoff/ice_deep.toml $(FUNCTION_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench-deep

function-deep: deep-src
	signoff run signoff/ice_deep.toml $(FUNCTION_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/function-deep
