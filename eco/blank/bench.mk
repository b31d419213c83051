# Mutants of the blank's path against the bench of release 1.3.
# Included by the top Makefile after eco/blank/blank.mk and eco/ceiling/bench.mk,
# whose folders, kit models and check it uses.

BLANK_MUTANTS_BUILD = $(BLANK_BUILD)/mutants
BLANK_MUTANTS_JOBS ?= 4
BLANK_DEFINES = $(shell python3 -c 'import json; print(*json.load(open("$(BLANK_DESIGN)"))["bench"]["defines"])')

# The check fills in {folder} and {sources} for each mutant's copy of the RTL
BLANK_MUTANTS = python3 eco/ceiling/mutants/ceiling_mutants.py --design $(BLANK_DESIGN) --rtl $(BLANK_BUILD)/rtl \
    --build '$(call build_bench,{folder},fdc_tb,$(BLANK_DEFINES),$(BENCH_MODELS) {sources})' --jobs $(BLANK_MUTANTS_JOBS)

.PHONY: blank-mutants blank-mutants-fails

blank-mutants: blank-rtl
	$(BLANK_MUTANTS) --mutants eco/blank/mutants/mutants.toml --survivors eco/blank/mutants/survivors.toml \
	    --out $(BLANK_MUTANTS_BUILD)/list

# A mutant that changes nothing, with no survivor listed, must fail the check
# as an unlisted survivor (exit 1), not as an error (exit 2)
BLANK_MUTANTS_CASE = $(BLANK_MUTANTS_BUILD)/cases/unlisted
blank-mutants-fails: blank-rtl
	mkdir -p $(BLANK_MUTANTS_CASE)
	$(BLANK_MUTANTS) --mutants eco/blank/mutants/cases/unlisted.toml --survivors eco/blank/mutants/cases/no_survivors.toml \
	    --out $(BLANK_MUTANTS_CASE) > $(BLANK_MUTANTS_CASE).log 2>&1; test $$? -eq 1
	grep 'beat_reset_value survived and is not listed' $(BLANK_MUTANTS_CASE).log
