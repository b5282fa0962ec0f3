# Protocol models, checked with rumur (not part of CI)

MODEL_DIR     := $(ROOT)/model
MODEL_BUILD   := $(ROOT)/build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -O2 -mcx16

# Variants of the message model change only its size constants.
MESSAGES_LOOKUPS := -e 's/^  LOOKUP_IDS: 1;/  LOOKUP_IDS: 2;/' -e 's/^  MAX_MOVES: 1;/  MAX_MOVES: 0;/'
MESSAGES_REPEATS := -e 's/^  KEYS: 3;/  KEYS: 1;/' -e 's/^  COPIES: 1;/  COPIES: 2;/' \
                    -e 's/^  LOOKUP_IDS: 1;/  LOOKUP_IDS: 2;/' -e 's/^  LIST_SIZE: 1;/  LIST_SIZE: 2;/' \
                    -e 's/^  MAX_LIVE: 3;/  MAX_LIVE: 2;/'

# $(1) run name, $(2) model file, $(3) deadlock detection, $(4) sed edits
# A variant whose edits leave the file unchanged fails, and so does a run that
# reaches the time limit before the state space is exhausted.
define run_model
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(4) $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	@if [ -n "$(strip $(4))" ] && cmp -s $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m; then \
	  echo "model $(1): the variant edits matched nothing"; exit 1; fi
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(3) $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@cd $(MODEL_BUILD) && start=$$(date +%s) && \
	  { timeout $(MODEL_TIMEOUT) ./$(1) > $(1).log 2>&1; status=$$?; } ; \
	  echo "model $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -E "states, .* rules fired|error\(s\) found|No error found" $(1).log; \
	  if [ $$status -eq 124 ]; then echo "model $(1): time limit reached, not exhausted"; exit 1; fi; \
	  grep -q "No error found" $(1).log && [ $$status -eq 0 ] || \
	    { echo "model $(1): FAILED, trace in $(MODEL_BUILD)/$(1).log"; exit 1; }
endef

.PHONY: model model-messages model-messages-lookups model-messages-repeats model-pipeline

model: model-messages model-messages-lookups model-messages-repeats model-pipeline

model-messages:
	$(call run_model,messages,messages,stuck,)

model-messages-lookups:
	$(call run_model,messages_lookups,messages,stuck,$(MESSAGES_LOOKUPS))

model-messages-repeats:
	$(call run_model,messages_repeats,messages,stuck,$(MESSAGES_REPEATS))

model-pipeline:
	$(call run_model,pipeline,pipeline,off,)
