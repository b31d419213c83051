# Make rules of release 1.4: the blank after a metrology reset in revisions
# A and B, by a functional ECO of each revision's release 1.1 routed
# database. Included by the top Makefile after eco/blank/equivalence.mk.

# Release 1.3's RTL (release 1.1's with the blank patch), patched again in
# a build folder of its own and synthesized with the base's settings and
# constraints at 7.142 ns, apart from the grade's build
FDC14_BUILD ?= build/fdc_1_4
FDC14_DESIGN = eco/blank_ab/design.json
FDC14_RTL = $(addprefix $(FDC14_BUILD)/rtl/,$(notdir $(FROZEN_RTL)))
FDC14_SYNTH = $(FDC14_BUILD)/synth/fdc.v

.PHONY: fdc14-rtl fdc14-synth function-fdc14

fdc14-rtl: $(FDC14_RTL)

$(FDC14_RTL): $(FDC14_BUILD)/stamps/rtl.sum

$(FDC14_BUILD)/stamps/rtl.sum: $(CEILING_PATCH) $(BLANK_PATCH) $(FROZEN_RTL) FORCE
	scratch=$(FDC14_BUILD)/patch.$$$$ && rm -rf $$scratch && mkdir -p $$scratch $(FDC14_BUILD)/rtl $(@D) \
	    && cp -r rtl $$scratch/ && patch -p1 -s -d $$scratch < $(CEILING_PATCH) && patch -p1 -s -d $$scratch < $(BLANK_PATCH) \
	    && for file in $$scratch/rtl/*.sv; do \
	        name=$$(basename $$file); cmp -s $$file $(FDC14_BUILD)/rtl/$$name \
	            || { cp $$file $(FDC14_BUILD)/rtl/.$$name.$$$$ && mv $(FDC14_BUILD)/rtl/.$$name.$$$$ $(FDC14_BUILD)/rtl/$$name; }; \
	    done && rm -rf $$scratch
	@new=$@.new.$$$$; sha256sum $(FDC14_RTL) > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "fdc14-rtl: patched RTL changed"; fi

fdc14-synth: $(FDC14_SYNTH)

ifneq ($(abspath $(SYNTH_NETLIST)),$(abspath $(FDC14_SYNTH)))
$(FDC14_SYNTH): $(FDC14_RTL) FORCE
	$(MAKE) --no-print-directory synth FDC_BUILD=$(FDC14_BUILD) RTL_FILES="$(FDC14_RTL)"
endif

# Release 1.4's bench at 140 MHz
function-fdc14: fdc14-rtl
	$(SIGNOFF) run signoff/fdc_1_4.toml -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff/function-fdc14

# Functional ECO of one revision's release 1.1 routed database
# $(call fdc14_revision,LETTER,EDIT_DIR,START_DIR,MODE_SDC_DIR)
# The plan is made from the start's own netlist and DEF, since release
# 1.1's ceiling cells came from its own ECO in each revision.
FDC14_PLAN = python3 eco/blank_ab/scripts/plan_edit.py $(foreach lib,$(LIBERTY_FOR_PATCH),--lib $(lib)) \
    $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) $(foreach cell,sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1,--fill $(cell))
FDC14_INPUTS = eco/blank_ab/scripts/plan_edit.py eco/ceiling/scripts/patch_cones.py eco/blank_ab/scripts/functional_eco.tcl \
    eco/blank/scripts/touched_layers.py flow/constraints/crossings.sdc flow/constraints/func.sdc flow/constraints/shift.sdc \
    eco/constraints/func.sdc eco/constraints/shift.sdc flow/settings.tcl flow/scripts/load.tcl \
    flow/scripts/timing_reports.tcl flow/scripts/check_supply.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS)

define fdc14_revision
$(2)/stamps/eco.sum: $(FDC14_INPUTS) $(3)/fdc.odb FORCE
	@mkdir -p $$(@D)
	@{ echo "start $(3) constraints $(4)"; sha256sum $(FDC14_INPUTS) $(3)/fdc.odb $(3)/fdc.def $(3)/fdc.v; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "release 1.4 $(1): inputs changed"; fi

$(2)/fdc.odb: $(2)/stamps/eco.sum
	mkdir -p $$(@D)/start
	cp $(3)/fdc.def $(3)/fdc.v $$(@D)/start/
	$$(FDC14_PLAN) --netlist $$(@D)/start/fdc.v --def $$(@D)/start/fdc.def --out $$(@D)/plan.tcl --report $$(@D)/plan.rpt
	FLOW_INPUT_DB=$(3)/fdc.odb ECO_PLAN=$$(@D)/plan.tcl $(if $(4),ECO_MODE_SDC_DIR=$(4)) ECO_TOOL_HOOKS=$(ECO_HOOKS) \
	    ECO_OUTPUT_DB=$$@.new ECO_OUTPUT_DIR=$$(@D) \
	    $$(LAYOUT) eco/blank_ab/scripts/functional_eco.tcl > $$(@D)/eco.log 2>&1 || { tail -20 $$(@D)/eco.log; exit 1; }
	$$(call check_constraint_log,$$(@D)/eco.log)
	grep '^eco:' $$(@D)/eco.log
	cat $$(@D)/edit.rpt $$(@D)/summary.rpt
	python3 eco/blank/scripts/touched_layers.py --start $$(@D)/start/fdc.def --edited $$(@D)/fdc.def \
	    --expected $$(@D)/rerouted_nets.txt --report $$(@D)/touched_layers.rpt
	mv $$@.new $$@

$(2)/fdc.def $(2)/fdc.v $(2)/fdc_slow.spef $(2)/fdc_fast.spef: $(2)/fdc.odb

$(2)/fdc.gds: $(2)/fdc.def flow/scripts/gds.py
	klayout -zz -r flow/scripts/gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(LAYOUT_LEFS)" \
	    -rd layouts="$(KIT_LAYOUTS)" -rd def_file=$$< -rd gds_file=$$(@D)/fdc.new.gds \
	    -rd empty_ok='RM_IHPSG13_.*BITKIT.*' > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
	tail -1 $$(@D)/gds.log
	mv $$(@D)/fdc.new.gds $$@

.PHONY: fdc14-eco-$(1)
fdc14-eco-$(1): $(2)/fdc.odb $(2)/fdc.gds
endef

FDC14_A = $(FDC14_BUILD)/eco
FDC14_B = build/fdc_eco_1_4/eco
$(eval $(call fdc14_revision,a,$(FDC14_A),$(CEILING_BUILD)/a,))
$(eval $(call fdc14_revision,b,$(FDC14_B),$(CEILING_BUILD)/b,eco/constraints))

.PHONY: fdc14-eco
fdc14-eco: fdc14-eco-a fdc14-eco-b

# Equivalence reference of release 1.4: release 1.1's reference with only
# the eight active ceiling next-state cones taken from the patched RTL's
# synthesis
FDC14_REFERENCE = $(FDC14_BUILD)/reference/fdc.v
.PHONY: fdc14-reference fdc14-reference-equivalence fdc14-equivalence-a fdc14-equivalence-b
fdc14-reference: $(FDC14_REFERENCE)

$(FDC14_REFERENCE): $(CEILING_REFERENCE) $(FDC14_SYNTH) $(REFERENCE_INPUTS)
	$(REFERENCE) --start $(CEILING_REFERENCE) --patched $(FDC14_SYNTH) --prefix blank_ --changed-inputs 8 --out $@

# The reference against the patched RTL, by the project's equivalence
# checker. The hints are release 1.0's synthesis, which built all but the
# ceiling's and the blank's cones.
fdc14-reference-equivalence: EQUIV_DIR = $(realpath $(FDC14_BUILD)/reference)/equivalence
fdc14-reference-equivalence: EQUIV_RTL = $(FDC14_BUILD)/synth/rtl.f
fdc14-reference-equivalence: $(FDC14_REFERENCE)
	$(call run_equivalence,$(FDC14_REFERENCE),$(FDC_BUILD)/synth/stages)

# Each edited netlist against the patched RTL, with registers free from a
# reset (FDC14_EQUIV_REGISTERS=paired pairs them by name instead)
FDC14_EQUIV_REGISTERS ?= free
fdc14-equivalence-a fdc14-equivalence-b: EQUIV_RTL = $(FDC14_BUILD)/synth/rtl.f
fdc14-equivalence-a fdc14-equivalence-b: EQUIV_REGISTERS = $(FDC14_EQUIV_REGISTERS)
fdc14-equivalence-a: EQUIV_DIR = $(realpath $(FDC14_A))/equivalence_$(FDC14_EQUIV_REGISTERS)
fdc14-equivalence-b: EQUIV_DIR = $(realpath $(FDC14_B))/equivalence_$(FDC14_EQUIV_REGISTERS)
fdc14-equivalence-a: $(FDC14_A)/fdc.v $(FDC14_SYNTH)
	$(call run_equivalence,$(FDC14_A)/fdc.v,$(FDC14_BUILD)/synth/stages)
fdc14-equivalence-b: $(FDC14_B)/fdc.v $(FDC14_SYNTH)
	$(call run_equivalence,$(FDC14_B)/fdc.v,$(FDC14_BUILD)/synth/stages)

# Sign-off's equiv of each revision's unedited release 1.1 database against
# release 1.4's reference must fail on the eight active ceiling next states
# and on nothing else
.PHONY: fdc14-equiv-unedited-a fdc14-equiv-unedited-b
define fdc14_unedited
fdc14-equiv-unedited-$(1): $(FDC14_REFERENCE)
	rm -rf build/signoff/fdc14-equiv-unedited-$(1)
	$$(SIGNOFF) run signoff/$(2).toml -j $$(SIGNOFF_JOBS) --only equiv -D edited=$(3) \
	    --out build/signoff/fdc14-equiv-unedited-$(1); status=$$$$?; echo "sign-off exit $$$$status"; test $$$$status -ne 0
	cat build/signoff/fdc14-equiv-unedited-$(1)/equiv/points.txt
	diff <(printf 'differs registers %s\n' $(BLANK_CHANGED) | sort) <(sort build/signoff/fdc14-equiv-unedited-$(1)/equiv/points.txt)
endef
$(eval $(call fdc14_unedited,a,fdc_1_4,$(CEILING_BUILD)/a))
$(eval $(call fdc14_unedited,b,fdc_eco_1_4,$(CEILING_BUILD)/b))

# Hand-off, own checks and sign-off of one revision of release 1.4
# $(call fdc14_release,LETTER,EDIT_DIR,NAME,MODE_SDC_DIR,CONFIG,PINS,RELEASE_1_1_HANDOFF)
define fdc14_release
$(2)/views/view.sdc: $(4)/func.sdc flow/constraints/crossings.sdc
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $(4)/func.sdc > $$@
	cat flow/constraints/crossings.sdc >> $$@

# One session per corner
$(2)/views/fdc_%.lib $(2)/views/fdc_%.spef: $(2)/fdc.odb $(2)/views/view.sdc flow/scripts/views.tcl
	FLOW_CORNER=$$* FLOW_INPUT_DB=$(2)/fdc.odb FLOW_VIEW_SDC=$(2)/views/view.sdc FLOW_OUTPUT_DIR=$(2)/views \
	    $$(LAYOUT) flow/scripts/views.tcl > $(2)/views/views_$$*.log 2>&1 || { tail -20 $(2)/views/views_$$*.log; exit 1; }

$(2)/views/fdc.lef: $(2)/views/fdc_slow.lib
	test -f $$@

.SECONDARY: $(2)/views/fdc_slow.lib $(2)/views/fdc_fast.lib $(2)/views/fdc_slow.spef $(2)/views/fdc_fast.spef

$(2)/views/release/fdc.lef: $(2)/views/fdc.lef
	$$(call release_view,$$<,$$@,$(3) of release 1.4,abstract)
$(2)/views/release/fdc_%.lib: $(2)/views/fdc_%.lib
	$$(call release_view,$$<,$$@,$(3) of release 1.4,timing model at the $$* corner)

.PHONY: fdc14-handoff-$(1) fdc14-abstract-pins-$(1) fdc14-count-$(1) fdc14-wiring-fails-$(1) fdc14-clock-check-$(1)
.PHONY: fdc14-handoff-sdc-check-$(1) fdc14-scan-shift-$(1) fdc14-reset-$(1) fdc14-reset-fails-$(1) fdc14-floorplan-check-$(1)
.PHONY: fdc14-latency-$(1) fdc14-scripts-$(1) signoff-fdc14-run-$(1)
fdc14-handoff-$(1): $(2)/views/release/fdc.lef $(2)/views/release/fdc_slow.lib $(2)/views/release/fdc_fast.lib $(2)/fdc.gds
	cp $(2)/fdc.v $(2)/fdc.gds $(2)/fdc.odb $(6) $(2)/plan.tcl eco/blank_ab/scripts/functional_eco.tcl $(2)/views/
	for run in $(HANDOFF_RUNS); do \
	    mode=$$$${run%_*}; corner=$$$${run#*_}; \
	    FLOW_MODE=$$$$mode FLOW_CORNER=$$$$corner FLOW_INPUT_DB=$(2)/fdc.odb FLOW_SPEF=$(2)/views/fdc_$$$$corner.spef \
	        FLOW_MODE_SDC="$(4)/$$$$mode.sdc flow/constraints/crossings.sdc" FLOW_OUTPUT_DIR=$(2)/views \
	        $$(LAYOUT) flow/scripts/handoff_sdc.tcl > $(2)/views/handoff_$$$$run.log 2>&1 \
	        || { tail -20 $(2)/views/handoff_$$$$run.log; exit 1; }; \
	    grep '^handoff:' $(2)/views/handoff_$$$$run.log; \
	done

# The abstract's pins against release 1.1's: only the header line may differ
fdc14-abstract-pins-$(1): $(2)/views/release/fdc.lef
	diff <(tail -n +2 $(7)/fdc.lef) <(tail -n +2 $(2)/views/release/fdc.lef) > $(2)/views/abstract.diff; \
	    status=$$$$?; wc -l < $(2)/views/abstract.diff; test $$$$status -eq 0

# Standard cells added, removed, resized or moved against release 1.1's
# database of the revision (at most 4%), and cumulatively against release
# 1.0's revision A, from which revision B was made by the pin ECO
fdc14-count-$(1): $(2)/fdc.def
	$$(CELL_CHANGES) --base $(2)/start/fdc.def --revised $(2)/fdc.def --list $(2)/cell_changes.txt
	$$(CELL_CHANGES) --base $(FINAL_DEF) --revised $(2)/fdc.def --list $(2)/cell_changes_release_1_0.txt

# The wiring check must fail on a copy of the edited layout with one wire
# of a clock net moved by a track
fdc14-wiring-fails-$(1): $(2)/fdc.def
	mkdir -p $(2)/cases/moved_clock_wire
	awk -f tests/cases/touched_layers/move_clock_wire.awk $(2)/fdc.def > $(2)/cases/moved_clock_wire/fdc.def
	! python3 eco/blank/scripts/touched_layers.py --start $(2)/start/fdc.def --edited $(2)/cases/moved_clock_wire/fdc.def \
	    --expected $(2)/rerouted_nets.txt --report $(2)/cases/moved_clock_wire/touched_layers.rpt > $(2)/cases/moved_clock_wire.log
	grep 'FAIL, 1 nets outside the edit differ, such as clknet_' $(2)/cases/moved_clock_wire.log

fdc14-clock-check-$(1): $(2)/views/fdc_slow.spef $(2)/views/fdc_fast.spef
	$$(call clock_check,$(2)/fdc.def,$(2)/views,$(2)/checks)

fdc14-handoff-sdc-check-$(1):
	$$(call handoff_sdc_check,$(2)/fdc.odb,$(2)/views,$(4)/%.sdc flow/constraints/crossings.sdc,$(2)/checks/handoff_sdc)

fdc14-scan-shift-$(1): $(2)/fdc.v tests/scan/trace_chains.tcl tests/scan/scan_tb.sv
	$$(call scan_shift,$(2)/fdc.v,$$(TESTS_BUILD)/scan/$(5))

# The reset run also holds every active ceiling bit known after reset
fdc14-reset-$(1): $(2)/fdc.v tests/reset/reset_tb.sv
	$$(call reset_run,$$(TESTS_BUILD)/reset/$(5),-DACTIVE_CEILING_NETLIST $(2)/fdc.v)

# The same run must fail on a copy of the edited netlist whose first active
# ceiling bit has lost its next state
fdc14-reset-fails-$(1): $(2)/fdc.v
	mkdir -p $$(TESTS_BUILD)/reset/$(5)_fails
	sed 's/\.D(blank_next_state_0)/.D(blank_next_state_0_open)/' $(2)/fdc.v > $$(TESTS_BUILD)/reset/$(5)_fails/fdc.v
	! grep -q '\.D(blank_next_state_0)' $$(TESTS_BUILD)/reset/$(5)_fails/fdc.v
	! { $$(call reset_run,$$(TESTS_BUILD)/reset/$(5)_fails/run,-DACTIVE_CEILING_NETLIST $$(TESTS_BUILD)/reset/$(5)_fails/fdc.v); } \
	    > $$(TESTS_BUILD)/reset/$(5)_fails.log 2>&1
	grep 'reset: FAIL' $$(TESTS_BUILD)/reset/$(5)_fails.log
	grep -E 'reset: [1-9][0-9]* cycles with an unknown active ceiling bit' $$(TESTS_BUILD)/reset/$(5)_fails.log

fdc14-floorplan-check-$(1): $(2)/fdc.def
	FLOW_PINS=$(6) FLOW_PHASE=placed FLOW_DEF=$(2)/fdc.def $$(LAYOUT_CHECK) flow/checks/floorplan_targets.tcl

fdc14-latency-$(1):
	tclsh tests/latency/latency_check.tcl "$$$$(ls build/signoff/$(5)/bench/run.test=workload*.log 2>/dev/null | head -1)"

FDC14_SCRIPTS_$(1) = fdc14-count-$(1) fdc14-wiring-fails-$(1) fdc14-abstract-pins-$(1) fdc14-clock-check-$(1) \
    fdc14-handoff-sdc-check-$(1) fdc14-scan-shift-$(1) fdc14-reset-$(1) fdc14-reset-fails-$(1) fdc14-floorplan-check-$(1) \
    fdc14-latency-$(1) fdc14-equivalence-$(1) fdc14-equiv-unedited-$(1)
fdc14-scripts-$(1):
	status=0; for script in $$(FDC14_SCRIPTS_$(1)); do \
	    $$(MAKE) --no-print-directory -j1 $$$$script || { echo "$$$$script failed"; status=1; }; \
	done; exit $$$$status

signoff-fdc14-run-$(1): fdc14-rtl fdc14-reference fdc14-eco-$(1) fdc14-handoff-$(1)
	mkdir -p build/signoff
	$$(SIGNOFF) run signoff/$(5).toml $$(SIGNOFF_FLAGS) --out build/signoff/$(5); echo $$$$? > build/signoff/$(5).status
endef

$(eval $(call fdc14_release,a,$(FDC14_A),A,flow/constraints,fdc_1_4,flow/pins/fdc.pins,handoff/release_1_1/revision_a))
$(eval $(call fdc14_release,b,$(FDC14_B),B,eco/constraints,fdc_eco_1_4,eco/pins/fdc.pins,handoff/release_1_1/revision_b))

# The planner must refuse a database that already holds the edit: its cones
# no longer give release 1.1's next state. The stage must refuse a plan whose
# connections the database does not hold.
FDC14_FAILS = $(FDC14_A)/cases
.PHONY: fdc14-plan-fails fdc14-stage-fails
fdc14-plan-fails: $(FDC14_A)/fdc.odb
	mkdir -p $(FDC14_FAILS)
	! $(FDC14_PLAN) --netlist $(FDC14_A)/fdc.v --def $(FDC14_A)/fdc.def --out $(FDC14_FAILS)/plan.tcl \
	    --report $(FDC14_FAILS)/plan.rpt > $(FDC14_FAILS)/plan.log 2>&1
	grep "no pair of shared nets gives release 1.1's next state" $(FDC14_FAILS)/plan.log

fdc14-stage-fails: $(FDC14_A)/fdc.odb
	mkdir -p $(FDC14_FAILS)/stage
	! FLOW_INPUT_DB=$(FDC14_A)/fdc.odb ECO_PLAN=$(FDC14_A)/plan.tcl ECO_TOOL_HOOKS=$(ECO_HOOKS) \
	    ECO_OUTPUT_DB=$(FDC14_FAILS)/stage/fdc.odb ECO_OUTPUT_DIR=$(FDC14_FAILS)/stage \
	    $(LAYOUT) eco/blank_ab/scripts/functional_eco.tcl > $(FDC14_FAILS)/stage.log 2>&1
	grep -E 'eco: .* is on .*, the plan read ' $(FDC14_FAILS)/stage.log
	test ! -f $(FDC14_FAILS)/stage/fdc.odb

# Both revisions: the cell count's, the planner's and the stage's failing
# cases, the reference's proof, and each revision's scripts
.PHONY: fdc14-scripts signoff-fdc14
fdc14-scripts:
	status=0; for script in eco-count-fails fdc14-plan-fails fdc14-stage-fails fdc14-reference-equivalence fdc14-scripts-a fdc14-scripts-b; do \
	    $(MAKE) --no-print-directory -j1 $$script || { echo "$$script failed"; status=1; }; \
	done; exit $$status

signoff-fdc14:
	$(MAKE) --no-print-directory signoff-fdc14-run-a signoff-fdc14-run-b
	$(MAKE) --no-print-directory fdc14-scripts
	test "$$(cat build/signoff/fdc_1_4.status)" = 0
	test "$$(cat build/signoff/fdc_eco_1_4.status)" = 0

# The touched nets and the cells that the edit changed, over the cells
# around them; the edited cells are those of the stage's edit report that
# stand in the layout
.PHONY: fdc14-picture-a fdc14-picture-b
fdc14-picture-a: FDC14_PICTURE_DIR = $(FDC14_A)
fdc14-picture-b: FDC14_PICTURE_DIR = $(FDC14_B)
fdc14-picture-a fdc14-picture-b: eco/blank_ab/scripts/edit_picture.tcl
	awk '/^cell /{table=1; next} table && NF && $$3 != "removed" {gsub(/\\/, "", $$1); print $$1}' $(FDC14_PICTURE_DIR)/edit.rpt \
	    | grep -v 'active_ceiling' > $(FDC14_PICTURE_DIR)/edited_cells.txt
	FLOW_DEF=$(FDC14_PICTURE_DIR)/fdc.def FLOW_NETS=$(FDC14_PICTURE_DIR)/rerouted_nets.txt FLOW_CELLS=$(FDC14_PICTURE_DIR)/edited_cells.txt \
	    FLOW_PICTURE=$(FDC14_PICTURE_DIR)/edit.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit eco/blank_ab/scripts/edit_picture.tcl \
	    > $(FDC14_PICTURE_DIR)/picture.log 2>&1 || { tail -20 $(FDC14_PICTURE_DIR)/picture.log; exit 1; }
	grep '^picture:' $(FDC14_PICTURE_DIR)/picture.log
