# Make rules of release 1.3: the output blanked after a metrology reset, by a
# metal-only ECO of the 160 MHz grade (release 1.2) on its spare cells.
# Included by the top Makefile after grade_160/grade.mk.

BLANK_BUILD ?= build/fdc_160_1_3
BLANK_PATCH = eco/blank/blank.patch
BLANK_DESIGN = eco/blank/design.json
BLANK_RTL = $(addprefix $(BLANK_BUILD)/rtl/,$(notdir $(FROZEN_RTL)))
BLANK_SYNTH = $(BLANK_BUILD)/synth/fdc.v

.PHONY: blank-rtl blank-synth function-blank

# Release 1.1's patched RTL with release 1.3's patch over it. Like the
# ceiling's copy, it is patched in a scratch folder of its own and each
# changed file is renamed into place.
blank-rtl: $(BLANK_RTL)

$(BLANK_RTL): $(BLANK_BUILD)/stamps/rtl.sum

$(BLANK_BUILD)/stamps/rtl.sum: $(CEILING_PATCH) $(BLANK_PATCH) $(FROZEN_RTL) FORCE
	scratch=$(BLANK_BUILD)/patch.$$$$ && rm -rf $$scratch && mkdir -p $$scratch $(BLANK_BUILD)/rtl $(@D) \
	    && cp -r rtl $$scratch/ && patch -p1 -s -d $$scratch < $(CEILING_PATCH) && patch -p1 -s -d $$scratch < $(BLANK_PATCH) \
	    && for file in $$scratch/rtl/*.sv; do \
	        name=$$(basename $$file); cmp -s $$file $(BLANK_BUILD)/rtl/$$name \
	            || { cp $$file $(BLANK_BUILD)/rtl/.$$name.$$$$ && mv $(BLANK_BUILD)/rtl/.$$name.$$$$ $(BLANK_BUILD)/rtl/$$name; }; \
	    done && rm -rf $$scratch
	@new=$@.new.$$$$; sha256sum $(BLANK_RTL) > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "blank-rtl: patched RTL changed"; fi

# The patched RTL synthesized with the grade's script, settings and
# constraints, in a build folder of its own. Its netlist gives the changed
# registers' input cones of the equivalence reference.
blank-synth: $(BLANK_SYNTH)

ifneq ($(abspath $(SYNTH_NETLIST)),$(abspath $(BLANK_SYNTH)))
$(BLANK_SYNTH): $(BLANK_RTL) FORCE
	$(MAKE) --no-print-directory synth $(GRADE_VARIABLES) FDC_BUILD=$(BLANK_BUILD) RTL_FILES="$(BLANK_RTL)"
endif

# Release 1.3's bench on the patched RTL
function-blank: blank-rtl
	$(SIGNOFF) run signoff/fdc_160_1_3.toml -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff/function-blank

# Metal-only ECO of release 1.2's routed database
# The grade's own makes share its build folder, so its final stage is made
# first and alone.
BLANK_ECO = $(BLANK_BUILD)/eco
BLANK_START_DB = $(GRADE_BUILD)/final/fdc.odb
BLANK_ECO_INPUTS = eco/blank/scripts/metal_eco.tcl $(GRADE_SETTINGS_FILE) $(GRADE_CONSTRAINTS) flow/settings.tcl \
    flow/scripts/load.tcl flow/scripts/timing_reports.tcl flow/scripts/check_supply.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS)

.PHONY: blank-start blank-eco
blank-start:
	$(MAKE) --no-print-directory -j1 grade-final

$(BLANK_ECO)/stamps/eco.sum: $(BLANK_ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(BLANK_ECO_INPUTS) $(BLANK_START_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "blank eco: inputs changed"; fi

$(BLANK_ECO)/fdc.odb: $(BLANK_ECO)/stamps/eco.sum
	mkdir -p $(@D)/start
	cp $(GRADE_BUILD)/final/fdc.def $(@D)/start/fdc.def
	FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_INPUT_DB=$(BLANK_START_DB) ECO_TOOL_HOOKS=$(ECO_HOOKS) \
	    ECO_OUTPUT_DB=$@.new ECO_OUTPUT_DIR=$(@D) \
	    $(LAYOUT) eco/blank/scripts/metal_eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	$(call check_constraint_log,$(@D)/eco.log)
	grep '^eco:' $(@D)/eco.log
	cat $(@D)/edit.rpt $(@D)/summary.rpt
	python3 eco/blank/scripts/touched_layers.py --start $(@D)/start/fdc.def --edited $(@D)/fdc.def \
	    --expected $(@D)/rerouted_nets.txt --report $(@D)/touched_layers.rpt
	mv $@.new $@

$(BLANK_ECO)/fdc.def $(BLANK_ECO)/fdc.v $(BLANK_ECO)/fdc_slow.spef $(BLANK_ECO)/fdc_fast.spef: $(BLANK_ECO)/fdc.odb

$(BLANK_ECO)/fdc.gds: $(BLANK_ECO)/fdc.def flow/scripts/gds.py
	klayout -zz -r flow/scripts/gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(LAYOUT_LEFS)" \
	    -rd layouts="$(KIT_LAYOUTS)" -rd def_file=$< -rd gds_file=$(@D)/fdc.new.gds \
	    -rd empty_ok='RM_IHPSG13_.*BITKIT.*' > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log
	mv $(@D)/fdc.new.gds $@

blank-eco: blank-start
	$(MAKE) --no-print-directory $(BLANK_ECO)/fdc.odb $(BLANK_ECO)/fdc.gds

# The wiring check must fail on a copy of the edited layout with one wire of
# a clock net moved by a track
BLANK_WIRING_CASE = $(BLANK_ECO)/cases/moved_clock_wire
.PHONY: blank-touched-layers-fails
blank-touched-layers-fails: $(BLANK_ECO)/fdc.def
	mkdir -p $(BLANK_WIRING_CASE)
	awk -f tests/cases/touched_layers/move_clock_wire.awk $(BLANK_ECO)/fdc.def > $(BLANK_WIRING_CASE)/fdc.def
	! python3 eco/blank/scripts/touched_layers.py --start $(BLANK_ECO)/start/fdc.def --edited $(BLANK_WIRING_CASE)/fdc.def \
	    --expected $(BLANK_ECO)/rerouted_nets.txt --report $(BLANK_WIRING_CASE)/touched_layers.rpt > $(BLANK_WIRING_CASE).log
	grep 'FAIL, 1 nets outside the edit differ, such as clknet_' $(BLANK_WIRING_CASE).log

# Hand-off views of release 1.3, one session per corner
BLANK_VIEWS = $(BLANK_ECO)/views
$(BLANK_VIEWS)/view.sdc: grade_160/constraints/func.sdc grade_160/constraints/crossings.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' grade_160/constraints/func.sdc > $@
	cat grade_160/constraints/crossings.sdc >> $@

$(BLANK_VIEWS)/fdc_%.lib $(BLANK_VIEWS)/fdc_%.spef: $(BLANK_ECO)/fdc.odb $(BLANK_VIEWS)/view.sdc flow/scripts/views.tcl
	FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_CORNER=$* FLOW_INPUT_DB=$(BLANK_ECO)/fdc.odb FLOW_VIEW_SDC=$(BLANK_VIEWS)/view.sdc \
	    FLOW_OUTPUT_DIR=$(BLANK_VIEWS) $(LAYOUT) flow/scripts/views.tcl > $(BLANK_VIEWS)/views_$*.log 2>&1 \
	    || { tail -20 $(BLANK_VIEWS)/views_$*.log; exit 1; }

$(BLANK_VIEWS)/fdc.lef: $(BLANK_VIEWS)/fdc_slow.lib
	test -f $@

.SECONDARY: $(BLANK_VIEWS)/fdc_slow.lib $(BLANK_VIEWS)/fdc_fast.lib $(BLANK_VIEWS)/fdc_slow.spef $(BLANK_VIEWS)/fdc_fast.spef

$(BLANK_VIEWS)/release/fdc.lef: $(BLANK_VIEWS)/fdc.lef
	$(call release_view,$<,$@,B at 160 MHz of release 1.3,abstract)
$(BLANK_VIEWS)/release/fdc_%.lib: $(BLANK_VIEWS)/fdc_%.lib
	$(call release_view,$<,$@,B at 160 MHz of release 1.3,timing model at the $* corner)

# The abstract's pins against release 1.2's: only the header line may differ
.PHONY: blank-handoff blank-abstract-pins
blank-abstract-pins: $(BLANK_VIEWS)/release/fdc.lef
	diff <(tail -n +2 handoff/grade_160/fdc.lef) <(tail -n +2 $(BLANK_VIEWS)/release/fdc.lef) > $(BLANK_VIEWS)/abstract.diff; \
	    status=$$?; wc -l < $(BLANK_VIEWS)/abstract.diff; test $$status -eq 0

blank-handoff: $(BLANK_VIEWS)/release/fdc.lef $(BLANK_VIEWS)/release/fdc_slow.lib $(BLANK_VIEWS)/release/fdc_fast.lib $(BLANK_ECO)/fdc.gds
	cp $(BLANK_ECO)/fdc.v $(BLANK_ECO)/fdc.gds $(BLANK_ECO)/fdc.odb eco/pins/fdc.pins $(BLANK_VIEWS)/
	for run in $(HANDOFF_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_INPUT_DB=$(BLANK_ECO)/fdc.odb \
	        FLOW_SPEF=$(BLANK_VIEWS)/fdc_$$corner.spef \
	        FLOW_MODE_SDC="grade_160/constraints/$$mode.sdc grade_160/constraints/crossings.sdc" FLOW_OUTPUT_DIR=$(BLANK_VIEWS) \
	        $(LAYOUT) flow/scripts/handoff_sdc.tcl > $(BLANK_VIEWS)/handoff_$$run.log 2>&1 \
	        || { tail -20 $(BLANK_VIEWS)/handoff_$$run.log; exit 1; }; \
	    grep '^handoff:' $(BLANK_VIEWS)/handoff_$$run.log; \
	done

# The project's own scripts on the edited layout
BLANK_CHECKS = $(BLANK_ECO)/checks
.PHONY: blank-clock-check blank-handoff-sdc-check blank-scan-shift blank-reset blank-floorplan-check blank-latency blank-scripts
# The checks read the grade's settings, its spares and register spread among them
blank-clock-check blank-handoff-sdc-check blank-scan-shift: export FLOW_GRADE_SETTINGS = $(GRADE_SETTINGS_FILE)
blank-clock-check: $(BLANK_VIEWS)/fdc_slow.spef $(BLANK_VIEWS)/fdc_fast.spef
	$(call clock_check,$(BLANK_ECO)/fdc.def,$(BLANK_VIEWS),$(BLANK_CHECKS))

blank-handoff-sdc-check:
	$(call handoff_sdc_check,$(BLANK_ECO)/fdc.odb,$(BLANK_VIEWS),grade_160/constraints/%.sdc grade_160/constraints/crossings.sdc,$(BLANK_CHECKS)/handoff_sdc)

blank-scan-shift: $(BLANK_ECO)/fdc.v
	$(call scan_shift,$(BLANK_ECO)/fdc.v,$(TESTS_BUILD)/scan/fdc_160_1_3)

# The reset run also holds every active ceiling bit known after reset
blank-reset: $(BLANK_ECO)/fdc.v
	$(call reset_run,$(TESTS_BUILD)/reset/fdc_160_1_3,-DACTIVE_CEILING_NETLIST $(BLANK_ECO)/fdc.v)

# The same run must fail on a copy of the edited netlist whose first
# active ceiling bit has lost its next state
BLANK_RESET_CASE = $(TESTS_BUILD)/reset/fdc_160_1_3_fails
.PHONY: blank-reset-fails
blank-reset-fails: $(BLANK_ECO)/fdc.v
	mkdir -p $(BLANK_RESET_CASE)
	sed 's/\.D(blank_next_state_0)/.D(blank_next_state_0_open)/' $(BLANK_ECO)/fdc.v > $(BLANK_RESET_CASE)/fdc.v
	! grep -q '\.D(blank_next_state_0)' $(BLANK_RESET_CASE)/fdc.v
	! { $(call reset_run,$(BLANK_RESET_CASE)/run,-DACTIVE_CEILING_NETLIST $(BLANK_RESET_CASE)/fdc.v); } > $(BLANK_RESET_CASE).log 2>&1
	grep 'reset: FAIL' $(BLANK_RESET_CASE).log
	grep -E 'reset: [1-9][0-9]* cycles with an unknown active ceiling bit' $(BLANK_RESET_CASE).log

# Floorplan and scan targets of the edited layout, spares in use counted apart
blank-floorplan-check: $(BLANK_ECO)/fdc.def
	FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_PINS=eco/pins/fdc.pins FLOW_PHASE=placed FLOW_DEF=$(BLANK_ECO)/fdc.def \
	    $(LAYOUT_CHECK) flow/checks/floorplan_targets.tcl

blank-latency:
	tclsh tests/latency/latency_check.tcl "$$(ls build/signoff/fdc_160_1_3/bench/run.test=workload*.log 2>/dev/null | head -1)"

BLANK_SCRIPTS = blank-reference-equivalence blank-equiv-unedited blank-equivalence blank-touched-layers-fails blank-abstract-pins blank-clock-check blank-handoff-sdc-check blank-floorplan-check blank-scan-shift blank-reset blank-reset-fails blank-latency
blank-scripts:
	status=0; for script in $(BLANK_SCRIPTS); do \
	    $(MAKE) --no-print-directory -j1 $$script || { echo "$$script failed"; status=1; }; \
	done; exit $$status

# Sign-off of release 1.3
# The grade's own makes share its build folder with release 1.3's start, so
# the grade's layout and hand-off, then release 1.3's edit, reference and
# hand-off are made one at a time. The two sign-off runs then go side by side.
BLANK_BUILD_STEPS = grade-gds grade-handoff blank-rtl blank-eco blank-synth blank-reference blank-handoff
.PHONY: blank-build blank-signoff-run grade-blank-signoff-run signoff-blank
blank-build:
	for step in $(BLANK_BUILD_STEPS); do $(MAKE) --no-print-directory -j1 $$step || exit 1; done

blank-signoff-run: blank-build
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/fdc_160_1_3.toml $(SIGNOFF_FLAGS) --out build/signoff/fdc_160_1_3; echo $$? > build/signoff/fdc_160_1_3.status

grade-blank-signoff-run: blank-build
	mkdir -p build/signoff
	{ $(SIGNOFF) run signoff/fdc_160.toml $(SIGNOFF_FLAGS) --out build/signoff/fdc_160; echo $$? > build/signoff/fdc_160.status; } & \
	{ $(SIGNOFF) run signoff/fdc_160_1_3.toml $(SIGNOFF_FLAGS) --out build/signoff/fdc_160_1_3; echo $$? > build/signoff/fdc_160_1_3.status; } & \
	wait

signoff-blank:
	$(MAKE) --no-print-directory blank-signoff-run
	$(MAKE) --no-print-directory blank-scripts
	test "$$(cat build/signoff/fdc_160_1_3.status)" = 0

# The edited nets and the spares that they use, over the cells around them
.PHONY: blank-picture
blank-picture: $(BLANK_ECO)/fdc.def eco/blank/scripts/edit_picture.tcl
	FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_DEF=$(BLANK_ECO)/fdc.def FLOW_NETS=$(BLANK_ECO)/rerouted_nets.txt \
	    FLOW_PICTURE=$(BLANK_ECO)/edit.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit eco/blank/scripts/edit_picture.tcl \
	    > $(BLANK_ECO)/picture.log 2>&1 || { tail -20 $(BLANK_ECO)/picture.log; exit 1; }
	grep '^picture:' $(BLANK_ECO)/picture.log
	ls -la $(BLANK_ECO)/edit.png
