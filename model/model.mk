MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# each switch turns one rule of the design off; the model must then fail
MODEL_SWITCHES_bank_messages := START_AFTER_WRITES READY_NEEDS_EMPTY_WRITE READ_COMPARES_WRITE
MODEL_SWITCHES_rmw_pipeline := READ_COMPARES_WRITE POP_NEEDS_EMPTY_WRITE START_AFTER_WRITES STARVATION_RULE

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
model: $(MODEL_BUILD)/bank_messages.pass $(MODEL_BUILD)/rmw_pipeline.pass

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --counterexample-trace diff --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin model/%.m
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -q "No error found" $(MODEL_BUILD)/$*.log && [ $$status -eq 0 ] || \
	  { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $* failed (exit $$status)"; exit 1; }
	grep "states," $(MODEL_BUILD)/$*.log
	@for switch in $(MODEL_SWITCHES_$*); do \
	  sed "s/^  $$switch: true;/  $$switch: false;/" model/$*.m > $(MODEL_BUILD)/$*_$$switch.m; \
	  if cmp -s model/$*.m $(MODEL_BUILD)/$*_$$switch.m; then echo "switch $$switch not found in $*"; exit 1; fi; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --counterexample-trace diff --output $(MODEL_BUILD)/$*_$$switch.c $(MODEL_BUILD)/$*_$$switch.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $(MODEL_BUILD)/$*_$$switch.bin $(MODEL_BUILD)/$*_$$switch.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$*_$$switch.bin > $(MODEL_BUILD)/$*_$$switch.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $(MODEL_BUILD)/$*_$$switch.log; then \
	    echo "$* with $$switch off: $$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$*_$$switch.log | grep -v '^[[:space:]]*$$' | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$* with $$switch off did not fail (exit $$status)"; exit 1; \
	  fi; \
	done
	touch $@
