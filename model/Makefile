BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300

MODELS := rfc_messages rfc_bank_pipe

# the message model proves progress with a liveness property, the pipeline
# model with a settled environment in which an edge that changes nothing is
# a deadlock
RUMUR_rfc_messages := --deadlock-detection stuck
RUMUR_rfc_bank_pipe := --deadlock-detection stuttering

# earlier rules, each expected to give a counterexample
ORIGINAL := rfc_messages.HOLD_FLUSH rfc_bank_pipe.LEVEL_REPLAY rfc_bank_pipe.WALK_AFTER_DECISIONS

.PHONY: model original clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%)
	@failed=""; \
	for name in $(MODELS); do \
	  log=$(BUILD)/$$name.log; \
	  echo "checking $$name"; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: timed out after $(TIME_LIMIT) s"; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    sed -n '/error trace for/,/End of the error trace/p' $$log | head -n 60; \
	    echo "$$name: failed, see $$log"; failed="$$failed $$name"; \
	  else \
	    grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in" $$log | sed "s/^[[:space:]]*/$$name: /"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model check failed:$$failed"; exit 1; fi

original: $(ORIGINAL:%=$(BUILD)/%)
	@failed=""; \
	for name in $(ORIGINAL); do \
	  log=$(BUILD)/$$name.log; \
	  echo "checking $$name with the original rule"; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error trace for" $$log; then \
	    sed -n '/error trace for/,/End of the error trace/p' $$log | grep -v ":Undefined$$"; \
	    echo "$$name: counterexample found, as expected"; \
	  else \
	    echo "$$name: no counterexample (status $$status), see $$log"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "original rules not refuted:$$failed"; exit 1; fi

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --colour off --threads $(THREADS) $(RUMUR_$*) --output $@ $<

# earlier-rule variants: one switch set to false, shortest trace on one thread
.SECONDEXPANSION:
$(BUILD)/%.m: $$(firstword $$(subst ., ,$$*)).m | $(BUILD)
	sed 's/^\(  $(lastword $(subst ., ,$*)):\) true;/\1 false;/' $(firstword $(subst ., ,$*)).m > $@
	grep -q "^  $(lastword $(subst ., ,$*)): false;" $@

$(BUILD)/rfc_messages.%.c: $(BUILD)/rfc_messages.%.m
	$(RUMUR) --colour off --threads 1 $(RUMUR_rfc_messages) --output $@ $<

$(BUILD)/rfc_bank_pipe.%.c: $(BUILD)/rfc_bank_pipe.%.m
	$(RUMUR) --colour off --threads 1 $(RUMUR_rfc_bank_pipe) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
