# Make rules of release 1.1: the output ceiling, a functional ECO on both
# revisions of release 1.0. Included by the top Makefile after eco/eco.mk.

CEILING_BUILD ?= build/ceiling
CEILING_PATCH = eco/ceiling/ceiling.patch
FROZEN_RTL = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
CEILING_RTL = $(addprefix $(CEILING_BUILD)/rtl/,$(notdir $(FROZEN_RTL)))
CEILING_SYNTH = $(CEILING_BUILD)/synth/fdc.v

.PHONY: ceiling-rtl ceiling-synth

# Patched copy of the frozen RTL
# The copy is made in a scratch folder and a file is replaced only where its
# content changed, so that the stages behind it redo only on a real change.
ceiling-rtl: $(CEILING_RTL)

$(CEILING_RTL): $(CEILING_BUILD)/stamps/rtl.sum

# Each make patches in a scratch folder of its own and renames each changed
# file into place, so that makes side by side neither patch one copy twice
# nor read a file while another make writes it.
$(CEILING_BUILD)/stamps/rtl.sum: $(CEILING_PATCH) $(FROZEN_RTL) FORCE
	scratch=$(CEILING_BUILD)/patch.$$$$ && rm -rf $$scratch && mkdir -p $$scratch $(CEILING_BUILD)/rtl $(@D) \
	    && cp -r rtl $$scratch/ && patch -p1 -s -d $$scratch < $(CEILING_PATCH) \
	    && for file in $$scratch/rtl/*.sv; do \
	        name=$$(basename $$file); cmp -s $$file $(CEILING_BUILD)/rtl/$$name \
	            || { cp $$file $(CEILING_BUILD)/rtl/.$$name.$$$$ && mv $(CEILING_BUILD)/rtl/.$$name.$$$$ $(CEILING_BUILD)/rtl/$$name; }; \
	    done && rm -rf $$scratch
	@new=$@.new.$$$$; sha256sum $(CEILING_RTL) > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "ceiling-rtl: patched RTL changed"; fi

# The patched RTL synthesized with release 1.0's synthesis script and
# settings, as the flow's own synthesis stage in a build folder of its own
# The stage's own stamp decides whether it runs, as in the flow. The
# synthesis make below is this one with the patched build folder, where the
# flow's own rule makes the file, so the rule stands only outside it.
ceiling-synth: $(CEILING_SYNTH)

ifneq ($(abspath $(SYNTH_NETLIST)),$(abspath $(CEILING_SYNTH)))
$(CEILING_SYNTH): $(CEILING_RTL) FORCE
	$(MAKE) --no-print-directory synth FDC_BUILD=$(CEILING_BUILD) RTL_FILES="$(CEILING_RTL)"
endif

# Functional patch and ECO of one revision
# $(call ceiling_revision,LETTER,START_DB,START_NETLIST,MODE_SDC_DIR)
# The patch is computed against each revision's own database, since the
# nets it reuses must stand there.
LIBERTY_FOR_PATCH = $(SLOW_LIB) $(MACRO_SLOW_LIBS)
CEILING_INPUTS = eco/ceiling/scripts/functional_eco.tcl eco/ceiling/scripts/patch_cones.py eco/ceiling/scripts/check_patch.py \
    flow/constraints/crossings.sdc flow/constraints/func.sdc flow/constraints/shift.sdc \
    eco/constraints/func.sdc eco/constraints/shift.sdc flow/settings.tcl flow/scripts/load.tcl \
    flow/scripts/timing_reports.tcl flow/scripts/check_supply.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS)

define ceiling_revision
CEILING_$(1) = $(CEILING_BUILD)/$(1)

$(CEILING_BUILD)/$(1)/stamps/eco.sum: $(CEILING_INPUTS) $(2) $(3) $(CEILING_SYNTH) $(FDC_BUILD)/synth/fdc.v FORCE
	@mkdir -p $$(@D)
	@{ echo "start $(2) constraints $(4)"; sha256sum $(CEILING_INPUTS) $(2) $(3) $(CEILING_SYNTH) $(FDC_BUILD)/synth/fdc.v; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "ceiling $(1): inputs changed"; fi

$(CEILING_BUILD)/$(1)/fdc.odb: $(CEILING_BUILD)/$(1)/stamps/eco.sum
	mkdir -p $$(@D)/start
	cp $(2:.odb=.def) $$(@D)/start/fdc.def
	python3 eco/ceiling/scripts/patch_cones.py --old $(FDC_BUILD)/synth/fdc.v --new $(CEILING_SYNTH) --database $(3) \
	    $$(foreach lib,$$(LIBERTY_FOR_PATCH),--lib $$(lib)) --out $$(@D)/patch.tcl --report $$(@D)/patch.rpt
	FLOW_INPUT_DB=$(2) ECO_PATCH=$$(@D)/patch.tcl $(if $(4),ECO_MODE_SDC_DIR=$(4)) ECO_TOOL_HOOKS=$(ECO_HOOKS) \
	    ECO_OUTPUT_DB=$$@.new ECO_OUTPUT_DIR=$$(@D) \
	    $$(LAYOUT) eco/ceiling/scripts/functional_eco.tcl > $$(@D)/eco.log 2>&1 || { tail -20 $$(@D)/eco.log; exit 1; }
	$$(call check_constraint_log,$$(@D)/eco.log)
	grep '^eco:' $$(@D)/eco.log | grep -v stitched | grep -v ' on clknet'
	cat $$(@D)/summary.rpt
	$$(CHECK_PATCH) --synthesized $$(CURDIR)/$(CEILING_SYNTH) --edited $$(CURDIR)/$$(@D)/fdc.v --report $$(CURDIR)/$$(@D)/check_patch.rpt
	mv $$@.new $$@

$(CEILING_BUILD)/$(1)/fdc.def $(CEILING_BUILD)/$(1)/fdc.v $(CEILING_BUILD)/$(1)/fdc_slow.spef $(CEILING_BUILD)/$(1)/fdc_fast.spef: $(CEILING_BUILD)/$(1)/fdc.odb

$(CEILING_BUILD)/$(1)/fdc.gds: $(CEILING_BUILD)/$(1)/fdc.def flow/scripts/gds.py
	klayout -zz -r flow/scripts/gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(LAYOUT_LEFS)" \
	    -rd layouts="$(KIT_LAYOUTS)" -rd def_file=$$< -rd gds_file=$$(@D)/fdc.new.gds \
	    -rd empty_ok='RM_IHPSG13_.*BITKIT.*' > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
	tail -1 $$(@D)/gds.log
	mv $$(@D)/fdc.new.gds $$@
endef

$(eval $(call ceiling_revision,a,$(FINAL_DB),$(FINAL_NETLIST),))
$(eval $(call ceiling_revision,b,$(ECO_DB),$(ECO_BUILD)/fdc.v,eco/constraints))

.PHONY: ceiling-eco ceiling-eco-a ceiling-eco-b
ceiling-eco-a: $(CEILING_BUILD)/a/fdc.odb $(CEILING_BUILD)/a/fdc.gds
ceiling-eco-b: $(CEILING_BUILD)/b/fdc.odb $(CEILING_BUILD)/b/fdc.gds
ceiling-eco: ceiling-eco-a ceiling-eco-b

# Hand-off, own checks and sign-off of one revision of release 1.1
# $(call ceiling_release,LETTER,NAME,MODE_SDC_DIR,CONFIG)
define ceiling_release
$(CEILING_BUILD)/$(1)/views/view.sdc: $(3)/func.sdc flow/constraints/crossings.sdc
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $(3)/func.sdc > $$@
	cat flow/constraints/crossings.sdc >> $$@

$(CEILING_BUILD)/$(1)/views/fdc_%.lib $(CEILING_BUILD)/$(1)/views/fdc_%.spef: $(CEILING_BUILD)/$(1)/fdc.odb $(CEILING_BUILD)/$(1)/views/view.sdc flow/scripts/views.tcl
	FLOW_CORNER=$$* FLOW_INPUT_DB=$(CEILING_BUILD)/$(1)/fdc.odb FLOW_VIEW_SDC=$(CEILING_BUILD)/$(1)/views/view.sdc \
	    FLOW_OUTPUT_DIR=$(CEILING_BUILD)/$(1)/views \
	    $$(LAYOUT) flow/scripts/views.tcl > $(CEILING_BUILD)/$(1)/views/views_$$*.log 2>&1 || { tail -20 $(CEILING_BUILD)/$(1)/views/views_$$*.log; exit 1; }

$(CEILING_BUILD)/$(1)/views/fdc.lef: $(CEILING_BUILD)/$(1)/views/fdc_slow.lib
	test -f $$@

.SECONDARY: $(CEILING_BUILD)/$(1)/views/fdc_slow.lib $(CEILING_BUILD)/$(1)/views/fdc_fast.lib \
    $(CEILING_BUILD)/$(1)/views/fdc_slow.spef $(CEILING_BUILD)/$(1)/views/fdc_fast.spef

$(CEILING_BUILD)/$(1)/views/release/fdc.lef: $(CEILING_BUILD)/$(1)/views/fdc.lef
	$$(call release_view,$$<,$$@,$(2) of release 1.1,abstract)
$(CEILING_BUILD)/$(1)/views/release/fdc_%.lib: $(CEILING_BUILD)/$(1)/views/fdc_%.lib
	$$(call release_view,$$<,$$@,$(2) of release 1.1,timing model at the $$* corner)

.PHONY: ceiling-handoff-$(1) ceiling-count-$(1) ceiling-clock-check-$(1) ceiling-scan-shift-$(1) ceiling-reset-$(1) ceiling-handoff-sdc-check-$(1) ceiling-scripts-$(1) signoff-ceiling-run-$(1)
ceiling-handoff-$(1): $(CEILING_BUILD)/$(1)/views/release/fdc.lef $(CEILING_BUILD)/$(1)/views/release/fdc_slow.lib \
    $(CEILING_BUILD)/$(1)/views/release/fdc_fast.lib $(CEILING_BUILD)/$(1)/fdc.gds
	cp $(CEILING_BUILD)/$(1)/fdc.v $(CEILING_BUILD)/$(1)/fdc.gds $(CEILING_BUILD)/$(1)/views/
	for run in $(HANDOFF_RUNS); do \
	    mode=$$$${run%_*}; corner=$$$${run#*_}; \
	    FLOW_MODE=$$$$mode FLOW_CORNER=$$$$corner FLOW_INPUT_DB=$(CEILING_BUILD)/$(1)/fdc.odb \
	        FLOW_SPEF=$(CEILING_BUILD)/$(1)/views/fdc_$$$$corner.spef \
	        FLOW_MODE_SDC="$(3)/$$$$mode.sdc flow/constraints/crossings.sdc" FLOW_OUTPUT_DIR=$(CEILING_BUILD)/$(1)/views \
	        $$(LAYOUT) flow/scripts/handoff_sdc.tcl > $(CEILING_BUILD)/$(1)/views/handoff_$$$$run.log 2>&1 \
	        || { tail -20 $(CEILING_BUILD)/$(1)/views/handoff_$$$$run.log; exit 1; }; \
	    grep '^handoff:' $(CEILING_BUILD)/$(1)/views/handoff_$$$$run.log; \
	done

# Standard cells added, removed, resized or moved against release 1.0's
# database of the revision, at most 4% of its placed standard cells
ceiling-count-$(1): $(CEILING_BUILD)/$(1)/fdc.def
	$$(CELL_CHANGES) --base $(CEILING_BUILD)/$(1)/start/fdc.def --revised $(CEILING_BUILD)/$(1)/fdc.def \
	    --list $(CEILING_BUILD)/$(1)/cell_changes.txt

ceiling-handoff-sdc-check-$(1):
	$$(call handoff_sdc_check,$(CEILING_BUILD)/$(1)/fdc.odb,$(CEILING_BUILD)/$(1)/views,$(3)/%.sdc flow/constraints/crossings.sdc,$(CEILING_BUILD)/$(1)/checks/handoff_sdc)

ceiling-clock-check-$(1): $(CEILING_BUILD)/$(1)/views/fdc_slow.spef $(CEILING_BUILD)/$(1)/views/fdc_fast.spef
	$$(call clock_check,$(CEILING_BUILD)/$(1)/fdc.def,$(CEILING_BUILD)/$(1)/views,$(CEILING_BUILD)/$(1)/checks)

ceiling-scan-shift-$(1): $(CEILING_BUILD)/$(1)/fdc.v tests/scan/trace_chains.tcl tests/scan/scan_tb.sv
	$$(call scan_shift,$(CEILING_BUILD)/$(1)/fdc.v,$$(TESTS_BUILD)/scan/ceiling_$(1))

ceiling-reset-$(1): $(CEILING_BUILD)/$(1)/fdc.v tests/reset/reset_tb.sv
	$$(call reset_run,$$(TESTS_BUILD)/reset/ceiling_$(1),$(CEILING_BUILD)/$(1)/fdc.v)

ceiling-scripts-$(1): ceiling-count-$(1) ceiling-clock-check-$(1) ceiling-handoff-sdc-check-$(1) ceiling-scan-shift-$(1) ceiling-reset-$(1) ceiling-equivalence-$(1)
	tclsh tests/latency/latency_check.tcl "$$$$(ls build/signoff/$(4)/bench/run.test=workload*.log 2>/dev/null | head -1)"

signoff-ceiling-run-$(1): ceiling-rtl ceiling-eco-$(1) ceiling-handoff-$(1)
	mkdir -p build/signoff
	$$(SIGNOFF) run signoff/$(4).toml $$(SIGNOFF_FLAGS) --out build/signoff/$(4); echo $$$$? > build/signoff/$(4).status
endef

$(eval $(call ceiling_release,a,A,flow/constraints,fdc_1_1))
$(eval $(call ceiling_release,b,B,eco/constraints,fdc_eco_1_1))

.PHONY: signoff-ceiling
signoff-ceiling:
	$(MAKE) --no-print-directory signoff-ceiling-run-a signoff-ceiling-run-b
	$(MAKE) --no-print-directory -k ceiling-scripts-a ceiling-scripts-b
	test "$$(cat build/signoff/fdc_1_1.status)" = 0
	test "$$(cat build/signoff/fdc_eco_1_1.status)" = 0

# Placement of each revision with the cells that the ECO added
.PHONY: ceiling-pictures
$(CEILING_BUILD)/%/changes.png: $(CEILING_BUILD)/%/fdc.def $(CEILING_BUILD)/%/cell_changes.txt eco/ceiling/scripts/change_picture.py flow/scripts/unit_picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$(@D)/units.png $(PICTURE) flow/scripts/unit_picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	python3 eco/ceiling/scripts/change_picture.py $(@D)/units.boxes $(@D)/cell_changes.txt $@
ceiling-pictures: $(CEILING_BUILD)/a/changes.png $(CEILING_BUILD)/b/changes.png
.SECONDARY: $(CEILING_BUILD)/a/cell_changes.txt $(CEILING_BUILD)/b/cell_changes.txt

# The edited netlist against the patched RTL's synthesized netlist at every
# register, macro and clock gate input and output port, on random patterns,
# ahead of sign-off's proof. Release 1.0's own netlist must fail it.
CHECK_PATCH = cd eco/ceiling/scripts && python3 check_patch.py $(foreach lib,$(LIBERTY_FOR_PATCH),--lib $(lib)) --inserted scan_out
.PHONY: ceiling-check-patch-fails
ceiling-check-patch-fails:
	mkdir -p $(CEILING_BUILD)/fails
	$(CHECK_PATCH) --synthesized $(CURDIR)/$(CEILING_SYNTH) --edited $(CURDIR)/$(FINAL_NETLIST) --report $(CURDIR)/$(CEILING_BUILD)/fails/check_patch.rpt; test $$? -eq 1
	grep -q 'missing u_pixel_out.beat_ceiling' $(CEILING_BUILD)/fails/check_patch.rpt
	grep -q 'differs u_pixel_out.pix_out_data' $(CEILING_BUILD)/fails/check_patch.rpt

# The edited netlist against the patched RTL, by the project's equivalence
# checker with the hints of the patched RTL's synthesis
.PHONY: ceiling-equivalence-a ceiling-equivalence-b
ceiling-equivalence-a ceiling-equivalence-b: FDC_BUILD = $(CEILING_BUILD)
ceiling-equivalence-a: EQUIV_DIR = $(realpath $(CEILING_BUILD))/a/equivalence
ceiling-equivalence-b: EQUIV_DIR = $(realpath $(CEILING_BUILD))/b/equivalence
ceiling-equivalence-a:
	$(call run_equivalence,$(CEILING_BUILD)/a/fdc.v,$(CEILING_BUILD)/synth/stages)
ceiling-equivalence-b:
	$(call run_equivalence,$(CEILING_BUILD)/b/fdc.v,$(CEILING_BUILD)/synth/stages)
