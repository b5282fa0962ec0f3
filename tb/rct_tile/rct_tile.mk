# Partition testbench of rct_tile: build and run in Verilator

TILE_TB_BUILD   ?= $(or $(BUILD),build)/tb/rct_tile
TILE_TB_TOP     := rct_tile_tb
TILE_TB_SOURCES := tb/rct_tile/rct_tile_model.sv tb/rct_tile/rct_tile_tb.sv
TILE_TB_RTL     := rtl/common/rct_sram_256x128.v rtl/common/rct_reset_pipe.v \
                   $(wildcard rtl/common/rct_secded_*.v) $(wildcard rtl/tile/*.v) macros/fakeram_256x128.v
# The runs of the sign-off bench, as designs/rct_tile.json lists them
TILE_TB_RUNS    := operations ecc_single,event_burst ecc_double expiry arbitration window backpressure \
                   reset random random:seed=2 random:seed=3 workload
TILE_TB_SEED    ?= 1
TILE_TB_PERIOD_NS ?= 0.952
TILE_TB_JOBS    ?= 3

TILE_TB_BINARY  := $(TILE_TB_BUILD)/verilator/$(TILE_TB_TOP)

.PHONY: tile-tb-build tile-tb-run tile-tb-clean

tile-tb-build: $(TILE_TB_BINARY)

$(TILE_TB_BINARY): $(TILE_TB_SOURCES) $(TILE_TB_RTL) tb/rct_tile/rct_tile.mk
	@mkdir -p $(TILE_TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
	  --top-module $(TILE_TB_TOP) -Irtl/common \
	  -Mdir $(TILE_TB_BUILD)/verilator -o $(TILE_TB_TOP) -j $(TILE_TB_JOBS) \
	  $(TILE_TB_RTL) $(TILE_TB_SOURCES) > $(TILE_TB_BUILD)/verilator.log 2>&1 || \
	  { tail -n 40 $(TILE_TB_BUILD)/verilator.log; exit 1; }

# A run name such as random:seed=2 becomes +test=random +seed=2, and ecc_single,event_burst runs
# both tests in one run
define tile_tb_runs
@mkdir -p $(TILE_TB_BUILD)/logs
@failed=0; start=$$(date +%s%N); \
for run in $(1); do \
  log=$(TILE_TB_BUILD)/logs/$$run.log; \
  $(TILE_TB_BINARY) +verilator+rand+reset+2 +verilator+seed+$(TILE_TB_SEED) \
    $$(echo +test=$$run | sed 's/:/ +/g') +period_ns=$(TILE_TB_PERIOD_NS) > $$log 2>&1; \
  $(call tb_judge,$$log,test=$$run); \
done; \
echo "runtime $$(( ($$(date +%s%N) - start) / 1000000 )) ms, $$failed failed"; \
test $$failed -eq 0
endef

tile-tb-run: $(TILE_TB_BINARY)
	$(call tile_tb_runs,$(TILE_TB_RUNS))

tile-tb-clean:
	rm -rf $(TILE_TB_BUILD)
