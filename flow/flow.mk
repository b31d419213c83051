# Make rules of the fdc flow, included by the top Makefile
#
# Each stage redoes when the content of its inputs changes: a stage's .sum
# file holds the checksums of its scripts, settings and inputs, and is
# rewritten only when one of them differs.

LANES ?= 4
FDC_BUILD ?= build/fdc
RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

CONSTRAINTS = flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/crossings.sdc
LOAD = flow/settings.tcl flow/scripts/load.tcl $(CONSTRAINTS)

SYNTH_NETLIST = $(FDC_BUILD)/synth/fdc.v
FLOORPLAN_DB = $(FDC_BUILD)/floorplan/fdc.odb
GRID_DB = $(FDC_BUILD)/grid/fdc.odb
PLACE_DB = $(FDC_BUILD)/place/fdc.odb
DETAIL_DB = $(FDC_BUILD)/detail/fdc.odb
PLACED_DEF = $(FDC_BUILD)/detail/fdc.def
PLACED_NETLIST = $(FDC_BUILD)/detail/fdc.v

.PHONY: synth floorplan grid place detail placed-picture equivalence early floorplan-check floorplan-check-fails power-sources flow-ci FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
grid: $(GRID_DB)
place: $(PLACE_DB)
detail: $(DETAIL_DB)
placed-picture: $(FDC_BUILD)/detail/fdc.png

# Content stamps
$(FDC_BUILD)/stamps:
	mkdir -p $@

define content_stamp
$(FDC_BUILD)/stamps/$(1).sum: $(2) FORCE | $(FDC_BUILD)/stamps
	@{ echo "LANES=$(LANES)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,tools/synth.tcl tools/tools.mk flow/flow.mk flow/settings.tcl $(CONSTRAINTS) $(RTL_FILES)))
$(eval $(call content_stamp,floorplan,$(LOAD) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/pins/fdc.pins $(SYNTH_NETLIST)))
$(eval $(call content_stamp,grid,$(LOAD) flow/scripts/grid.tcl flow/scripts/check_supply.tcl $(FLOORPLAN_DB)))
$(eval $(call content_stamp,place,$(LOAD) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/check_supply.tcl $(GRID_DB)))
$(eval $(call content_stamp,detail,$(LOAD) flow/scripts/detail.tcl flow/scripts/check_supply.tcl $(PLACE_DB)))

# Synthesis
$(SYNTH_NETLIST): $(FDC_BUILD)/stamps/synth.sum
	rm -rf $(@D) && mkdir -p $(@D)
	mkdir -p $(@D)/rtl && cp $(RTL_FILES) $(@D)/rtl/
	printf '$(@D)/rtl/%s\n' $(notdir $(RTL_FILES)) > $(@D)/rtl.f
	$(SYNTHESIZE) $(@D) $(LANES) $$(cat $(@D)/rtl.f) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -m1 ' cells$$' $(@D)/cells.rpt

# Floorplan, scan flops and pins
$(FLOORPLAN_DB): $(FDC_BUILD)/stamps/floorplan.sum
	mkdir -p $(@D)
	FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_OUTPUT_DB=$@.new FLOW_OUTPUT_DIR=$(@D) $(LAYOUT) flow/scripts/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	$(call check_constraint_log,$(@D)/floorplan.log)
	grep '^floorplan:' $(@D)/floorplan.log
	mv $@.new $@

# Power grid
$(GRID_DB): $(FDC_BUILD)/stamps/grid.sum
	mkdir -p $(@D)
	FLOW_INPUT_DB=$(FLOORPLAN_DB) FLOW_OUTPUT_DB=$@.new FLOW_OUTPUT_DIR=$(@D) $(LAYOUT) flow/scripts/grid.tcl > $(@D)/grid.log 2>&1 || { tail -20 $(@D)/grid.log; exit 1; }
	$(call check_constraint_log,$(@D)/grid.log)
	mv $@.new $@

# Global placement and scan chains
$(PLACE_DB): $(FDC_BUILD)/stamps/place.sum
	mkdir -p $(@D)
	FLOW_INPUT_DB=$(GRID_DB) FLOW_OUTPUT_DB=$@.new $(LAYOUT) flow/scripts/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	$(call check_constraint_log,$(@D)/place.log)
	grep '^scan:' $(@D)/place.log
	mv $@.new $@

# Repair, detailed placement, placed timing and checks
$(DETAIL_DB): $(FDC_BUILD)/stamps/detail.sum
	mkdir -p $(@D)
	FLOW_INPUT_DB=$(PLACE_DB) FLOW_OUTPUT_DB=$@.new FLOW_OUTPUT_DIR=$(@D) $(LAYOUT) flow/scripts/detail.tcl > $(@D)/detail.log 2>&1 || { tail -20 $(@D)/detail.log; exit 1; }
	$(call check_constraint_log,$(@D)/detail.log)
	cat $(@D)/summary.rpt
	mv $@.new $@

$(PLACED_DEF) $(PLACED_NETLIST): $(DETAIL_DB)

$(FDC_BUILD)/detail/fdc.png: $(PLACED_DEF) flow/scripts/picture.tcl
	FLOW_DEF=$(PLACED_DEF) FLOW_PICTURE=$@ $(PICTURE) flow/scripts/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# The flow's last netlist against the RTL, as synthesis read it
equivalence: $(PLACED_NETLIST)
	$(call run_equivalence,$(PLACED_NETLIST),$(FDC_BUILD)/synth/stages)

# Constraints and taps of the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/fdc.toml --early $(PLACED_DEF)

# Floorplan and scan targets of the placed design
floorplan-check: $(PLACED_DEF)
	FLOW_PHASE=floorplan FLOW_DEF=$(FDC_BUILD)/floorplan/fdc.def $(LAYOUT_CHECK) flow/checks/floorplan_targets.tcl
	FLOW_PHASE=placed FLOW_DEF=$(PLACED_DEF) $(LAYOUT_CHECK) flow/checks/floorplan_targets.tcl

# The same check on broken settings and a swapped pin order must fail
FLOOR_CASES = tests/cases/floorplan_targets
floorplan-check-fails: $(PLACED_DEF)
	! FLOW_SETTINGS=$(FLOOR_CASES)/wrong_settings.tcl FLOW_PHASE=floorplan FLOW_DEF=$(FDC_BUILD)/floorplan/fdc.def $(LAYOUT_CHECK) flow/checks/floorplan_targets.tcl
	! FLOW_SETTINGS=$(FLOOR_CASES)/wrong_settings.tcl FLOW_PINS=$(FLOOR_CASES)/swapped_sides.pins FLOW_PHASE=placed FLOW_DEF=$(PLACED_DEF) $(LAYOUT_CHECK) flow/checks/floorplan_targets.tcl

# Feed points for the drop analysis, for the [power] table of signoff/fdc.toml
power-sources: $(GRID_DB)
	FLOW_DEF=$(FDC_BUILD)/grid/fdc.def FLOW_POWER=$(FDC_BUILD)/grid/power.toml $(LAYOUT_CHECK) flow/scripts/power_sources.tcl > $(FDC_BUILD)/grid/power.log 2>&1
	cat $(FDC_BUILD)/grid/power.toml

flow-ci: detail equivalence early floorplan-check floorplan-check-fails

FORCE:
