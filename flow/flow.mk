# Physical flow of every level, from synthesis to GDS, and the partitions' views
# Tool commands come from the tools' own make file.

FLOW_THREADS ?= 8
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TIMED = /usr/bin/time -f "%e s wall, %M kB peak" -o

LEVELS := rct_tile rct_timer rct_top
PARTITIONS := rct_tile rct_timer

MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# sources of each level
rct_tile_RTL := $(wildcard rtl/common/rct_sram_256x128.v rtl/common/rct_reset_pipe.v rtl/common/rct_secded_*.v rtl/tile/*.v)
rct_timer_RTL := $(wildcard rtl/common/rct_sram_256x128.v rtl/common/rct_regfile_64x64.v rtl/common/rct_reset_pipe.v rtl/timer/*.v)
rct_top_RTL := $(wildcard rtl/common/*.v rtl/tile/*.v rtl/timer/*.v rtl/top/*.v)

# The top is built around the partitions, which come in as black boxes with their routed views.
rct_top_BLACKBOXES := $(PARTITIONS)
rct_top_VIEWS := $(foreach p,$(PARTITIONS),$(foreach view,.lef _ss.lib _tt.lib _ff.lib _budgets.txt _hold_budgets.txt,build/$(p)/abstract/$(p)$(view)))
rct_top_SYNTH_LIBS := $(foreach p,$(PARTITIONS),build/$(p)/abstract/$(p)_ss.lib)

# One stage of the layout tool: level, stage script, log name
define pnr_stage
	mkdir -p build/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(PNR_HOOKS) FLOW_CORNER=$(4) \
	  $(TIMED) build/$(1)/logs/$(3).time $(PNR_RUN) flow/common/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }
	@echo "$(1) $(3): $$(cat build/$(1)/logs/$(3).time)"
endef

# Picture of a saved stage: level, stage
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(1)/$(2).def PICTURE_PNG=build/$(1)/$(2).png \
	  PICTURE_LEFS="$(MACRO_LEFS) $(if $(filter rct_top,$(1)),$(filter %.lef,$(rct_top_VIEWS)))" \
	  openroad -exit -no_init flow/common/picture.tcl > build/$(1)/logs/$(2)_picture.log 2>&1
endef

define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place

$(1)-synth: build/$(1)/synth/$(1).v
build/$(1)/synth/$(1).v: $$($(1)_RTL) rtl/common/rct_config.vh constraints/$(1).func.sdc constraints/ocv.sdc tools/synth.tcl $$($(1)_SYNTH_LIBS)
	mkdir -p build/$(1)/synth build/$(1)/logs
	SYNTH_FILES="$$($(1)_RTL)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_LIBS="$$(MACRO_LIBS) $$($(1)_SYNTH_LIBS)" \
	  SYNTH_THREADS=$$(FLOW_THREADS) $$(TIMED) build/$(1)/logs/synth.time $$(SYNTH_RUN) $(1) build/$(1)/synth \
	  > build/$(1)/logs/synth.log 2>&1 || { tail -n 30 build/$(1)/logs/synth.log; exit 1; }
	@echo "$(1) synth: $$$$(cat build/$(1)/logs/synth.time)"
	@grep -h "^cells\|^area\|^worst" build/$(1)/synth/results.txt

$(1)-floorplan: build/$(1)/2_floorplan.odb
build/$(1)/2_floorplan.odb: build/$(1)/synth/$(1).v flow/common/setup.tcl $$(wildcard $$(PNR_HOOKS)/constraints.tcl) flow/common/floorplan.tcl flow/common/pins.tcl \
    flow/common/scan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/$(1)/pdn.tcl constraints/$(1).func.sdc $$($(1)_VIEWS)
	$$(call pnr_stage,$(1),floorplan,floorplan)
	$$(call picture,$(1),2_floorplan)

$(1)-place: build/$(1)/3_place.odb
build/$(1)/3_place.odb: build/$(1)/2_floorplan.odb flow/common/setup.tcl flow/common/place.tcl flow/common/scan.tcl flow/$(1)/setup.tcl flow/common/route_settings.tcl
	$$(call pnr_stage,$(1),place,place)
	$$(call picture,$(1),3_place)

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Clock tree, routing with fill, the ECO round on the routed database, and the final database with
# its checks, parasitics and netlist. The top's tree needs the partitions' routed views, whose
# Liberty gives the insertion delay that the tree balances against.
define layout_rules
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-cts: build/$(1)/4_cts.odb
build/$(1)/4_cts.odb: build/$(1)/3_place.odb flow/common/cts.tcl flow/common/clock_balance.tcl flow/$(1)/clock.tcl $$(wildcard $$(PNR_HOOKS)/cts.tcl) $$($(1)_VIEWS)
	$$(call pnr_stage,$(1),cts,cts)

$(1)-grt: build/$(1)/5_1_grt.odb
build/$(1)/5_1_grt.odb: build/$(1)/4_cts.odb flow/common/global_route.tcl flow/common/route_settings.tcl flow/common/gate_drive.tcl \
    $$(wildcard flow/$(1)/route.tcl)
	$$(call pnr_stage,$(1),global_route,global_route)

$(1)-route: build/$(1)/5_2_route.odb
build/$(1)/5_2_route.odb: build/$(1)/5_1_grt.odb flow/common/route.tcl
	$$(call pnr_stage,$(1),route,route)

$(1)-eco: build/$(1)/5_eco.odb
build/$(1)/5_eco.odb: build/$(1)/5_2_route.odb flow/common/eco.tcl flow/common/route_settings.tcl flow/common/port_clock.tcl \
    flow/common/port_registers.tcl \
    $$(wildcard flow/$(1)/route.tcl $$(PNR_HOOKS)/eco.tcl $$(PNR_HOOKS)/extraction.tcl)
	$$(call pnr_stage,$(1),eco,eco_ss,SS)
	$$(call pnr_stage,$(1),eco,eco_ff,FF)
	$$(call pnr_stage,$(1),eco,eco_last,LAST)

$(1)-final: build/$(1)/6_final.odb
build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.spef &: build/$(1)/5_eco.odb flow/common/finish.tcl $$(wildcard flow/$(1)/finish.tcl) \
    flow/common/timing.tcl $$(wildcard $$(PNR_HOOKS)/finish.tcl $$(PNR_HOOKS)/extraction.tcl)
	$$(call pnr_stage,$(1),finish,finish)
	$$(call pnr_stage,$(1),timing,timing_ss,SS)
	$$(call pnr_stage,$(1),timing,timing_tt,TT)
	$$(call pnr_stage,$(1),timing,timing_ff,FF)
	$$(call picture,$(1),6_final)

$(1)-gds: build/$(1)/6_final.gds
build/$(1)/6_final.gds: build/$(1)/6_final.def flow/common/gds.py $$($(1)_GDS_LAYOUTS)
	GDS_LEFS="$$(MACRO_LEFS) $$(filter %.lef,$$($(1)_VIEWS))" GDS_LAYOUTS="$$($(1)_GDS_LAYOUTS)" \
	  $$(TIMED) build/$(1)/logs/gds.time $$(PYTHON_EXE) flow/common/gds.py build/$(1)/6_final.def $$@ $(1) \
	  > build/$(1)/logs/gds.log 2>&1 || { tail -n 30 build/$(1)/logs/gds.log; exit 1; }
	@echo "$(1) gds: $$$$(cat build/$(1)/logs/gds.time)"
endef

rct_top_GDS_LAYOUTS := $(foreach p,$(PARTITIONS),build/$(p)/6_final.gds)
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# Views of a routed partition for the top, one session a corner
define abstract_rules
.PHONY: $(1)-abstract
$(1)-abstract: build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_ss.lib build/$(1)/abstract/$(1)_tt.lib \
    build/$(1)/abstract/$(1)_ff.lib
build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_ss.lib build/$(1)/abstract/$(1)_budgets.txt &: build/$(1)/6_final.odb flow/common/abstract.tcl
	$$(call pnr_stage,$(1),abstract,abstract_ss,SS)
build/$(1)/abstract/$(1)_tt.lib: build/$(1)/6_final.odb flow/common/abstract.tcl
	$$(call pnr_stage,$(1),abstract,abstract_tt,TT)
build/$(1)/abstract/$(1)_ff.lib build/$(1)/abstract/$(1)_hold_budgets.txt &: build/$(1)/6_final.odb flow/common/abstract.tcl
	$$(call pnr_stage,$(1),abstract,abstract_ff,FF)
endef

$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level))))

# Hand-off views of the block for NIC top-level integration: GDS with the partitions merged in,
# abstract, Liberty at each corner (one session a corner), the final netlist and parasitics of every
# level, and the constraints of both modes with the variation derates written in. The platform has
# one extraction rule set, so one SPEF a level serves every corner.
HANDOFF := build/handoff
.PHONY: handoff
handoff: rct_top-gds rct_top-abstract $(foreach level,$(LEVELS),build/$(level)/6_final.v build/$(level)/6_final.spef)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp build/rct_top/6_final.gds $(HANDOFF)/rct_top.gds
	cp build/rct_top/abstract/rct_top.lef build/rct_top/abstract/rct_top_ss.lib build/rct_top/abstract/rct_top_tt.lib \
	  build/rct_top/abstract/rct_top_ff.lib $(HANDOFF)/
	for level in $(LEVELS); do \
	  cp build/$$level/6_final.v $(HANDOFF)/$$level.v; cp build/$$level/6_final.spef $(HANDOFF)/$$level.spef; \
	done
	for mode in func shift; do \
	  { echo "# Written by make handoff from constraints/rct_top.$$mode.sdc, with constraints/ocv.sdc in place"; \
	    sed -e '/^source constraints\/ocv.sdc/{r constraints/ocv.sdc' -e 'd}' constraints/rct_top.$$mode.sdc; \
	  } > $(HANDOFF)/rct_top.$$mode.sdc; \
	done
	$(MAKE) --no-print-directory check-handoff

# Floorplan and scan targets of each placed level, and the partitions' budgets on the flat timing
# of the assembly (scripts/checks.mk). Both are the project's own scripts, run by OpenROAD.
# A missed target passes only while signoff/pending lists it as LEVEL.CHECK with its figure, and a
# run that ends without its summary line fails.
define own_check
	CHECK_LEVEL=$(1) CHECK_DEF=build/$(1)/3_place.def CHECK_NETLIST=build/$(1)/synth/$(1).v \
	  openroad -exit -no_init scripts/$(2).tcl > build/$(1)/logs/$(2).log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL) |^Error|passed, [0-9]+ failed" build/$(1)/logs/$(2).log; \
	  grep -qE "passed, [0-9]+ failed" build/$(1)/logs/$(2).log || { echo "FAIL  $(1) $(2): stopped with exit $$status"; exit 1; }; \
	  unlisted=0; for name in $$(grep -oE "^FAIL  [a-z_]+" build/$(1)/logs/$(2).log | cut -c7-); do \
	    if grep -q "^$(1)\.$$name " signoff/pending; then echo "listed $(1).$$name in signoff/pending"; \
	    else unlisted=$$((unlisted + 1)); fi; \
	  done; exit $$((unlisted > 0))
endef

.PHONY: check-floorplan check-budgets $(addsuffix -check,$(LEVELS))
check-floorplan: $(addsuffix -check,$(LEVELS)) check-budgets
$(addsuffix -check,$(LEVELS)): %-check: build/%/3_place.odb
	$(call own_check,$*,check_floorplan)

# Checks of each routed level: macros, supplies, unrouted nets, the router's own check, the wiring
# check and the final slack. Router violations, wiring faults and negative slack pass only while
# signoff/pending lists them.
.PHONY: check-layout $(addsuffix -check-layout,$(LEVELS))
check-layout: $(addsuffix -check-layout,$(LEVELS))
$(addsuffix -check-layout,$(LEVELS)): %-check-layout: build/%/6_final.odb
	FLOW_LEVEL=$* FLOW_BUILD=build/$* openroad -exit -no_init flow/common/check_layout.tcl \
	  > build/$*/logs/check_layout.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL) |^Error|passed, [0-9]+ failed" build/$*/logs/check_layout.log; exit $$status

