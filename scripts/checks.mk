# The project's own target checks on the latest layout of every level, run by OpenROAD

CHECKS_BUILD  := build/dft/checks
CHECKS_LEVELS := rct_tile rct_timer rct_top
CHECKS_THREADS ?= 2
CHECKS_PENDING ?= signoff/pending

# Latest file of a level among the stages given, passing over any that is older than the
# placement, since it was left by an earlier build.
latest_stage = $(shell for stage in $(2); do \
  file=build/$(1)/$$stage.def; if [ -f $$file ] && [ ! $$file -ot build/$(1)/3_place.def ]; then echo $$file; break; fi; done)

# One check of one level: level, script, log, environment. A run that ends without its own
# summary line has crashed or stopped early and counts as failed. A missed target counts as
# listed while signoff/pending names it as LEVEL.CHECK with its figure.
define run_check
	echo "$(1) $(2): $(4)"; \
	env $(4) openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/$(2).tcl > $(CHECKS_BUILD)/$(3).log 2>&1; \
	status=$$?; \
	grep -E "^(pass|FAIL) |^Error" $(CHECKS_BUILD)/$(3).log; \
	if ! grep -qE "^$(2) $(1): [0-9]+ passed" $(CHECKS_BUILD)/$(3).log; then \
	  echo "FAIL  $(1) $(2): stopped with exit $$status (see $(CHECKS_BUILD)/$(3).log)"; failed=$$((failed + 1)); \
	else \
	  for name in $$(grep -oE "^FAIL  [a-z_]+" $(CHECKS_BUILD)/$(3).log | cut -c7-); do \
	    if grep -q "^$(1)\.$$name " $(CHECKS_PENDING); then echo "listed $(1).$$name in $(CHECKS_PENDING)"; listed=$$((listed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	  done; \
	fi
endef

.PHONY: check-targets
check-targets:
	@mkdir -p $(CHECKS_BUILD)
	@rm -rf $(CHECKS_BUILD)/clock
	@failed=0; listed=0; start=$$(date +%s); \
	$(foreach level,$(CHECKS_LEVELS), \
	  layout=$(call latest_stage,$(level),6_final 3_place); \
	  if [ -z "$$layout" ]; then echo "FAIL  $(level): no placed layout"; failed=$$((failed + 1)); \
	  else $(call run_check,$(level),check_floorplan,$(level)-floorplan,CHECK_LEVEL=$(level) CHECK_DEF=$$layout \
	    CHECK_NETLIST=build/$(level)/synth/$(level).v); fi; \
	  tree=$(call latest_stage,$(level),6_final 4_cts); \
	  if [ -z "$$tree" ]; then echo "FAIL  $(level) check_clock_tree: no layout with a clock tree"; failed=$$((failed + 1)); \
	  else $(call run_check,$(level),check_clock_tree,$(level)-clock,CHECK_LEVEL=$(level) CHECK_DEF=$$tree \
	    CHECK_SPEF=$${tree%.def}.spef CHECK_FIGURES=$(CHECKS_BUILD)/clock); fi; \
	) \
	echo "runtime $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ]; then echo "check-targets PASS, $$listed listed"; \
	else echo "check-targets FAIL: $$failed failed, $$listed listed"; exit 1; fi

# Flat timing of the assembled block: every level's final netlist and parasitics, each partition
# instance annotated by its own level's extraction, one corner and mode a session. Setup is judged
# at SS and hold at every corner, and a run passes only where both are met. A session that stops
# leaves no summary, and its run fails.
FLAT_BUILD   := build/flat
FLAT_THREADS ?= 4
FLAT_TOP     := rct_top
FLAT_LEVELS  := rct_tile rct_timer rct_top
FLAT_RUNS    := func_SS func_TT func_FF shift_SS shift_TT shift_FF
FLAT_INPUTS  := $(foreach level,$(FLAT_LEVELS),build/$(level)/6_final.v build/$(level)/6_final.spef)
FLAT_SUMMARIES := $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run)/summary.txt)

$(FLAT_BUILD)/%/summary.txt: $(FLAT_INPUTS) scripts/flat_timing.tcl constraints/ocv.sdc \
    $(foreach level,$(FLAT_LEVELS),constraints/$(level).func.sdc constraints/$(level).shift.sdc)
	@mkdir -p $(FLAT_BUILD); rm -f $@; run=$*; \
	env FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_OUT=$(FLAT_BUILD)/$$run FLAT_THREADS=$(FLAT_THREADS) \
	  FLAT_TOP=$(FLAT_TOP) $(foreach level,$(FLAT_LEVELS),FLAT_NETLIST_$(level)=build/$(level)/6_final.v \
	  FLAT_SPEF_$(level)=build/$(level)/6_final.spef) \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_BUILD)/$$run.log 2>&1 \
	  || echo "flat $$run: stopped with exit $$? (see $(FLAT_BUILD)/$$run.log)"

