# Partition testbench of rct_timer: build and run in Verilator

TIMER_TB_BUILD   ?= $(or $(BUILD),build)/tb_timer
TIMER_TB_TOP     := rct_timer_tb
TIMER_TB_SOURCES := tb/rct_timer/rct_timer_model.sv tb/rct_timer/rct_timer_tb.sv
TIMER_TB_RTL     := rtl/common/rct_sram_256x128.v rtl/common/rct_regfile_64x64.v rtl/common/rct_reset_pipe.v \
                    $(wildcard rtl/timer/*.v) macros/fakeram_256x128.v macros/fakeregfile_64x64.v
TIMER_TB_TESTS   := workload init window lag lag_wrap arms backpressure merge reset random
TIMER_TB_SEED    ?= 1
TIMER_TB_JOBS    ?= 3

TIMER_TB_BINARY  := $(TIMER_TB_BUILD)/verilator/$(TIMER_TB_TOP)

.PHONY: tb-timer tb-timer-build

tb-timer-build: $(TIMER_TB_BINARY)

$(TIMER_TB_BINARY): $(TIMER_TB_SOURCES) $(TIMER_TB_RTL) tb/rct_timer/rct_timer.mk
	@mkdir -p $(TIMER_TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
	  --top-module $(TIMER_TB_TOP) -Irtl/common \
	  -Mdir $(TIMER_TB_BUILD)/verilator -o $(TIMER_TB_TOP) -j $(TIMER_TB_JOBS) \
	  $(TIMER_TB_RTL) $(TIMER_TB_SOURCES) > $(TIMER_TB_BUILD)/verilator.log 2>&1 || \
	  { tail -n 40 $(TIMER_TB_BUILD)/verilator.log; exit 1; }

# Each run is judged as tb/tb.mk judges the top's
tb-timer: $(TIMER_TB_BINARY)
	@mkdir -p $(TIMER_TB_BUILD)/logs
	@failed=0; start=$$(date +%s%N); \
	for test in $(TIMER_TB_TESTS); do \
	  log=$(TIMER_TB_BUILD)/logs/$$test.log; \
	  $(TIMER_TB_BINARY) +verilator+seed+$(TIMER_TB_SEED) +test=$$test +seed=$(TIMER_TB_SEED) \
	    +period_ns=0.952 > $$log 2>&1; \
	  $(call tb_judge,$$log,timer test=$$test); \
	done; \
	echo "runtime $$(( ($$(date +%s%N) - start) / 1000000 )) ms, $$failed failed"; \
	test $$failed -eq 0

# The same runs in the simulator, SIM_RUN from tools/
TIMER_TB_FILELIST := $(TIMER_TB_BUILD)/files.f

$(TIMER_TB_FILELIST): tb/rct_timer/rct_timer.mk
	@mkdir -p $(TIMER_TB_BUILD)
	@printf '%s\n' +incdir+rtl/common $(TIMER_TB_RTL) $(TIMER_TB_SOURCES) > $@

.PHONY: tb-timer-sim

tb-timer-sim: $(TIMER_TB_FILELIST)
	@test -n '$(value SIM_RUN)' || { echo "tb-timer-sim: SIM_RUN is not defined (see tools/)"; exit 1; }
	@mkdir -p $(TIMER_TB_BUILD)/sim
	@failed=0; \
	for test in $(TIMER_TB_TESTS); do \
	  log=$(TIMER_TB_BUILD)/sim/$$test.log; \
	  $(call SIM_RUN,$(TIMER_TB_FILELIST),$(TIMER_TB_TOP),$(TIMER_TB_SEED),+test=$$test +period_ns=0.952) > $$log 2>&1; \
	  $(call tb_sim_judge,$$log,timer test=$$test); \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0
