# ============================================================================
# model.mk : protocol model checks (make model)
# ============================================================================

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_THREADS ?= 8
MODEL_TIMEOUT := 300
MODEL_BUILD   := build/model

# The four-slot and two-message runs are cut at these depths to stay inside
# five minutes.
MODEL_WIDE_BOUND    := 22
MODEL_REORDER_BOUND := 40

.PHONY: model model-tool model-messages model-messages-wide model-messages-reorder model-pipeline

model: model-messages model-messages-wide model-messages-reorder model-pipeline
	@echo "model: every protocol model passed"

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# Generate, compile and run one model: name, rumur options.
define model_check
	$(RUMUR) -q --threads $(MODEL_THREADS) $(2) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$(1).log; echo "model: $(1) failed or ran past $(MODEL_TIMEOUT) s, see $(MODEL_BUILD)/$(1).log" >&2; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$(1).log || { echo "model: $(1) gave no result" >&2; exit 1; }
	@echo "model: $(1) passed:$$(grep 'states, ' $(MODEL_BUILD)/$(1).log)"
endef

model-messages: model-tool
	cp model/messages.m $(MODEL_BUILD)/messages.m
	$(call model_check,messages,)

# Same model at four window slots, so that a NACK reaches past the window.
model-messages-wide: model-tool
	sed 's/^  SLOTS        : 2;$$/  SLOTS        : 4;/' model/messages.m > $(MODEL_BUILD)/messages_wide.m
	@grep -q '^  SLOTS        : 4;$$' $(MODEL_BUILD)/messages_wide.m || { echo "model: slot count not found in model/messages.m" >&2; exit 1; }
	$(call model_check,messages_wide,--bound $(MODEL_WIDE_BOUND))

# Same model with two acknowledgments in the network, so that they reorder.
model-messages-reorder: model-tool
	sed 's/^  NETWORK_SIZE : 1;$$/  NETWORK_SIZE : 2;/' model/messages.m > $(MODEL_BUILD)/messages_reorder.m
	@grep -q '^  NETWORK_SIZE : 2;$$' $(MODEL_BUILD)/messages_reorder.m || { echo "model: network size not found in model/messages.m" >&2; exit 1; }
	$(call model_check,messages_reorder,--bound $(MODEL_REORDER_BOUND))

model-pipeline: model-tool
	cp model/pipeline.m $(MODEL_BUILD)/pipeline.m
	$(call model_check,pipeline,)
