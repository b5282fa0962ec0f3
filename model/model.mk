# Protocol models, checked with rumur (not part of CI)

MODEL_DIR     := $(ROOT)/model
MODEL_BUILD   := $(ROOT)/build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 600
MODEL_CFLAGS  := -O2 -mcx16

# Variants of the message model change only its size constants.
# All message runs but the repeats and pairs ones drop the liveness property,
# whose pass after the search takes far longer than the limit at their size.
# Inputs can stop in every run, so a deadlock still shows as a stuck state.
NO_LIVENESS      := -e '/^liveness /,/^  Quiet();/d'
MESSAGES_MAIN    := $(NO_LIVENESS)
# The lookups run exceeds the time limit with the full channels, so it keeps one
# update and at most two messages in all waiting for a tile.
MESSAGES_LOOKUPS := -e 's/^  LOOKUP_IDS: 1;/  LOOKUP_IDS: 2;/' -e 's/^  MAX_MOVES: 1;/  MAX_MOVES: 0;/' \
                    -e 's/^  UPDATE_DEPTH: 2;/  UPDATE_DEPTH: 1;/' -e 's/^  TILE_ROOM: 4;/  TILE_ROOM: 2;/' \
                    $(NO_LIVENESS)
MESSAGES_REPEATS := -e 's/^  KEYS: 3;/  KEYS: 1;/' -e 's/^  COPIES: 1;/  COPIES: 2;/' \
                    -e 's/^  LOOKUP_IDS: 1;/  LOOKUP_IDS: 2;/' -e 's/^  LIST_SIZE: 1;/  LIST_SIZE: 2;/' \
                    -e 's/^  MAX_LIVE: 3;/  MAX_LIVE: 2;/'
MESSAGES_SHELL   := -e 's/^  SHELL_LOOKUPS: 0;/  SHELL_LOOKUPS: 1;/' -e 's/^  MAX_MOVES: 1;/  MAX_MOVES: 0;/' \
                    $(NO_LIVENESS)
# The lookup moves run pairs two lookup IDs with the mover. To stay within the
# limit it keeps one update and one probe waiting for a tile.
MESSAGES_LOOKUP_MOVES := -e 's/^  LOOKUP_IDS: 1;/  LOOKUP_IDS: 2;/' -e 's/^  PROBE_DEPTH: 2;/  PROBE_DEPTH: 1;/' \
                    -e 's/^  UPDATE_DEPTH: 2;/  UPDATE_DEPTH: 1;/' -e 's/^  TILE_ROOM: 4;/  TILE_ROOM: 2;/' \
                    $(NO_LIVENESS)
MESSAGES_PAIRS   := -e 's/^  KEYS: 3;/  KEYS: 2;/' -e 's/^  LIST_SIZE: 1;/  LIST_SIZE: 2;/' \
                    -e 's/^  MAX_MOVES: 1;/  MAX_MOVES: 0;/' -e 's/^  MAX_LIVE: 3;/  MAX_LIVE: 2;/'

# One-off edits applied to every run on top of its own, to show that a check
# fails when a rule is broken. Use a separate MODEL_BUILD for such runs.
MODEL_EDITS :=

# $(1) run name, $(2) model file, $(3) deadlock detection, $(4) sed edits
# A variant whose edits leave the file unchanged fails, and so does a run that
# reaches the time limit before the state space is exhausted or explores no
# state (a model that sed emptied has no start state, and rumur passes it).
define run_model
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(4) $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	$(if $(strip $(4)),@if cmp -s $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m; then \
	  echo "model $(1): the variant edits matched nothing"; exit 1; fi)
	$(if $(strip $(MODEL_EDITS)),@sed -e '' $(MODEL_EDITS) $(MODEL_BUILD)/$(1).m > $(MODEL_BUILD)/$(1).edited.m || \
	  { echo "model $(1): MODEL_EDITS did not apply"; exit 1; }; \
	  if cmp -s $(MODEL_BUILD)/$(1).m $(MODEL_BUILD)/$(1).edited.m; then \
	    echo "model $(1): MODEL_EDITS matched nothing"; exit 1; fi; \
	  mv $(MODEL_BUILD)/$(1).edited.m $(MODEL_BUILD)/$(1).m)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(3) $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@cd $(MODEL_BUILD) && start=$$(date +%s) && \
	  { timeout $(MODEL_TIMEOUT) ./$(1) > $(1).log 2>&1; status=$$?; } ; \
	  echo "model $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -a -E "states, .* rules fired|error\(s\) found|No error found" $(1).log; \
	  if [ $$status -eq 124 ]; then echo "model $(1): time limit reached, not exhausted"; exit 1; fi; \
	  states=$$(grep -a -E -o "^[[:space:]]*[0-9]+ states, " $(1).log | tail -n 1 | grep -E -o "[0-9]+"); \
	  if [ -z "$$states" ] || [ "$$states" -eq 0 ]; then \
	    echo "model $(1): no state explored"; exit 1; fi; \
	  grep -q "No error found" $(1).log && [ $$status -eq 0 ] || \
	    { echo "model $(1): FAILED, trace in $(MODEL_BUILD)/$(1).log"; exit 1; }
endef

.PHONY: model model-messages model-messages-lookups model-messages-repeats model-messages-shell \
        model-messages-lookup-moves model-messages-pairs model-pipeline

model: model-messages model-messages-lookups model-messages-repeats model-messages-shell \
       model-messages-lookup-moves model-messages-pairs model-pipeline

model-messages:
	$(call run_model,messages,messages,stuck,$(MESSAGES_MAIN))

model-messages-lookups:
	$(call run_model,messages_lookups,messages,stuck,$(MESSAGES_LOOKUPS))

model-messages-repeats:
	$(call run_model,messages_repeats,messages,stuck,$(MESSAGES_REPEATS))

model-messages-shell:
	$(call run_model,messages_shell,messages,stuck,$(MESSAGES_SHELL))

model-messages-lookup-moves:
	$(call run_model,messages_lookup_moves,messages,stuck,$(MESSAGES_LOOKUP_MOVES))

model-messages-pairs:
	$(call run_model,messages_pairs,messages,stuck,$(MESSAGES_PAIRS))

model-pipeline:
	$(call run_model,pipeline,pipeline,off,)
