# Murphi models of the queue manager, checked with rumur

BUILD ?= ../build/qm/model
RUMUR ?= rumur
THREADS ?= 4
LIMIT ?= 300
CC = gcc
CFLAGS = -O2 -mcx16

MODELS = qm_protocol qm_pipeline

# MUTANTS
# Each one switches off a rule that the models showed to be needed, and must fail.
MUTANTS = qm_protocol.LAST_INVALIDATE qm_protocol.SCRUB_DROP qm_protocol.CURSOR_FIXUP \
          qm_pipeline.FORWARD_VOQ_T1 qm_pipeline.FORWARD_VOQ_T5 qm_pipeline.FORWARD_ENTRY_T4 \
          qm_pipeline.FORWARD_ENTRY_T5 qm_pipeline.FORWARD_SECOND qm_pipeline.CANCEL_DEQUEUE \
          qm_pipeline.CURSOR_FIXUP qm_pipeline.RELOAD_BUBBLE

.PHONY: all mutants clean $(MODELS) $(MUTANTS)

all: $(MODELS)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only if the verifier exits cleanly within the limit and says so.
$(MODELS): %: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$@.log; status=$$?; \
	echo "$@: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -A 3 "^State Space Explored" $(BUILD)/$@.log | grep states; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$@.log

mutants: $(MUTANTS)

$(MUTANTS):
	@model=$(basename $@); rule=$(subst .,,$(suffix $@)); \
	mkdir -p $(BUILD); \
	sed "s/^  $$rule: true;/  $$rule: false;/" $$model.m > $(BUILD)/$@.m; \
	! cmp -s $$model.m $(BUILD)/$@.m || { echo "$@: no such rule"; exit 1; }; \
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --quiet --output $(BUILD)/$@.c $(BUILD)/$@.m && \
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread && \
	{ timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log; status=$$?; \
	  grep -A 2 "error trace for the error" $(BUILD)/$@.log | tail -n 1; \
	  test $$status -eq 1 && grep -q "error trace" $(BUILD)/$@.log; }

clean:
	rm -rf $(BUILD)
