# Workload run with the dispatcher probe bound in, for the insert-rate record (outside CI)

DIAG_BUILD := $(or $(BUILD),build)/diag
DIAG_SEEDS ?= 1 2 3

.PHONY: tb-insert-probe

tb-insert-probe: $(TB_SOURCES) $(TB_RTL_FILES) tb/diag/insert_probe.sv
	@mkdir -p $(DIAG_BUILD)
	verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
	  --top-module $(TB_TOP) -I$(TB_INCLUDE) -Mdir $(DIAG_BUILD)/verilator -o probe -j $(TB_JOBS) \
	  $(TB_RTL_FILES) $(TB_SOURCES) tb/diag/insert_probe.sv > $(DIAG_BUILD)/verilator.log 2>&1 || \
	  { tail -n 40 $(DIAG_BUILD)/verilator.log; exit 1; }
	@for seed in $(DIAG_SEEDS); do \
	  echo "seed $$seed"; \
	  $(DIAG_BUILD)/verilator/probe +verilator+rand+reset+2 +verilator+seed+$$seed +test=workload +seed=$$seed \
	    +period_ns=$(TB_PERIOD_NS) | grep -E '^(FIGURE|probe:|BENCH)'; \
	done
