# Top-level testbench: build and run in Verilator and in the simulator

TB_BUILD     ?= $(or $(BUILD),build)/tb
TB_TOP       := rct_top_tb
TB_SOURCES   := tb/rct_model.sv tb/rct_top_tb.sv
# Probes that read signals inside the design; the sign-off bench runs without them
TB_PROBES    := tb/rct_top_probe.sv
TB_RTL_FILES ?= $(wildcard rtl/common/*.v rtl/tile/*.v rtl/timer/*.v rtl/top/*.v) macros/*.v
TB_INCLUDE   ?= rtl/common
TB_TESTS     := workload latency timeouts config ecc backpressure stash reset random races \
                lookup_behind_insert,repeat_in_flight,probe_behind_put,probe_behind_delete,lookup_meets_put \
                late_old_deadline,reinsert_after_timeout,stale_expiry
# Directed tests that the current RTL fails; each has its row in signoff/pending
TB_OPEN_TESTS := insert_behind_lookup
TB_SEED      ?= 1
TB_PERIOD_NS ?= 0.952
TB_JOBS      ?= 2
TB_DEFINES   ?=

TB_VERILATOR := $(TB_BUILD)/verilator/$(TB_TOP)
TB_FILELIST  := $(TB_BUILD)/files.f

# A run passes when its last line, past the simulator's own closing report, is BENCH PASS
# and no line reports a failure
define tb_judge
if [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && \
   ! grep -qE 'BENCH FAIL|^%(Error|Fatal)|^(ERROR|FATAL)' $(1); then \
  echo "pass  $(2)"; \
else \
  echo "FAIL  $(2)  (see $(1))"; failed=$$((failed + 1)); \
fi
endef

.PHONY: tb-build tb-run tb-open tb-sim tb-clean

tb-build: $(TB_VERILATOR)

$(TB_VERILATOR): $(TB_SOURCES) $(TB_PROBES) $(TB_RTL_FILES) tb/tb.mk
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
	  --top-module $(TB_TOP) -I$(TB_INCLUDE) $(TB_DEFINES) \
	  -Mdir $(TB_BUILD)/verilator -o $(TB_TOP) -j $(TB_JOBS) \
	  $(TB_RTL_FILES) $(TB_SOURCES) $(TB_PROBES) > $(TB_BUILD)/verilator.log 2>&1 || \
	  { tail -n 40 $(TB_BUILD)/verilator.log; exit 1; }

tb-run: $(TB_VERILATOR)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; start=$$(date +%s%N); \
	for test in $(TB_TESTS); do \
	  log=$(TB_BUILD)/logs/$$test.log; \
	  $(TB_VERILATOR) +verilator+rand+reset+2 +verilator+seed+$(TB_SEED) +test=$$test \
	    +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  $(call tb_judge,$$log,test=$$test); \
	done; \
	echo "runtime $$(( ($$(date +%s%N) - start) / 1000000 )) ms, $$failed failed"; \
	test $$failed -eq 0

tb-open: $(TB_VERILATOR)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for test in $(TB_OPEN_TESTS); do \
	  log=$(TB_BUILD)/logs/$$test.log; \
	  $(TB_VERILATOR) +verilator+rand+reset+2 +verilator+seed+$(TB_SEED) +test=$$test \
	    +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  $(call tb_judge,$$log,test=$$test); \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

$(TB_FILELIST): tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' +incdir+$(TB_INCLUDE) $(TB_RTL_FILES) $(TB_SOURCES) $(TB_PROBES) > $@

# SIM_RUN(file list, top, seed, plusargs) comes from tools/
tb-sim: $(TB_FILELIST)
	@test -n '$(value SIM_RUN)' || { echo "tb-sim: SIM_RUN is not defined (see tools/)"; exit 1; }
	@mkdir -p $(TB_BUILD)/sim
	@failed=0; \
	for test in $(TB_TESTS); do \
	  log=$(TB_BUILD)/sim/$$test.log; \
	  $(call SIM_RUN,$(TB_FILELIST),$(TB_TOP),$(TB_SEED),+test=$$test +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	  $(call tb_judge,$$log,test=$$test); \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

tb-clean:
	rm -rf $(TB_BUILD)
