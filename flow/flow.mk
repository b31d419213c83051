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

# A speed grade gives its own settings file, constraints (func, shift and
# crossings, in that order), pin order and floorplan inputs
CONSTRAINTS ?= flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/crossings.sdc
GRADE_SETTINGS ?=
PIN_ORDER ?= flow/pins/fdc.pins
FLOORPLAN_INPUTS ?= flow/pins/fdc.pins
ifneq ($(GRADE_SETTINGS),)
export FLOW_GRADE_SETTINGS := $(GRADE_SETTINGS)
endif
# A second placement of the same netlist, in a build folder of its own
PLACEMENT_SEED ?=
ifneq ($(PLACEMENT_SEED),)
export FLOW_PLACEMENT_SEED := $(PLACEMENT_SEED)
endif
LOAD = flow/settings.tcl $(GRADE_SETTINGS) flow/scripts/load.tcl $(LAYOUT_HOOKS) $(CONSTRAINTS)
REPORTS = flow/scripts/timing_reports.tcl flow/scripts/check_supply.tcl

SYNTH_NETLIST = $(FDC_BUILD)/synth/fdc.v
FLOORPLAN_DB = $(FDC_BUILD)/floorplan/fdc.odb
GRID_DB = $(FDC_BUILD)/grid/fdc.odb
PLACE_DB = $(FDC_BUILD)/place/fdc.odb
DETAIL_DB = $(FDC_BUILD)/detail/fdc.odb
PLACED_DEF = $(FDC_BUILD)/detail/fdc.def
PLACED_NETLIST = $(FDC_BUILD)/detail/fdc.v
CTS_DB = $(FDC_BUILD)/cts/fdc.odb
REPAIR_DB = $(FDC_BUILD)/repair/fdc.odb
GROUTE_DB = $(FDC_BUILD)/groute/fdc.odb
DROUTE_DB = $(FDC_BUILD)/droute/fdc.odb
FINAL_DB = $(FDC_BUILD)/final/fdc.odb
FINAL_DEF = $(FDC_BUILD)/final/fdc.def
FINAL_NETLIST = $(FDC_BUILD)/final/fdc.v
FINAL_GDS = $(FDC_BUILD)/final/fdc.gds
VIEWS = $(FDC_BUILD)/views

.PHONY: unit-picture release-views signoff-eco-run
.PHONY: synth floorplan grid place detail cts repair groute droute final gds views picture clock-check clock-check-fails handoff signoff-release-1.0 signoff-run signoff-scripts placed-picture equivalence early floorplan-check floorplan-check-fails power-sources flow-ci FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
grid: $(GRID_DB)
place: $(PLACE_DB)
detail: $(DETAIL_DB)
cts: $(CTS_DB)
repair: $(REPAIR_DB)
groute: $(GROUTE_DB)
droute: $(DROUTE_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)
views: $(VIEWS)/fdc.lef $(VIEWS)/fdc_slow.lib $(VIEWS)/fdc_fast.lib
picture: $(FDC_BUILD)/final/fdc.png
placed-picture: $(FDC_BUILD)/detail/fdc.png

# Content stamps
$(FDC_BUILD)/stamps:
	mkdir -p $@

define content_stamp
$(FDC_BUILD)/stamps/$(1).sum: $(2) FORCE | $(FDC_BUILD)/stamps
	@{ echo "LANES=$(LANES)$(if $(PLACEMENT_SEED), SEED=$(PLACEMENT_SEED))"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,tools/synth.tcl tools/tools.mk flow/flow.mk flow/settings.tcl $(GRADE_SETTINGS) $(CONSTRAINTS) $(RTL_FILES)))