# Equivalence of each level's final netlist with its RTL
.PHONY: equiv $(addsuffix -equiv,$(LEVELS))
equiv: $(addsuffix -equiv,$(LEVELS))
$(addsuffix -equiv,$(LEVELS)): %-equiv: build/%/6_final.odb
	EQUIV_FILES="$($*_RTL)" EQUIV_BLACKBOXES="$($*_BLACKBOXES)" EQUIV_LIBS="$(MACRO_LIBS)" \
	  $(TIMED) build/$*/logs/equiv.time $(EQUIV_RUN) $* build/$*/6_final.v > build/$*/logs/equiv.log 2>&1 \
	  || { tail -n 30 build/$*/logs/equiv.log; exit 1; }
	@echo "$* equiv: $$(cat build/$*/logs/equiv.time)"; tail -n 3 build/$*/logs/equiv.log

# Every level from synthesis to GDS, with the partitions' views; CI takes every level through
# routing and its checks.
.PHONY: layout flow-ci early $(addsuffix -early,$(LEVELS))
layout: $(addsuffix -gds,$(LEVELS)) $(addsuffix -abstract,$(PARTITIONS))

flow-ci: $(addsuffix -final,$(LEVELS)) check-floorplan check-layout

# constraints and taps of each placed level, as CI holds them
early: $(addsuffix -early,$(LEVELS))
$(addsuffix -early,$(LEVELS)): %-early: build/%/3_place.odb
	signoff run signoff/$*.toml --early build/$*/3_place.def
