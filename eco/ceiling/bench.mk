# Mutants of the output ceiling's path against the bench of release 1.1.
# Included by the top Makefile after tests/tests.mk, whose tools/sim.mk it uses.


CEILING_BUILD ?= build/ceiling
CEILING_DESIGN = eco/ceiling/design.json
CEILING_MUTANTS_BUILD = $(CEILING_BUILD)/mutants
CEILING_MUTANTS_JOBS ?= 4

# The kit's cell and SRAM models beside the RTL, as sign-off gives them
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(addprefix $(BENCH_KIT)/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v)
CEILING_DEFINES = $(shell python3 -c 'import json; print(*json.load(open("$(CEILING_DESIGN)"))["bench"]["defines"])')

# The check fills in {folder} and {sources} for each mutant's copy of the RTL
CEILING_MUTANTS = python3 eco/ceiling/mutants/ceiling_mutants.py --design $(CEILING_DESIGN) --rtl $(CEILING_BUILD)/rtl \
    --build '$(call build_bench,{folder},fdc_tb,$(CEILING_DEFINES),$(BENCH_MODELS) {sources})' --jobs $(CEILING_MUTANTS_JOBS)

.PHONY: ceiling-mutants ceiling-mutants-fails

ceiling-mutants: ceiling-rtl
	$(CEILING_MUTANTS) --mutants eco/ceiling/mutants/mutants.toml --survivors eco/ceiling/mutants/survivors.toml \
	    --out $(CEILING_MUTANTS_BUILD)/list

# A mutant that changes nothing, with no survivor listed, must fail the check
# as an unlisted survivor (exit 1), not as an error (exit 2)
CEILING_MUTANTS_CASE = $(CEILING_MUTANTS_BUILD)/cases/unlisted
ceiling-mutants-fails: ceiling-rtl
	mkdir -p $(CEILING_MUTANTS_CASE)
	$(CEILING_MUTANTS) --mutants eco/ceiling/mutants/cases/unlisted.toml --survivors eco/ceiling/mutants/cases/no_survivors.toml \
	    --out $(CEILING_MUTANTS_CASE) > $(CEILING_MUTANTS_CASE).log 2>&1; test $$? -eq 1
	grep 'clamp_compare_ge survived and is not listed' $(CEILING_MUTANTS_CASE).log
