# Tozeur-FDC block fdc: function checks, layout flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include tests/tests.mk

.PHONY: ci bench function signoff-early-check

# Landing checks: lock, design, bench and mutants, then the flow through
# detailed placement with its own checks
ci: function flow-ci

function:
	signoff run signoff/fdc.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

bench:
	signoff run signoff/fdc.toml -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff/bench
