# Scan shift and four-state reset simulations, with the tool commands of tools/

DFT_BUILD   := build/dft
DFT_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DFT_COMBINATIONAL := asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                     asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v empty.v
SCAN_SEED   ?= 1
SCAN_LEVELS := rct_tile rct_timer rct_top

# The furthest layout stage of a level that is not older than its placement. A later stage left
# over from an earlier placement is stale and is passed over.
scan_database = $(shell for stage in 6_final 5_2_route 4_cts 3_place; do \
  db=build/$(1)/$$stage.odb; if [ -f $$db ] && [ ! $$db -ot build/$(1)/3_place.odb ]; then echo $$db; break; fi; done)

# Pass when the simulator exits cleanly, a line of the whole log begins SCAN PASS (or RESET PASS)
# and nothing reports an error. The simulator prints lines of its own after the bench's last one.
define dft_judge
if [ $$status -eq 0 ] && grep -q '^$(2) PASS' $(1) && ! grep -qiE '^(error|fatal)|: error:|FAIL' $(1); then \
  echo "pass  $(3)"; \
else \
  echo "FAIL  $(3)  (see $(1))"; grep -E 'FAIL|rror' $(1) | head -n 10; exit 1; \
fi
endef

# The kit models every cell at one threshold only. The other two are renamed copies made at run
# time beside the build, without the primitives that the first copy already defines.
$(DFT_BUILD)/cells/asap7_%.v: tb/scan/scan.mk
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  $(addprefix $(DFT_KIT)/,$(DFT_COMBINATIONAL)) > $@

DFT_CELLS := $(addprefix $(DFT_KIT)/,$(DFT_COMBINATIONAL)) $(DFT_BUILD)/cells/asap7_L.v $(DFT_BUILD)/cells/asap7_SL.v \
             tb/scan/cells.v macros/fakeram_256x128.v macros/fakeregfile_64x64.v

# Netlist and chains of one level, written afresh on every run. The layout databases are never
# named as prerequisites, so this file can't start a stage of the flow. The top's chains run
# through the partitions, whose lengths come from their own traces.
rct_top_SCAN_PARTITIONS := rct_tile rct_timer

define scan_rules
.PHONY: scan-trace-$(1) scan-sim-$(1)
scan-trace-$(1): $$(addprefix scan-trace-,$$($(1)_SCAN_PARTITIONS))
	@database=$$(call scan_database,$(1)); \
	test -n "$$$$database" || { echo "FAIL  scan-sim $(1): no placed database in build/$(1)"; exit 1; }; \
	mkdir -p $(DFT_BUILD)/$(1); rm -f $(DFT_BUILD)/$(1)/chains.vh; \
	SCAN_LEVEL=$(1) SCAN_DB=$$$$database SCAN_DIR=$(DFT_BUILD)/$(1) \
	  SCAN_PARTITIONS="$$(foreach p,$$($(1)_SCAN_PARTITIONS),$$(p):$(DFT_BUILD)/$$(p)/chains.txt)" \
	  $$(PNR_RUN) scripts/scan_netlist.tcl > $(DFT_BUILD)/$(1)/netlist.log 2>&1 \
	  || { grep -E "FAIL|rror" $(DFT_BUILD)/$(1)/netlist.log | head -n 10; exit 1; }; \
	test -s $(DFT_BUILD)/$(1)/chains.vh || { echo "FAIL  scan-sim $(1): no chains traced"; exit 1; }; \
	echo "$(1): chains of $$$$database"; cut -d' ' -f1-6 $(DFT_BUILD)/$(1)/chains.txt

scan-sim-$(1): scan-trace-$(1) $(DFT_CELLS) tb/scan/scan_tb.sv
	@test -n '$$(value SIM_RUN)' || { echo "FAIL  scan-sim $(1): SIM_RUN is not defined (see tools/)"; exit 1; }
	@printf '%s\n' +incdir+$(DFT_BUILD)/$(1) +define+SCAN_TOP=$(1) $(DFT_CELLS) \
	  $$(foreach p,$$($(1)_SCAN_PARTITIONS),$(DFT_BUILD)/$$(p)/netlist.v) $(DFT_BUILD)/$(1)/netlist.v \
	  tb/scan/scan_tb.sv > $(DFT_BUILD)/$(1)/files.f
	@start=$$$$(date +%s); \
	$$(call SIM_RUN,$(DFT_BUILD)/$(1)/files.f,scan_tb,$(SCAN_SEED)) > $(DFT_BUILD)/$(1)/sim.log 2>&1; status=$$$$?; \
	grep -E '^(pass|FAIL)  chain' $(DFT_BUILD)/$(1)/sim.log; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s"; \
	$$(call dft_judge,$(DFT_BUILD)/$(1)/sim.log,SCAN,scan-sim $(1))
endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_rules,$(level))))

.PHONY: scan-sim
scan-sim:
	@failed=0; \
	for level in $(SCAN_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim-$$level || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "scan-sim PASS: $(SCAN_LEVELS)"; else echo "scan-sim FAIL: $$failed of 3 levels"; exit 1; fi

# Four-state reset simulation of each level's RTL, from a power-up of X
RESET_SEED   ?= 1
RESET_LEVELS := rct_top rct_tile rct_timer

define reset_rules
.PHONY: reset-sim-$(1)
reset-sim-$(1): tb/scan/$(patsubst rct_%,reset_%_tb,$(1)).sv
	@test -n '$$(value SIM_RUN)' || { echo "FAIL  reset-sim $(1): SIM_RUN is not defined (see tools/)"; exit 1; }
	@test -n '$$($(1)_RTL)' || { echo "FAIL  reset-sim $(1): no source list for $(1) (see flow/)"; exit 1; }
	@mkdir -p $(DFT_BUILD)/reset
	@printf '%s\n' +incdir+rtl/common $$($(1)_RTL) macros/fakeram_256x128.v macros/fakeregfile_64x64.v \
	  tb/scan/$(patsubst rct_%,reset_%_tb,$(1)).sv > $(DFT_BUILD)/reset/$(1).f
	@$$(call SIM_RUN,$(DFT_BUILD)/reset/$(1).f,$(patsubst rct_%,reset_%_tb,$(1)),$(RESET_SEED)) > $(DFT_BUILD)/reset/$(1).log 2>&1; status=$$$$?; \
	grep -E '^(ready|init_done|[0-9]+ cycles)' $(DFT_BUILD)/reset/$(1).log; \
	$$(call dft_judge,$(DFT_BUILD)/reset/$(1).log,RESET,reset-sim $(1))
endef

$(foreach level,$(RESET_LEVELS),$(eval $(call reset_rules,$(level))))

.PHONY: reset-sim
reset-sim:
	@failed=0; \
	for level in $(RESET_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-sim-$$level || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "reset-sim PASS: $(RESET_LEVELS)"; else echo "reset-sim FAIL: $$failed of 3 levels"; exit 1; fi
