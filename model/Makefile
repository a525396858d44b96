ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODELS    := $(ROOT)/model/murphi
OUT       := $(ROOT)/build/model
RUMUR     ?= rumur
CC        := cc
CFLAGS    := -O2 -mcx16 -pthread
THREADS   := 4
LIMIT     := 300

# Idle fields are undefined in the models, so only live contents are hashed.
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering \
               --symmetry-reduction heuristic --counterexample-trace full --quiet

.PHONY: all messages pipeline pipeline-old-rule check-tool

all: messages pipeline pipeline-old-rule

check-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found (apt-get install rumur)" >&2; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || \
	  { echo "model: $(CC) not found" >&2; exit 1; }
	@mkdir -p $(OUT)

# CHECKER BUILD

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(OUT)/rbd_messages.c: $(MODELS)/rbd_messages.m | check-tool
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/rbd_pipeline.c: $(MODELS)/rbd_pipeline.m | check-tool
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# The old swap rule is selected by a copy with the switch set.
$(OUT)/rbd_pipeline_old_rule.m: $(MODELS)/rbd_pipeline.m | check-tool
	sed 's/^  WAIT_FOR_EMPTY_PIPELINE: false;/  WAIT_FOR_EMPTY_PIPELINE: true;/' $< > $@
	grep -q '^  WAIT_FOR_EMPTY_PIPELINE: true;' $@

$(OUT)/rbd_pipeline_old_rule.c: $(OUT)/rbd_pipeline_old_rule.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# RUNS

# A run passes only when the checker exits 0 within the limit and prints
# its clean summary.
messages pipeline: %: $(OUT)/rbd_%
	@echo "model: checking $*"
	@timeout $(LIMIT) $< > $(OUT)/$*.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 124 ]; then echo "model: $* did not finish in $(LIMIT) s" >&2; exit 1; fi; \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(OUT)/$*.log; then \
	    grep -A2 'error trace for' $(OUT)/$*.log >&2; \
	    echo "model: $* failed (exit $$rc), see $(OUT)/$*.log" >&2; exit 1; fi
	@grep 'states,' $(OUT)/$*.log

# The old rule must fail with the swap-completion property (review case S1).
pipeline-old-rule: $(OUT)/rbd_pipeline_old_rule
	@echo "model: checking pipeline with the old swap rule, expecting the review case S1 deadlock"
	@timeout $(LIMIT) $< > $(OUT)/pipeline_old_rule.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 124 ]; then echo "model: old-rule run did not finish in $(LIMIT) s" >&2; exit 1; fi; \
	  if ! grep -q 'invariant "old swap rule never waits on a full spill buffer" failed' $(OUT)/pipeline_old_rule.log; then \
	    echo "model: old swap rule did not show the review case S1 deadlock (exit $$rc)" >&2; exit 1; fi
	@grep 'states,' $(OUT)/pipeline_old_rule.log || true
	@echo "model: old swap rule fails as expected"