$(eval $(call content_stamp,floorplan,$(LOAD) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/unit_region.tcl $(FLOORPLAN_INPUTS) $(SYNTH_NETLIST)))
$(eval $(call content_stamp,grid,$(LOAD) flow/scripts/grid.tcl flow/scripts/check_supply.tcl $(FLOORPLAN_DB)))
$(eval $(call content_stamp,place,$(LOAD) flow/scripts/place.tcl flow/scripts/spares.tcl flow/scripts/scan_stitch.tcl flow/scripts/check_supply.tcl $(GRID_DB)))
$(eval $(call content_stamp,detail,$(LOAD) flow/scripts/detail.tcl flow/scripts/check_supply.tcl $(PLACE_DB)))
$(eval $(call content_stamp,cts,$(LOAD) flow/scripts/cts.tcl flow/scripts/clock_trunk.tcl flow/scripts/clock_macros.tcl $(REPORTS) $(DETAIL_DB)))
$(eval $(call content_stamp,repair,$(LOAD) flow/scripts/repair.tcl $(REPORTS) $(CTS_DB)))
$(eval $(call content_stamp,groute,$(LOAD) flow/scripts/groute.tcl $(REPORTS) $(REPAIR_DB)))
$(eval $(call content_stamp,droute,$(LOAD) flow/scripts/droute.tcl flow/scripts/check_supply.tcl $(GROUTE_DB)))
$(eval $(call content_stamp,final,$(LOAD) flow/scripts/final.tcl flow/scripts/timing_reports.tcl $(DROUTE_DB)))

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

# Stages behind detailed placement: each reads the one before and writes a
# database, a DEF and its reports into its own folder
define layout_stage
$(2): $(FDC_BUILD)/stamps/$(1).sum
	mkdir -p $$(@D)
	FLOW_INPUT_DB=$(3) FLOW_OUTPUT_DB=$$@.new FLOW_OUTPUT_DIR=$$(@D) $$(LAYOUT) flow/scripts/$(1).tcl > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
	$$(call check_constraint_log,$$(@D)/$(1).log)
	cat $$(@D)/summary.rpt 2>/dev/null || true
	mv $$@.new $$@
endef

# Clock tree, SRAM clock pins moved ahead of their registers
$(eval $(call layout_stage,cts,$(CTS_DB),$(DETAIL_DB)))
# Setup and hold repair at the slow and the fast corner
$(eval $(call layout_stage,repair,$(REPAIR_DB),$(CTS_DB)))
# Global route, repair on its wires, antenna diodes
$(eval $(call layout_stage,groute,$(GROUTE_DB),$(REPAIR_DB)))
# Detailed route and fill cells
$(eval $(call layout_stage,droute,$(DROUTE_DB),$(GROUTE_DB)))
# Final database, DEF, netlist, extraction and timing
$(eval $(call layout_stage,final,$(FINAL_DB),$(DROUTE_DB)))

$(FINAL_DEF) $(FINAL_NETLIST) $(FDC_BUILD)/final/fdc.spef: $(FINAL_DB)

# GDS: the final DEF with the kit's cell and SRAM layouts, merged by KLayout
KIT_LAYOUTS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
$(FINAL_GDS): $(FINAL_DEF) flow/scripts/gds.py
	klayout -zz -r flow/scripts/gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(LAYOUT_LEFS)" \
	    -rd layouts="$(KIT_LAYOUTS)" -rd def_file=$(FINAL_DEF) -rd gds_file=$(@D)/fdc.new.gds \
	    -rd empty_ok='RM_IHPSG13_.*BITKIT.*' > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log
	mv $(@D)/fdc.new.gds $@

# Picture of the routed block for the README, a few hundred KB at most
$(FDC_BUILD)/final/fdc.png: $(FINAL_DEF) flow/scripts/picture.tcl
	FLOW_DEF=$(FINAL_DEF) FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=4.0 $(PICTURE) flow/scripts/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	ls -la $@

# Hand-off views, one session per corner. The timing models are written from
# the mission-mode constraints without the driving cells of the inputs, which
# would otherwise be counted into every arc.
$(VIEWS)/view.sdc: $(CONSTRAINTS)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(firstword $(CONSTRAINTS)) > $@
	cat $(lastword $(CONSTRAINTS)) >> $@

