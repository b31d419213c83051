# Make rules of revision B, an ECO on the routed database of revision A.
# Included by the top Makefile after flow/flow.mk, whose kit paths, GDS
# inputs and tool commands it uses.

FDC_BUILD ?= build/fdc
ECO_BUILD ?= build/eco
ECO_BASE ?= $(FDC_BUILD)/final/fdc.odb
ECO_BASE_DEF ?= $(ECO_BASE:.odb=.def)
ECO_HOOKS ?= tools/eco_hooks.tcl
ECO_ALLOWANCE ?= 0.04

ECO_DB = $(ECO_BUILD)/fdc.odb
ECO_DEF = $(ECO_BUILD)/fdc.def
ECO_GDS = $(ECO_BUILD)/fdc.gds
ECO_START_DEF = $(ECO_BUILD)/start/fdc.def
ECO_INPUTS = eco/scripts/eco.tcl eco/scripts/south_pins.tcl eco/pins/fdc.pins eco/constraints/func.sdc eco/constraints/shift.sdc \
    flow/constraints/crossings.sdc flow/settings.tcl flow/scripts/load.tcl flow/scripts/timing_reports.tcl \
    flow/scripts/check_supply.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS) $(ECO_BASE) $(ECO_BASE_DEF)
CELL_CHANGES = python3 eco/checks/cell_changes.py $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --allowance $(ECO_ALLOWANCE)

.PHONY: eco eco-count eco-count-fails eco-trial-route eco-views eco-release-views eco-handoff eco-clock-check signoff-eco-scripts scan-shift-eco reset-4state-eco

eco: $(ECO_DB) $(ECO_GDS)

# Content stamp: the ECO redoes only when a script, setting, constraint or
# the base database changes
$(ECO_BUILD)/stamps:
	mkdir -p $@

