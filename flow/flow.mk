# Physical flow of every level: synthesis, floorplan, placement and partition views.
# Tool commands come from the tools' own make file.

FLOW_THREADS ?= 8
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

# The top is built around the partitions, which come in as black boxes with their placed views.
rct_top_BLACKBOXES := $(PARTITIONS)
rct_top_VIEWS := $(foreach p,$(PARTITIONS),$(foreach view,.lef _ss.lib _tt.lib _ff.lib,build/$(p)/abstract/$(p)$(view)))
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
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-route $(1)-gds

$(1)-synth: build/$(1)/synth/$(1).v
build/$(1)/synth/$(1).v: $$($(1)_RTL) rtl/common/rct_config.vh constraints/$(1).func.sdc constraints/ocv.sdc tools/synth.tcl $$($(1)_SYNTH_LIBS)
	mkdir -p build/$(1)/synth build/$(1)/logs
	SYNTH_FILES="$$($(1)_RTL)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_LIBS="$$(MACRO_LIBS) $$($(1)_SYNTH_LIBS)" \
	  SYNTH_THREADS=$$(FLOW_THREADS) $$(TIMED) build/$(1)/logs/synth.time $$(SYNTH_RUN) $(1) build/$(1)/synth \
	  > build/$(1)/logs/synth.log 2>&1 || { tail -n 30 build/$(1)/logs/synth.log; exit 1; }
	@echo "$(1) synth: $$$$(cat build/$(1)/logs/synth.time)"
	@grep -h "^cells\|^area\|^worst" build/$(1)/synth/results.txt

$(1)-floorplan: build/$(1)/2_floorplan.odb
build/$(1)/2_floorplan.odb: build/$(1)/synth/$(1).v flow/common/setup.tcl flow/common/floorplan.tcl flow/common/pins.tcl \
    flow/common/scan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl constraints/$(1).func.sdc $$($(1)_VIEWS)
	$$(call pnr_stage,$(1),floorplan,floorplan)
	$$(call picture,$(1),2_floorplan)

$(1)-place: build/$(1)/3_place.odb
build/$(1)/3_place.odb: build/$(1)/2_floorplan.odb flow/common/setup.tcl flow/common/place.tcl flow/common/scan.tcl flow/$(1)/setup.tcl
	$$(call pnr_stage,$(1),place,place)
	$$(call picture,$(1),3_place)

$(1)-route $(1)-gds:
	@echo "$$@: this stage is not in the flow yet" >&2; exit 1
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Views of a placed partition for the top, one session a corner
define abstract_rules
.PHONY: $(1)-abstract
$(1)-abstract: build/$(1)/abstract/$(1)_ss.lib build/$(1)/abstract/$(1)_tt.lib build/$(1)/abstract/$(1)_ff.lib
build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_ss.lib &: build/$(1)/3_place.odb flow/common/abstract.tcl
	$$(call pnr_stage,$(1),abstract,abstract_ss,SS)
build/$(1)/abstract/$(1)_tt.lib: build/$(1)/3_place.odb flow/common/abstract.tcl
	$$(call pnr_stage,$(1),abstract,abstract_tt,TT)
build/$(1)/abstract/$(1)_ff.lib: build/$(1)/3_place.odb flow/common/abstract.tcl
	$$(call pnr_stage,$(1),abstract,abstract_ff,FF)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rules,$(partition))))

# Clock trees of the partitions. The top's tree waits for views of the partitions taken after
# their own trees, since a placed view puts every clock sink of a partition on its clock pin.
define cts_rules
.PHONY: $(1)-cts
$(1)-cts: build/$(1)/4_cts.odb
build/$(1)/4_cts.odb: build/$(1)/3_place.odb flow/common/setup.tcl flow/common/cts.tcl flow/$(1)/clock.tcl
	$$(call pnr_stage,$(1),cts,cts)
	$$(call picture,$(1),4_cts)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call cts_rules,$(partition))))

.PHONY: rct_top-cts
rct_top-cts:
	@echo "$@: not in the flow yet; it needs the partitions' views from after their own trees" >&2; exit 1

# Floorplan and scan targets of each placed level, and the partitions' input budgets against the
# wires of the placed top. Both are the project's own scripts, run by OpenROAD.
define own_check
	CHECK_LEVEL=$(1) CHECK_DEF=build/$(1)/3_place.def CHECK_NETLIST=build/$(1)/synth/$(1).v \
	  openroad -exit -no_init scripts/$(2).tcl > build/$(1)/logs/$(2).log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL) |^Error|passed, [0-9]+ failed" build/$(1)/logs/$(2).log; exit $$status
endef

.PHONY: check-floorplan check-budgets $(addsuffix -check,$(LEVELS))
check-floorplan: $(addsuffix -check,$(LEVELS)) check-budgets
$(addsuffix -check,$(LEVELS)): %-check: build/%/3_place.odb
	$(call own_check,$*,check_floorplan)
check-budgets: build/rct_top/3_place.odb
	$(call own_check,rct_top,check_budgets)

.PHONY: flow-ci early $(addsuffix -early,$(LEVELS))

flow-ci: $(addsuffix -place,$(LEVELS)) check-floorplan

# constraints and taps of each placed level, as CI holds them
early: $(addsuffix -early,$(LEVELS))
$(addsuffix -early,$(LEVELS)): %-early: build/%/3_place.odb
	signoff run signoff/$*.toml --early build/$*/3_place.def