$(VIEWS)/fdc_%.lib $(VIEWS)/fdc_%.spef: $(FINAL_DB) $(VIEWS)/view.sdc flow/scripts/views.tcl
	FLOW_CORNER=$* FLOW_INPUT_DB=$(FINAL_DB) FLOW_VIEW_SDC=$(VIEWS)/view.sdc FLOW_OUTPUT_DIR=$(VIEWS) \
	    $(LAYOUT) flow/scripts/views.tcl > $(VIEWS)/views_$*.log 2>&1 || { tail -20 $(VIEWS)/views_$*.log; exit 1; }

# The slow session writes the abstract too. The check is a recipe so that
# make reads the abstract's new date and remakes what depends on it.
$(VIEWS)/fdc.lef: $(VIEWS)/fdc_slow.lib
	test -f $@

# The abstract and the timing models as they are committed for the hand-off,
# with the tool's header line replaced by the make target that writes them
# $(call release_view,FROM,TO,REVISION,WHAT)
define release_view
	mkdir -p $(dir $(2))
	head -1 $(1) | grep -q 'generated-by' || { echo "release: $(1) has no header line to replace"; exit 1; }
	{ case $(2) in *.lib) echo "/* fdc, revision $(3): $(4), written by make views */";; \
	    *) echo "# fdc, revision $(3): $(4), written by make views";; esac; tail -n +2 $(1); } > $(2)
endef
RELEASE = $(VIEWS)/release
RELEASE_REVISION ?= A
$(RELEASE)/fdc.lef: $(VIEWS)/fdc.lef
	$(call release_view,$<,$@,$(RELEASE_REVISION),abstract)
$(RELEASE)/fdc_%.lib: $(VIEWS)/fdc_%.lib
	$(call release_view,$<,$@,$(RELEASE_REVISION),timing model at the $* corner)
release-views: $(RELEASE)/fdc.lef $(RELEASE)/fdc_slow.lib $(RELEASE)/fdc_fast.lib

