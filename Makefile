# fieldwren-rct: top-level make file

SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := build

.PHONY: all help

all: help

help:
	@echo "make ci         what CI runs: function checks, flow through routing, early checks, equivalence"
	@echo "make tb-timer   partition testbench of rct_timer"
	@echo "make model      protocol model checks (outside CI)"
	@echo "make flow-ci    every level through the flow, as CI runs it"
	@echo "make signoff    every level from a clean checkout to GDS and sign-off"
	@echo "make layout     every level to GDS with the partitions' views"
	@echo "make handoff    the block's hand-off views in build/handoff"
	@echo "make equiv      final netlists against the RTL"
	@echo "make flat-timing  the assembled block timed flat at SS, TT and FF in both modes"
	@echo "make scan-sim   scan shift through every chain of every level"
	@echo "make reset-sim  four-state reset simulation of every level"
	@echo "make tile-tb-run  the bank tile's own testbench in Verilator"
	@echo "make check-targets  the project's own floorplan and clock targets on the latest layouts"
	@echo "make check-budgets  every placed partition instance against its port budgets, on the flat timing"
	@echo "make derive-budgets  the partitions' port budgets derived from the latest layouts, after flat-timing"
	@echo "make check-handoff  the hand-off abstract's pins against the specification's pin table"

-include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include tb/diag/diag.mk
-include tb/rct_timer/rct_timer.mk
-include tb/rct_tile/rct_tile.mk
-include model/model.mk
-include tb/scan/scan.mk
-include scripts/checks.mk

# Continuous integration: bench, coverage, mutant, design and lock checks at every level, the flow
# of every level through detailed routing with its floorplan and layout checks, placed setup slack
# against signoff/pending, the constraint checks of the early sign-off run, and the final netlists'
# proof against the RTL. Each step is judged alone; the last line counts them.
CI_LEVELS := rct_tile rct_timer rct_top

define ci_step
	@mkdir -p $(BUILD)/ci; \
	if $(2) > $(BUILD)/ci/$(1).log 2>&1; then \
	  echo "pass  $(1)"; echo pass >> $(BUILD)/ci/tally; \
	else \
	  echo "FAIL  $(1)  (last lines of $(BUILD)/ci/$(1).log below)"; tail -n 15 $(BUILD)/ci/$(1).log; \
	  echo fail >> $(BUILD)/ci/tally; \
	fi
endef

.PHONY: ci ci-steps ci-begin ci-function ci-flow ci-slack ci-early ci-equiv ci-end check-slack

# The function checks of the three levels run beside the flow, each on its own share of the cores
# (CI_FUNCTION_JOBS each and CI_TOP_FUNCTION_JOBS for the top, whose mutant check is the longest
# step, and FLOW_THREADS for the flow), and the checks on the routed databases
# run side by side once the flow is done. Every step keeps its thread count, so its result does not
# depend on what runs beside it.
CI_FUNCTION_JOBS ?= 2
CI_TOP_FUNCTION_JOBS ?= 5

ci:
	@$(MAKE) --no-print-directory -j 5 --output-sync=target ci-steps

ci-steps: ci-begin ci-function ci-flow ci-slack ci-early ci-equiv ci-end

ci-begin:
	@mkdir -p $(BUILD)/ci; rm -f $(BUILD)/ci/tally

ci-function: ci-begin $(addprefix ci-function-,$(CI_LEVELS))
	$(call ci_step,lock,signoff lock)

ci-function-%: ci-begin
	$(call ci_step,function-$*,signoff run signoff/$*.toml -j $(if $(filter rct_top,$*),$(CI_TOP_FUNCTION_JOBS),$(CI_FUNCTION_JOBS)) --only lock$(,)design$(,)bench$(,)coverage$(,)mutants --out $(BUILD)/ci/signoff/$*)

ci-flow: ci-begin
	$(call ci_step,flow,$(MAKE) --no-print-directory -j 1 flow-ci)

ci-slack: ci-flow
	$(call ci_step,slack,$(MAKE) --no-print-directory check-slack)

ci-equiv: ci-flow
	$(call ci_step,equiv,$(MAKE) --no-print-directory -j 1 equiv)

ci-early: $(addprefix ci-early-,$(CI_LEVELS))

ci-early-%: ci-flow
	$(call ci_step,early-$*,$(MAKE) --no-print-directory -j 1 $*-early)

ci-end: ci-function ci-flow ci-slack ci-early ci-equiv
	@echo "$$(grep -c pass $(BUILD)/ci/tally) passed, $$(grep -c fail $(BUILD)/ci/tally) failed"
	@! grep -q fail $(BUILD)/ci/tally

, := ,

# Setup slack of every placed level, at the slow corner; a level may stay negative only while
# signoff/pending lists LEVEL:place_slack with its figure
check-slack:
	@status=0; for level in $(CI_LEVELS); do \
	  slack=$$(awk '/worst slack/ {print $$NF}' $(BUILD)/$$level/reports/3_place/worst_slack.txt); \
	  if [ -z "$$slack" ]; then echo "FAIL $$level: no slack figure"; status=1; continue; fi; \
	  if awk "BEGIN {exit !($$slack < 0)}"; then \
	    if grep -q "^$$level:place_slack " signoff/pending; then echo "listed $$level: worst slack $$slack ps"; \
	    else echo "FAIL $$level: worst slack $$slack ps, not listed"; status=1; fi; \
	  else echo "pass $$level: worst slack $$slack ps"; fi; \
	done; exit $$status

# Every level from a clean checkout to GDS with the partitions' views, the whole sign-off of each
# level one at a time with the partitions first, then the project's own checks. Outside CI. A
# release run is make signoff SIGNOFF_FLAGS=--release, after a recorded one, since sign-off wants
# the record written in a run of its own.
SIGNOFF_FLAGS ?= --record
.PHONY: signoff
signoff: layout
	@status=0; \
	for level in rct_tile rct_timer rct_top; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory -k flat-timing check-budgets check-targets scan-sim reset-sim || status=1; \
	exit $$status
