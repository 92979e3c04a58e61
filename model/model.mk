# Murphi models of the tracker protocol and the slice pipeline.
# Include from the top Makefile, or run alone: make -f model/model.mk model

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_SOURCES := $(MODEL_DIR)/kve_tracker.m $(MODEL_DIR)/kve_slice_pipe.m

# PLANTED BUGS
# Each run must fail, and with the message named here.

MODEL_NEGATIVE := pipe-no-key-forward pipe-two-fills pipe-short-history \
                  pipe-no-forward tracker-no-intake-drain tracker-stale-mapping \
                  tracker-store-no-update tracker-retiring-match

pipe-no-key-forward.base := kve_slice_pipe
pipe-no-key-forward.edits := FORWARD_KEYS=false SAME_KEY_OVERLAP=false
pipe-no-key-forward.expect := lookup hit on a key the set no longer holds

pipe-two-fills.base := kve_slice_pipe
pipe-two-fills.edits := FORWARD_KEYS=false LOOKUPS=false
pipe-two-fills.expect := fill disagrees on whether the key is cached

pipe-short-history.base := kve_slice_pipe
pipe-short-history.edits := HISTORY=1
pipe-short-history.expect := lookup missed a key the set holds

pipe-no-forward.base := kve_slice_pipe
pipe-no-forward.edits := FORWARD_META=false
pipe-no-forward.expect := lookup missed a key the set holds

tracker-no-intake-drain.base := kve_tracker
tracker-no-intake-drain.edits := DRAIN_INTAKE=false
tracker-no-intake-drain.expect := entry allocated while BIST holds the SRAMs

tracker-stale-mapping.base := kve_tracker
tracker-stale-mapping.edits := RESET_CLEARS_MAPPING=false
tracker-stale-mapping.expect := second mapping request outstanding on one tag

tracker-store-no-update.base := kve_tracker
tracker-store-no-update.edits := STORES_ALWAYS_FILL=false
tracker-store-no-update.expect := cache holds a location older than the mapping engine's

tracker-retiring-match.base := kve_tracker
tracker-retiring-match.edits := RETIRING_EXCLUDED=false
tracker-retiring-match.expect := dependency on an entry that is not older

# TARGETS

.PHONY: model model-check model-negative

model: model-check model-negative

model-check: $(MODEL_BUILD)/kve_tracker.pass $(MODEL_BUILD)/kve_slice_pipe.pass

model-negative: $(addprefix $(MODEL_BUILD)/,$(addsuffix .fails,$(MODEL_NEGATIVE)))

$(MODEL_BUILD):
	mkdir -p $@

# FULL RUNS
# A time-out, a crash or any error fails the target.

$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/%.m $(MODEL_DIR)/model.mk | $(MODEL_BUILD)
	rm -f $@
	rumur --threads $(MODEL_THREADS) --colour off --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log
	touch $@

# NEGATIVE RUNS
# The verifier exits with 1 when it reports an error. A time-out (124), a
# crash or an edit that does not apply fails the target. One thread keeps the
# first error found, and so the trace, the same from run to run.

$(MODEL_BUILD)/%.fails: $(MODEL_SOURCES) $(MODEL_DIR)/model.mk | $(MODEL_BUILD)
	rm -f $@
	cp $(MODEL_DIR)/$($*.base).m $(MODEL_BUILD)/$*.m
	for edit in $($*.edits); do \
	  name=$${edit%=*}; value=$${edit#*=}; \
	  sed -i "s/^  $$name: [a-z0-9]*;/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$*.m || exit 1; \
	done
	rumur --threads 1 --colour off --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -qF "$($*.expect)" $(MODEL_BUILD)/$*.log
	@echo "$*: expected failure found: $($*.expect)"
	touch $@
