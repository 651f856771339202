# Protocol models, checked with rumur

MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

MODELS := store_protocol commit_pipeline
MODEL_CASES := store_protocol_no_restart_repeat store_protocol_no_timeout store_protocol_tag_reused \
  store_protocol_no_lag_bound commit_pipeline_no_order_rule

# A finished sender leaves no rule enabled, so only a state with none is a deadlock there
MODEL_FLAGS_store_protocol := --deadlock-detection stuck
MODEL_FLAGS_commit_pipeline := --deadlock-detection stuttering
MODEL_FLAGS_store_protocol_no_restart_repeat := $(MODEL_FLAGS_store_protocol)
MODEL_FLAGS_store_protocol_no_timeout := $(MODEL_FLAGS_store_protocol)
MODEL_FLAGS_store_protocol_tag_reused := $(MODEL_FLAGS_store_protocol)
MODEL_FLAGS_store_protocol_no_lag_bound := $(MODEL_FLAGS_store_protocol)
MODEL_FLAGS_commit_pipeline_no_order_rule := $(MODEL_FLAGS_commit_pipeline)

# violation each broken variant must report
MODEL_CASE_EXPECT_store_protocol_no_restart_repeat := current store dropped before restart
MODEL_CASE_EXPECT_store_protocol_no_timeout := every link can reach running
MODEL_CASE_EXPECT_store_protocol_tag_reused := late response taken for the current read
MODEL_CASE_EXPECT_store_protocol_no_lag_bound := head never passes the sender
MODEL_CASE_EXPECT_commit_pipeline_no_order_rule := home port out of sequence order

.PHONY: model model-tools
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.verifier) \
  $(MODEL_CASES:%=$(MODEL_BUILD)/%.m) $(MODEL_CASES:%=$(MODEL_BUILD)/%.c) $(MODEL_CASES:%=$(MODEL_BUILD)/%.verifier)

model: $(MODELS:%=$(MODEL_BUILD)/%.pass) $(MODEL_CASES:%=$(MODEL_BUILD)/%.fail)
	@echo "model: $(words $(MODELS)) models passed, $(words $(MODEL_CASES)) broken variants rejected"

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: rumur not found, install it with apt-get install rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: no C compiler ($(MODEL_CC))" >&2; exit 1; }

# models

$(MODEL_BUILD)/%.c: model/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $(CURDIR)/$<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model $*: not finished in $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    sed -n '/error trace/,/End of the error trace/p' $(MODEL_BUILD)/$*.log | head -60 >&2; \
	    grep -A4 "^Status:" $(MODEL_BUILD)/$*.log >&2; echo "model $*: FAILED, see $(MODEL_BUILD)/$*.log" >&2; exit 1; fi
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model $*: /'
	@touch $@

# broken variants

$(MODEL_BUILD)/store_protocol_no_restart_repeat.m: model/store_protocol.m
$(MODEL_BUILD)/store_protocol_no_timeout.m: model/store_protocol.m
$(MODEL_BUILD)/store_protocol_tag_reused.m: model/store_protocol.m
$(MODEL_BUILD)/store_protocol_no_lag_bound.m: model/store_protocol.m
$(MODEL_BUILD)/commit_pipeline_no_order_rule.m: model/commit_pipeline.m

$(MODEL_CASES:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: tests/cases/%.patch
	@mkdir -p $(MODEL_BUILD)
	patch --silent --reject-file=- --output=- $(filter %.m,$^) $(filter %.patch,$^) > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $(CURDIR)/$<

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -qF "$(MODEL_CASE_EXPECT_$*)" $(MODEL_BUILD)/$*.log; then \
	    echo "model case $*: expected the violation '$(MODEL_CASE_EXPECT_$*)'" >&2; exit 1; fi
	@echo "model case $*: rejected with '$(MODEL_CASE_EXPECT_$*)'"
	@touch $@
