# Tozeur-FDC block fdc: function checks, layout flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include eco/eco.mk
include eco/ceiling/ceiling.mk
include grade_160/grade.mk
include eco/blank/blank.mk
include tests/tests.mk
include eco/ceiling/bench.mk
include eco/blank/equivalence.mk
include eco/blank/bench.mk
include eco/blank_ab/blank_ab.mk
include eco/restitch/restitch.mk

.PHONY: ci bench function function-ceiling signoff signoff-early-check

# Releases 1.0 to 1.5: both revisions of releases 1.0, 1.1 and 1.5, the
# 160 MHz grade and its release 1.3: the flow, the ECOs, sign-off and the
# project's own scripts. Release 1.5 starts from release 1.4's databases,
# which start from release 1.1's, so its runs follow the first make; it
# supersedes release 1.4, whose sign-off and scripts run by make
# signoff-fdc14. fdc15-scripts keeps what release 1.5 rests on: release
# 1.4's reference proof and the cell count's failing case.
signoff:
	$(MAKE) --no-print-directory signoff-run signoff-eco-run signoff-ceiling-run-a signoff-ceiling-run-b grade-blank-signoff-run
	$(MAKE) --no-print-directory signoff-fdc15-run-a signoff-fdc15-run-b
	$(MAKE) --no-print-directory -k signoff-scripts signoff-eco-scripts ceiling-scripts-a ceiling-scripts-b grade-scripts blank-scripts fdc15-scripts; \
	    scripts=$$?; echo "own scripts: make exit $$scripts"; test $$scripts = 0 || status=1; \
	for name in fdc fdc_eco fdc_1_1 fdc_eco_1_1 fdc_160 fdc_160_1_3 fdc_1_5 fdc_eco_1_5; do \
	    echo "$$name: sign-off exit $$(cat build/signoff/$$name.status)"; test "$$(cat build/signoff/$$name.status)" = 0 || status=1; \
	done; exit $${status:-0}

# Landing checks: lock, design, bench and mutants, then the flow through
# detailed placement with its own checks
ci: function function-ceiling function-blank function-fdc14 flow-ci grade-ci
	$(MAKE) latency-check latency-check-fails LATENCY_RUN=build/signoff/function

function:
	signoff run signoff/fdc.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Release 1.1's bench on the patched copy of the RTL
function-ceiling: ceiling-rtl
	signoff run signoff/fdc_1_1.toml -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff/function-ceiling

bench:
	signoff run signoff/fdc.toml -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff/bench

# Pixel latency of the bench's workload run, from a sign-off run's logs
.PHONY: latency-check latency-check-fails
LATENCY_RUN ?= build/signoff/fdc
latency-check:
	tclsh tests/latency/latency_check.tcl "$$(ls $(LATENCY_RUN)/bench/run.test=workload*.log 2>/dev/null | head -1)"

latency-check-fails:
	! tclsh tests/latency/latency_check.tcl tests/cases/latency/late_beat.log

# The project's own checks that make signoff runs, on the routed netlist
signoff-scripts: NETLIST = build/fdc/final/fdc.v
signoff-scripts: latency-check scan-shift reset-4state floorplan-check
