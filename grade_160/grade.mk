# Make rules of the 160 MHz grade of revision B: release 1.1's RTL through
# the flow's own stages with the grade's settings and constraints. Included
# by the top Makefile after eco/ceiling/ceiling.mk, whose patched RTL it uses.

GRADE_BUILD ?= build/fdc_160
GRADE_SETTINGS_FILE = grade_160/settings.tcl
GRADE_CONSTRAINTS = grade_160/constraints/func.sdc grade_160/constraints/shift.sdc grade_160/constraints/crossings.sdc
GRADE_RTL = $(CEILING_RTL)
GRADE_VARIABLES = FDC_BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL)" GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
    CONSTRAINTS="$(GRADE_CONSTRAINTS)" PIN_ORDER=eco/pins/fdc.pins \
    FLOORPLAN_INPUTS="flow/pins/fdc.pins eco/pins/fdc.pins eco/scripts/south_pins.tcl" \
    HANDOFF_SDC_MODE_FILES="grade_160/constraints/%.sdc grade_160/constraints/crossings.sdc" \
    RELEASE_REVISION="B at 160 MHz"

# Any flow target of the grade: make grade-synth, grade-final, grade-gds,
# grade-views, grade-clock-check and so on
.PHONY: grade-%
grade-%: ceiling-rtl
	$(MAKE) --no-print-directory $* $(GRADE_VARIABLES)

# Sign-off of the grade: GDS and hand-off, then the sign-off run, whose
# verdict is kept so that the own scripts run after a failed run too
.PHONY: grade-signoff-run grade-scripts grade-scan-shift grade-reset signoff-grade
# The grade's own makes share its build folder, so they run one at a time
grade-signoff-run:
	$(MAKE) --no-print-directory -j1 grade-gds
	$(MAKE) --no-print-directory -j1 grade-handoff
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/fdc_160.toml $(SIGNOFF_FLAGS) --out build/signoff/fdc_160; echo $$? > build/signoff/fdc_160.status

# The project's own scripts on the grade's routed netlist and layout, and
# the clock check on a second placement of its netlist
# The trace reads the spares' prefix from the grade's settings
grade-scan-shift:
	export FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS_FILE); $(call scan_shift,$(GRADE_BUILD)/final/fdc.v,$(TESTS_BUILD)/scan/grade_160)

grade-reset:
	$(call reset_run,$(TESTS_BUILD)/reset/grade_160,$(GRADE_BUILD)/final/fdc.v)

GRADE_SCRIPTS = grade-clock-check grade-second-clock-check grade-handoff-sdc-check grade-floorplan-check grade-scan-shift grade-reset
grade-scripts:
	status=0; for script in $(GRADE_SCRIPTS); do \
	    $(MAKE) --no-print-directory -j1 $$script || { echo "$$script failed"; status=1; }; \
	done; \
	tclsh tests/latency/latency_check.tcl "$$(ls build/signoff/fdc_160/bench/run.test=workload*.log 2>/dev/null | head -1)" || status=1; \
	exit $$status

signoff-grade:
	$(MAKE) --no-print-directory grade-signoff-run
	$(MAKE) --no-print-directory grade-scripts
	test "$$(cat build/signoff/fdc_160.status)" = 0

# A second placement of the grade's netlist from another placer seed, through
# the final layout, for the clock tree's spread
GRADE_SECOND_BUILD = build/fdc_160_seed2
.PHONY: grade-second-placement grade-second-clock-check
grade-second-placement: ceiling-rtl
	$(MAKE) --no-print-directory final $(GRADE_VARIABLES) FDC_BUILD=$(GRADE_SECOND_BUILD) PLACEMENT_SEED=2

grade-second-clock-check:
	$(MAKE) --no-print-directory views clock-check $(GRADE_VARIABLES) FDC_BUILD=$(GRADE_SECOND_BUILD) PLACEMENT_SEED=2

# The floorplan check must fail on a copy of the grade's placed layout whose
# first spare flop has lost its prefix: a scan flop that is no spare is then
# on no chain
GRADE_FLOOR_CASE = build/tests/grade_floorplan_fails
.PHONY: grade-floorplan-check-fails
grade-floorplan-check-fails:
	mkdir -p $(GRADE_FLOOR_CASE)
	tclsh tests/cases/floorplan_targets/unprefixed_spare.tcl spare_ $(GRADE_BUILD)/detail/fdc.def $(GRADE_FLOOR_CASE)/fdc.def
	! FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_PINS=eco/pins/fdc.pins FLOW_PHASE=placed FLOW_DEF=$(GRADE_FLOOR_CASE)/fdc.def \
	    $(LAYOUT_CHECK) flow/checks/floorplan_targets.tcl > $(GRADE_FLOOR_CASE)/check.log 2>&1
	grep 'FAIL  chained_flops .* on none' $(GRADE_FLOOR_CASE)/check.log

# Landing checks of the grade: its bench at 6.25 ns, the flow through
# detailed placement with its floorplan check, and sign-off's early checks
.PHONY: function-grade grade-ci grade-early
function-grade: ceiling-rtl
	$(SIGNOFF) run signoff/fdc_160.toml -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff/function-grade

grade-early:
	$(SIGNOFF) run signoff/fdc_160.toml --early $(GRADE_BUILD)/detail/fdc.def --out build/signoff/early-grade

grade-ci: function-grade
	$(MAKE) --no-print-directory -j1 grade-detail
	$(MAKE) --no-print-directory -j1 grade-floorplan-check
	$(MAKE) --no-print-directory -j1 grade-floorplan-check-fails grade-early