$(ECO_BUILD)/stamps/eco.sum: $(ECO_INPUTS) FORCE | $(ECO_BUILD)/stamps
	@{ echo "ECO_BASE=$(ECO_BASE)"; sha256sum $(ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs changed"; fi

# Pins, rerouted nets and repairs on the base, and revision B's database,
# DEF, netlist, SPEF and timing. The base's DEF is kept beside it as the
# start that the cell count and sign-off's frozen check compare against.
$(ECO_DB): $(ECO_BUILD)/stamps/eco.sum
	mkdir -p $(@D)/start
	cp $(ECO_BASE_DEF) $(ECO_START_DEF)
	FLOW_INPUT_DB=$(ECO_BASE) ECO_TOOL_HOOKS=$(ECO_HOOKS) ECO_OUTPUT_DB=$@.new ECO_OUTPUT_DIR=$(@D) \
	    $(LAYOUT) eco/scripts/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	$(call check_constraint_log,$(@D)/eco.log)
	grep '^eco:' $(@D)/eco.log
	cat $(@D)/summary.rpt $(@D)/metrology.rpt
	mv $@.new $@

$(ECO_DEF) $(ECO_BUILD)/fdc.v $(ECO_BUILD)/fdc.spef $(ECO_START_DEF): $(ECO_DB)

# GDS, merged as the flow's final GDS is
$(ECO_GDS): $(ECO_DEF) flow/scripts/gds.py
	klayout -zz -r flow/scripts/gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(LAYOUT_LEFS)" \
	    -rd layouts="$(KIT_LAYOUTS)" -rd def_file=$(ECO_DEF) -rd gds_file=$(@D)/fdc.new.gds \
	    -rd empty_ok='RM_IHPSG13_.*BITKIT.*' > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log
	mv $(@D)/fdc.new.gds $@

# Standard cells added, removed, resized or moved against the allowance
eco-count: $(ECO_DEF)
	$(CELL_CHANGES) --base $(ECO_START_DEF) --revised $(ECO_DEF) --list $(ECO_BUILD)/cell_changes.txt

# The count must fail on a layout with 6% of its cells moved, and by the
# allowance, not by an error (exit 2)
eco-count-fails:
	$(CELL_CHANGES) --base tests/cases/eco/base.def --revised tests/cases/eco/moved.def; test $$? -eq 1

# The base placement routed globally with the metrology pins on the south
# edge, for the overflow and the moved pins' slack before the ECO
eco-trial-route: $(FDC_BUILD)/repair/fdc.odb eco/scripts/trial_route.tcl eco/scripts/south_pins.tcl
	mkdir -p $(ECO_BUILD)/trial
	FLOW_INPUT_DB=$(FDC_BUILD)/repair/fdc.odb ECO_OUTPUT_DIR=$(ECO_BUILD)/trial \
	    $(LAYOUT) eco/scripts/trial_route.tcl > $(ECO_BUILD)/trial/trial.log 2>&1 || { tail -20 $(ECO_BUILD)/trial/trial.log; exit 1; }
	grep 'GRT-9038' $(ECO_BUILD)/trial/trial.log | tail -1
	grep '^trial:' $(ECO_BUILD)/trial/trial.log

# Hand-off views of revision B, as make views writes revision A's: the
# timing models from revision B's mission-mode constraints without the
# driving cells, one session per corner
ECO_VIEWS = $(ECO_BUILD)/views
$(ECO_VIEWS)/view.sdc: eco/constraints/func.sdc flow/constraints/crossings.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' eco/constraints/func.sdc > $@
	cat flow/constraints/crossings.sdc >> $@

$(ECO_VIEWS)/fdc_%.lib $(ECO_VIEWS)/fdc_%.spef: $(ECO_DB) $(ECO_VIEWS)/view.sdc flow/scripts/views.tcl
	FLOW_CORNER=$* FLOW_INPUT_DB=$(ECO_DB) FLOW_VIEW_SDC=$(ECO_VIEWS)/view.sdc FLOW_OUTPUT_DIR=$(ECO_VIEWS) \
	    $(LAYOUT) flow/scripts/views.tcl > $(ECO_VIEWS)/views_$*.log 2>&1 || { tail -20 $(ECO_VIEWS)/views_$*.log; exit 1; }

$(ECO_VIEWS)/fdc.lef: $(ECO_VIEWS)/fdc_slow.lib
	test -f $@

eco-views: $(ECO_VIEWS)/fdc.lef $(ECO_VIEWS)/fdc_slow.lib $(ECO_VIEWS)/fdc_fast.lib

$(ECO_VIEWS)/release/fdc.lef: $(ECO_VIEWS)/fdc.lef
	$(call release_view,$<,$@,B,abstract)
$(ECO_VIEWS)/release/fdc_%.lib: $(ECO_VIEWS)/fdc_%.lib
	$(call release_view,$<,$@,B,timing model at the $* corner)
eco-release-views: $(ECO_VIEWS)/release/fdc.lef $(ECO_VIEWS)/release/fdc_slow.lib $(ECO_VIEWS)/release/fdc_fast.lib

eco-handoff: eco-views eco-release-views $(ECO_GDS)
	cp $(ECO_BUILD)/fdc.v $(ECO_GDS) $(ECO_DB) eco/pins/fdc.pins $(ECO_VIEWS)/
	for run in $(HANDOFF_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_INPUT_DB=$(ECO_DB) FLOW_SPEF=$(ECO_VIEWS)/fdc_$$corner.spef \
	        FLOW_MODE_SDC="eco/constraints/$$mode.sdc flow/constraints/crossings.sdc" \
	        FLOW_OUTPUT_DIR=$(ECO_VIEWS) $(LAYOUT) flow/scripts/handoff_sdc.tcl > $(ECO_VIEWS)/handoff_$$run.log 2>&1 \
	        || { tail -20 $(ECO_VIEWS)/handoff_$$run.log; exit 1; }; \
	    grep '^handoff:' $(ECO_VIEWS)/handoff_$$run.log; \
	done

# Revision B's plain constraints timed against its own, as for revision A
.PHONY: eco-handoff-sdc-check
ECO_HANDOFF_SDC_MODE_FILES = eco/constraints/%.sdc flow/constraints/crossings.sdc
eco-handoff-sdc-check:
	$(call handoff_sdc_check,$(ECO_DB),$(ECO_VIEWS),$(ECO_HANDOFF_SDC_MODE_FILES),$(ECO_BUILD)/checks/handoff_sdc)

# The project's own checks on revision B: clock insertion and skew, scan
# shift through its netlist's chains, the four-state reset and the pixel
# latency of the bench in its sign-off run
eco-clock-check: $(ECO_VIEWS)/fdc_slow.spef $(ECO_VIEWS)/fdc_fast.spef
	$(call clock_check,$(ECO_DEF),$(ECO_VIEWS),$(ECO_BUILD)/checks)

scan-shift-eco: $(ECO_BUILD)/fdc.v tests/scan/trace_chains.tcl tests/scan/scan_tb.sv
	$(call scan_shift,$(ECO_BUILD)/fdc.v,$(TESTS_BUILD)/scan/eco)

reset-4state-eco: $(ECO_BUILD)/fdc.v tests/reset/reset_tb.sv
	$(call reset_run,$(TESTS_BUILD)/reset/eco,$(ECO_BUILD)/fdc.v)

signoff-eco-scripts: eco-clock-check eco-handoff-sdc-check scan-shift-eco reset-4state-eco
	tclsh tests/latency/latency_check.tcl "$$(ls build/signoff/fdc_eco/bench/run.test=workload*.log 2>/dev/null | head -1)"
