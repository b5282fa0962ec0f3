# Top-level testbench: build and run in Verilator and in the simulator

TB_BUILD     ?= $(or $(BUILD),build)/tb
TB_TOP       := rct_top_tb
TB_SOURCES   := tb/rct_model.sv tb/rct_top_tb.sv
# Probes that read signals inside the design; the sign-off bench runs without them
TB_PROBES    := tb/rct_top_probe.sv
TB_RTL_FILES ?= $(wildcard rtl/common/*.v rtl/tile/*.v rtl/timer/*.v rtl/top/*.v) macros/*.v
TB_INCLUDE   ?= rtl/common
TB_TESTS     := workload latency,timeout_after_hold timeouts config,timeout_behind_lookup ecc,inject_wait_on_own_insert,timeout_behind_inject_wait backpressure,expiries_beside_probes stash,finds_behind_last_list_entry reset,first_arms_after_reset,timeout_at_arm,timeout_after_sweep_start random races,timeout_behind_arms,timeout_after_init,expiries_after_arm_burst,timeout_in_shell \
                lookup_behind_insert,repeat_in_flight,probe_behind_put,probe_behind_delete,lookup_meets_put,inserts_share_pair,lookup_behind_waiting_insert,held_insert_taken,held_repeat_taken,lookup_beside_leaving_put,lookup_meets_pending_stash,lookup_beside_hinted_put,insert_after_consuming_lookup,lookup_behind_held_config \
                late_old_deadline,reinsert_after_timeout,stale_expiry,insert_behind_lookup,held_insert_after_lookup,seed_behind_taken_insert,timeout_in_list,tick_before_insert,lookup_rate_with_ticks,inject_masks_in_order,ports_in_reset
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

# A run in the simulator is judged by SIM_PASSED from tools/
define tb_sim_judge
if $(call SIM_PASSED,$(1)); then \
  echo "pass  $(2)"; \
else \
  echo "FAIL  $(2)  (see $(1))"; failed=$$((failed + 1)); \
fi
endef

# One run of test $(1) in Verilator or in the simulator. TB_SEED seeds both the bench's stimulus
# and the simulator's random start.
tb_verilator_run = $(TB_VERILATOR) +verilator+rand+reset+2 +verilator+seed+$(TB_SEED) +seed=$(TB_SEED) \
                   +test=$(1) +period_ns=$(TB_PERIOD_NS)
tb_sim_run = $(call SIM_RUN,$(TB_FILELIST),$(TB_TOP),$(TB_SEED),+test=$(1) +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS))

# tb_loop(tests, log folder, run, judge): every test with its own log and verdict, then the
# failures counted. A log is named by the first 100 characters of its group, because the longest
# group is longer than a file name may be (255 characters).
define tb_loop
@mkdir -p $(2)
@failed=0; start=$$(date +%s%N); \
for test in $(1); do \
  log=$(2)/$$(printf '%.100s' "$$test").log; \
  $(call $(3),$$test) > $$log 2>&1; \
  $(call $(4),$$log,test=$$test); \
done; \
echo "runtime $$(( ($$(date +%s%N) - start) / 1000000 )) ms, $$failed failed"; \
test $$failed -eq 0
endef

.PHONY: tb-build tb-run tb-sim tb-clean

tb-build: $(TB_VERILATOR)

$(TB_VERILATOR): $(TB_SOURCES) $(TB_PROBES) $(TB_RTL_FILES) tb/tb.mk
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
	  --top-module $(TB_TOP) -I$(TB_INCLUDE) $(TB_DEFINES) \
	  -Mdir $(TB_BUILD)/verilator -o $(TB_TOP) -j $(TB_JOBS) \
	  $(TB_RTL_FILES) $(TB_SOURCES) $(TB_PROBES) > $(TB_BUILD)/verilator.log 2>&1 || \
	  { tail -n 40 $(TB_BUILD)/verilator.log; exit 1; }

tb-run: $(TB_VERILATOR)
	$(call tb_loop,$(TB_TESTS),$(TB_BUILD)/logs,tb_verilator_run,tb_judge)

$(TB_FILELIST): tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' +incdir+$(TB_INCLUDE) $(TB_RTL_FILES) $(TB_SOURCES) $(TB_PROBES) > $@

# SIM_RUN(file list, top, seed, plusargs) and SIM_PASSED(log) come from tools/
tb-sim: $(TB_FILELIST)
	@test -n '$(and $(value SIM_RUN),$(value SIM_PASSED),defined)' || \
	  { echo "tb-sim: SIM_RUN or SIM_PASSED is not defined (see tools/)"; exit 1; }
	$(call tb_loop,$(TB_TESTS),$(TB_BUILD)/sim,tb_sim_run,tb_sim_judge)

tb-clean:
	rm -rf $(TB_BUILD)