.PHONY: flat-timing
flat-timing: $(FLAT_SUMMARIES)
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  summary=$(FLAT_BUILD)/$$run/summary.txt; \
	  if ! grep -q "^hold_tns_ps" $$summary 2>/dev/null; then \
	    echo "FAIL  flat $$run: no summary (see $(FLAT_BUILD)/$$run.log)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  setup=$$(awk '/^setup_wns_ps/ {print $$2}' $$summary); \
	  hold=$$(awk '/^hold_wns_ps/ {print $$2}' $$summary); \
	  if awk "BEGIN {exit !($$setup < 0 || $$hold < 0)}"; then verdict=FAIL; failed=$$((failed + 1)); else verdict=pass; fi; \
	  echo "$$verdict  flat $$run: setup $$setup ps, hold $$hold ps"; \
	  grep -E "^(port|edge|within) .* -[0-9.]+ " $$summary | sed 's/^/      /'; \
	done; \
	if [ $$failed -eq 0 ]; then echo "flat-timing PASS"; else echo "flat-timing FAIL: $$failed of $(words $(FLAT_RUNS)) runs"; exit 1; fi

# Port budgets of every placed partition instance, on the flat timing at SS (setup) and FF (hold)
# of both modes. A miss passes only while signoff/pending lists it as rct_top.INSTANCE.GROUP.MODE.
BUDGET_RUNS := func_SS func_FF shift_SS shift_FF
BUDGET_LOG  := build/rct_top/logs/check_budgets.log

.PHONY: check-budgets
check-budgets: $(foreach run,$(BUDGET_RUNS),$(FLAT_BUILD)/$(run)/summary.txt) build/rct_top/6_final.def
	@mkdir -p $(dir $(BUDGET_LOG)); \
	CHECK_DEF=build/rct_top/6_final.def CHECK_FLAT=$(FLAT_BUILD) \
	  openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/check_budgets.tcl > $(BUDGET_LOG) 2>&1; status=$$?; \
	grep -E "^(pass|FAIL|wire) |^Error|passed, [0-9]+ failed" $(BUDGET_LOG); \
	grep -qE "^check_budgets rct_top: [0-9]+ passed" $(BUDGET_LOG) || { echo "FAIL  check_budgets: stopped with exit $$status"; exit 1; }; \
	unlisted=0; for name in $$(grep -oE "^FAIL  [^: ]+" $(BUDGET_LOG) | cut -c7-); do \
	  if awk -v key="rct_top.$$name" '$$1 == key {found = 1} END {exit !found}' $(CHECKS_PENDING); then \
	    echo "listed rct_top.$$name in $(CHECKS_PENDING)"; \
	  else unlisted=$$((unlisted + 1)); fi; \
	done; \
	if [ $$unlisted -gt 0 ]; then echo "check-budgets FAIL: $$unlisted not listed"; exit 1; fi; echo "check-budgets PASS"

# The hand-off abstract against the specification's pin table: order, groups, side and layers
.PHONY: check-handoff
check-handoff:
	@python3 scripts/check_handoff.py $(HANDOFF)/rct_top.lef doc/specification.rst > $(HANDOFF)/check_handoff.log 2>&1; \
	status=$$?; cat $(HANDOFF)/check_handoff.log; \
	grep -qE "^check_handoff rct_top: [0-9]+ passed, 0 failed" $(HANDOFF)/check_handoff.log && [ $$status -eq 0 ] \
	  || { echo "check-handoff FAIL"; exit 1; }

# Port budgets derived from today's layouts. Each partition is timed alone on its own layout and
# extraction, one corner a session, and the derivation adds the top's side from the flat timing at
# SS and the top's wires. Run it after make flat-timing; make check-budgets then holds the
# instances to what the constraints say.
BUDGET_BUILD  := build/budgets
BUDGET_LEVELS := rct_tile rct_timer
PORT_SLACKS   := $(foreach level,$(BUDGET_LEVELS),$(foreach corner,SS FF,$(BUDGET_BUILD)/$(level).func_$(corner).txt))

$(BUDGET_BUILD)/%.txt: scripts/partition_ports.tcl $(foreach level,$(BUDGET_LEVELS),build/$(level)/6_final.v \
    build/$(level)/6_final.spef constraints/$(level).func.sdc constraints/$(level).shift.sdc)
	@mkdir -p $(BUDGET_BUILD); rm -f $@; run=$*; level=$${run%%.*}; rest=$${run#*.}; \
	env PORTS_LEVEL=$$level PORTS_MODE=$${rest%_*} PORTS_CORNER=$${rest#*_} PORTS_OUT=$@.tmp \
	  sta -no_init -no_splash -threads 1 -exit scripts/partition_ports.tcl > $(BUDGET_BUILD)/$$run.log 2>&1; \
	if grep -q "^partition_ports $$level " $(BUDGET_BUILD)/$$run.log; then mv $@.tmp $@; \
	else echo "FAIL  $$run: stopped (see $(BUDGET_BUILD)/$$run.log)"; exit 1; fi

.PHONY: derive-budgets
derive-budgets: $(PORT_SLACKS) $(FLAT_BUILD)/func_SS/summary.txt $(FLAT_BUILD)/func_FF/summary.txt build/rct_top/6_final.def
	@CHECK_DEF=build/rct_top/6_final.def CHECK_FLAT=$(FLAT_BUILD) DERIVE_PORTS=$(BUDGET_BUILD) \
	  openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/derive_budgets.tcl > $(BUDGET_BUILD)/derive.log 2>&1; \
	status=$$?; sed -n '/^level /,$$p' $(BUDGET_BUILD)/derive.log; \
	grep -q "^derive_budgets: done" $(BUDGET_BUILD)/derive.log && ! grep -q "^FAIL" $(BUDGET_BUILD)/derive.log \
	  || { echo "FAIL  derive-budgets: stopped with exit $$status (see $(BUDGET_BUILD)/derive.log)"; exit 1; }