# Plain constraints for the integrator, one file for each mode and corner,
# with the port budgets resolved against the routed tree's mean arrival
HANDOFF_RUNS = func_slow func_fast shift_slow shift_fast
handoff: views release-views $(FINAL_GDS) $(FINAL_NETLIST)
	cp $(FINAL_NETLIST) $(FINAL_GDS) $(FINAL_DB) $(PIN_ORDER) $(VIEWS)/
	for run in $(HANDOFF_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_INPUT_DB=$(FINAL_DB) FLOW_SPEF=$(VIEWS)/fdc_$$corner.spef \
	        FLOW_OUTPUT_DIR=$(VIEWS) $(LAYOUT) flow/scripts/handoff_sdc.tcl > $(VIEWS)/handoff_$$run.log 2>&1 \
	        || { tail -20 $(VIEWS)/handoff_$$run.log; exit 1; }; \
	    grep '^handoff:' $(VIEWS)/handoff_$$run.log; \
	done
	ls -la $(VIEWS)

# The plain constraints timed against the block's own, each mode at each
# corner, four sessions side by side at four threads each. MODE_SDC names
# the block's files of a mode, with % for the mode. A session exits 1 when a
# figure lies beyond its limits, and 2 when a figure is missing or the
# session could not complete.
# $(call handoff_sdc_run,DB,SPEF,MODE_SDC,PLAIN_SDC,MODE,CORNER,OUTPUT)
define handoff_sdc_run
FLOW_MODE=$(5) FLOW_CORNER=$(6) FLOW_INPUT_DB=$(1) FLOW_SPEF=$(2) FLOW_MODE_SDC="$(subst %,$(5),$(3))" \
    FLOW_PLAIN_SDC=$(4) FLOW_OUTPUT_DIR=$(7) FLOW_THREADS=4 $(LAYOUT) flow/checks/handoff_sdc_check.tcl > $(7)/$(5)_$(6).log 2>&1
endef

# Every mode and corner of a layout, with the plain SDC and SPEF of its views
# folder, into one report
# $(call handoff_sdc_check,DB,VIEWS,MODE_SDC,OUTPUT)
define handoff_sdc_check
	mkdir -p $(4) && rm -f $(4)/*.rpt $(4)/*.log $(4)/*.status
	for run in $(HANDOFF_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    { $(call handoff_sdc_run,$(1),$(2)/fdc_$${corner}.spef,$(3),$(2)/fdc_$$run.sdc,$${mode},$${corner},$(4)); \
	        echo $$? > $(4)/$$run.status; } & \
	done; wait
	status=0; for run in $(HANDOFF_RUNS); do \
	    grep "^handoff sdc check: $${run%_*} $${run#*_}" $(4)/$$run.log || tail -5 $(4)/$$run.log; \
	    case $$(cat $(4)/$$run.status) in 0) ;; 1) test $$status = 2 || status=1;; *) status=2;; esac; \
	done; \
	verdict=$$(case $$status in 0) echo PASS;; 1) echo "FAIL, figures beyond the limits";; *) echo "ERROR, a figure or a run is missing";; esac); \
	{ echo "Plain hand-off SDC against the block's constraints"; \
	    echo "Layout $(1), plain SDC and SPEF from $(2), block constraints $(3)"; \
	    echo "Slacks in ns, the difference is the plain SDC's less the block constraints'"; \
	    grep -h -m1 '^handoff sdc check: limits:' $(4)/$(firstword $(HANDOFF_RUNS)).log | sed 's/^handoff sdc check: limits: /Limits: /'; echo; \
	    head -2 $(4)/$(firstword $(HANDOFF_RUNS)).rpt; \
	    for run in $(HANDOFF_RUNS); do tail -n +3 $(4)/$$run.rpt; done; \
	    echo; echo "Verdict: $$verdict"; } > $(4)/handoff_sdc.rpt; \
	cat $(4)/handoff_sdc.rpt; exit $$status
endef

.PHONY: handoff-sdc-check handoff-sdc-check-fails
HANDOFF_SDC_MODE_FILES ?= flow/constraints/%.sdc flow/constraints/crossings.sdc
handoff-sdc-check:
	$(call handoff_sdc_check,$(FINAL_DB),$(VIEWS),$(HANDOFF_SDC_MODE_FILES),$(FDC_BUILD)/checks/handoff_sdc)

# The check must fail by its limits (exit 1), not by an error, on copies of
# a plain SDC with met_tready's setup budget 0.2 ns looser (optimistic) and
# 0.2 ns tighter (pessimistic past the output floor), and name that port in
# the row of the highest or the lowest difference
# $(call handoff_sdc_fails_case,CASE,ROW,DB,VIEWS,MODE_SDC,OUTPUT)
define handoff_sdc_fails_case
	mkdir -p $(6)/$(1)
	awk -f tests/cases/handoff_sdc/$(1).awk $(4)/fdc_func_slow.sdc > $(6)/$(1)/fdc_func_slow.sdc
	$(call handoff_sdc_run,$(3),$(4)/fdc_slow.spef,$(5),$(6)/$(1)/fdc_func_slow.sdc,func,slow,$(6)/$(1)); \
	    status=$$?; grep '^handoff sdc check: func' $(6)/$(1)/func_slow.log; test $$status -eq 1
	grep 'setup to outputs ([0-9]*), $(2) met_tready .*FAIL' $(6)/$(1)/func_slow.rpt
endef

HANDOFF_SDC_FAILS = build/tests/handoff_sdc_fails
handoff-sdc-check-fails:
	$(call handoff_sdc_fails_case,early_output,highest,$(FINAL_DB),$(VIEWS),$(HANDOFF_SDC_MODE_FILES),$(HANDOFF_SDC_FAILS))
	$(call handoff_sdc_fails_case,late_output,lowest,$(FINAL_DB),$(VIEWS),$(HANDOFF_SDC_MODE_FILES),$(HANDOFF_SDC_FAILS))

# Placement coloured by unit, with each unit's bounding box
$(FDC_BUILD)/final/fdc_units.png: $(FINAL_DEF) flow/scripts/unit_picture.tcl flow/scripts/unit_picture.py
	FLOW_DEF=$(FINAL_DEF) FLOW_PICTURE=$@ $(PICTURE) flow/scripts/unit_picture.tcl > $(@D)/unit_picture.log 2>&1 || { tail -20 $(@D)/unit_picture.log; exit 1; }
	grep -E '^(unit|unassigned):' $(@D)/unit_picture.log
unit-picture: $(FDC_BUILD)/final/fdc_units.png

# Clock insertion, skew, SRAM advance and clock slew on a final layout, in
# each mode at each corner. The four sessions run side by side.
# $(call clock_check,DEF,VIEWS,CHECKS)
CLOCK_CHECK_RUNS = func_slow func_fast shift_slow shift_fast
define clock_check
	mkdir -p $(3)
	for run in $(CLOCK_CHECK_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    { FLOW_DEF=$(1) FLOW_SPEF=$(2)/fdc_$$corner.spef FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	        $(LAYOUT_CHECK) flow/checks/clock_tree.tcl > $(3)/clock_$$run.log 2>&1; \
	        echo $$? > $(3)/clock_$$run.status; } & \
	done; wait
	status=0; for run in $(CLOCK_CHECK_RUNS); do \
	    grep -E '^clock: .*insertion|FAIL' $(3)/clock_$$run.log; \
	    grep '^clock check' $(3)/clock_$$run.log || status=1; \
	    test "$$(cat $(3)/clock_$$run.status)" = 0 || status=1; \
	done; exit $$status
endef
clock-check: $(VIEWS)/fdc_slow.spef $(VIEWS)/fdc_fast.spef
	$(call clock_check,$(FINAL_DEF),$(VIEWS),$(FDC_BUILD)/checks)

# The same check with limits it can't meet must fail
clock-check-fails: $(VIEWS)/fdc_slow.spef
	mkdir -p $(FDC_BUILD)/checks
	! FLOW_SETTINGS=tests/cases/clock_tree/tight_limits.tcl FLOW_DEF=$(FINAL_DEF) FLOW_SPEF=$(VIEWS)/fdc_slow.spef \
	    FLOW_MODE=func FLOW_CORNER=slow $(LAYOUT_CHECK) flow/checks/clock_tree.tcl > $(FDC_BUILD)/checks/clock_tight.log 2>&1
	grep -E 'FAIL' $(FDC_BUILD)/checks/clock_tight.log | head -5

# Sign-off: both revisions rebuilt to GDS, the ECO included, the sign-off
# command on each configuration, then the project's own scripts on each.
# Further scripts join signoff-scripts and signoff-eco-scripts.
signoff-scripts: clock-check handoff-sdc-check

# The verdicts are kept so that the own scripts run after a failed sign-off
# too. SIGNOFF_FLAGS may add --record.
SIGNOFF_FLAGS ?=
signoff-run: $(FINAL_GDS) handoff
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/fdc.toml $(SIGNOFF_FLAGS) --out build/signoff/fdc; echo $$? > build/signoff/fdc.status

signoff-eco-run: eco eco-handoff
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/fdc_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/fdc_eco; echo $$? > build/signoff/fdc_eco.status

# The scripts read what the sign-off runs and the hand-off wrote, so they
# start once both runs are over, also under make -j
signoff-release-1.0:
	$(MAKE) --no-print-directory signoff-run signoff-eco-run
	$(MAKE) --no-print-directory -k signoff-scripts signoff-eco-scripts
	test "$$(cat build/signoff/fdc.status)" = 0
	test "$$(cat build/signoff/fdc_eco.status)" = 0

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
	FLOW_PINS=$(PIN_ORDER) FLOW_PHASE=floorplan FLOW_DEF=$(FDC_BUILD)/floorplan/fdc.def $(LAYOUT_CHECK) flow/checks/floorplan_targets.tcl
	FLOW_PINS=$(PIN_ORDER) FLOW_PHASE=placed FLOW_DEF=$(PLACED_DEF) $(LAYOUT_CHECK) flow/checks/floorplan_targets.tcl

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
