# Equivalence references of releases 1.1 and 1.3, and their checks.
# Included by the top Makefile after eco/blank/blank.mk.

# A reference is the netlist that the layout was made from, with only the
# input cones of the changed and new registers taken from the patched RTL's
# synthesis. A whole resynthesis builds some operators another way, and
# sign-off's equiv left such a multiplier undecided against one.
REFERENCE_SCRIPT = eco/blank/scripts/reference.py
REFERENCE_INPUTS = $(REFERENCE_SCRIPT) eco/ceiling/scripts/patch_cones.py $(LIBERTY_FOR_PATCH)
REFERENCE = python3 $(REFERENCE_SCRIPT) $(foreach lib,$(LIBERTY_FOR_PATCH),--lib $(lib))

GRADE_SYNTH = $(GRADE_BUILD)/synth/fdc.v
RELEASE_1_0_SYNTH = $(FDC_BUILD)/synth/fdc.v
BLANK_REFERENCE = $(BLANK_BUILD)/reference/fdc.v
CEILING_REFERENCE = $(CEILING_BUILD)/reference/fdc.v

.PHONY: blank-reference blank-reference-equivalence blank-equivalence blank-equiv-unedited
.PHONY: ceiling-reference ceiling-reference-equivalence

# Release 1.3: only the reset value of the active ceiling changes, so its
# eight register inputs are the whole change
blank-reference: $(BLANK_REFERENCE)

$(BLANK_REFERENCE): $(GRADE_SYNTH) $(BLANK_SYNTH) $(REFERENCE_INPUTS)
	$(REFERENCE) --start $(GRADE_SYNTH) --patched $(BLANK_SYNTH) --prefix blank_ --changed-inputs 8 --out $@

# Release 1.1: the ceiling's 24 new registers and 33 changed register inputs
ceiling-reference: $(CEILING_REFERENCE)

$(CEILING_REFERENCE): $(RELEASE_1_0_SYNTH) $(CEILING_SYNTH) $(REFERENCE_INPUTS)
	$(REFERENCE) --start $(RELEASE_1_0_SYNTH) --patched $(CEILING_SYNTH) --prefix ceiling_ \
	    --changed-inputs 33 --added-registers 24 --out $@

# Each reference against its patched RTL, by the project's equivalence
# checker. The hints are those of the start netlist's synthesis, which
# built all but the replaced cones.
blank-reference-equivalence: EQUIV_DIR = $(realpath $(BLANK_BUILD)/reference)/equivalence
blank-reference-equivalence: EQUIV_RTL = $(BLANK_BUILD)/synth/rtl.f
blank-reference-equivalence: $(BLANK_REFERENCE)
	$(call run_equivalence,$(BLANK_REFERENCE),$(GRADE_BUILD)/synth/stages)

ceiling-reference-equivalence: EQUIV_DIR = $(realpath $(CEILING_BUILD)/reference)/equivalence
ceiling-reference-equivalence: EQUIV_RTL = $(CEILING_BUILD)/synth/rtl.f
ceiling-reference-equivalence: $(CEILING_REFERENCE)
	$(call run_equivalence,$(CEILING_REFERENCE),$(FDC_BUILD)/synth/stages)

# Release 1.3's edited netlist against the patched RTL, register by register
BLANK_EDITED = $(BLANK_BUILD)/eco/fdc.v
blank-equivalence: EQUIV_DIR = $(realpath $(BLANK_BUILD)/eco)/equivalence
blank-equivalence: EQUIV_RTL = $(BLANK_BUILD)/synth/rtl.f
blank-equivalence: EQUIV_REGISTERS = paired
blank-equivalence: $(BLANK_EDITED) $(BLANK_SYNTH)
	$(call run_equivalence,$(BLANK_EDITED),$(GRADE_BUILD)/synth/stages)

# Sign-off's equiv of release 1.2's unedited database against release 1.3's
# reference must fail on the eight active ceiling next states and on
# nothing else. A run that passes, stops short or leaves a point undecided
# fails the target.
BLANK_UNEDITED_RUN = build/signoff/blank-equiv-unedited
BLANK_CHANGED = $(foreach bit,0 1 2 3 4 5 6 7,u_cfg.active_ceiling[$(bit)])
blank-equiv-unedited: $(BLANK_REFERENCE)
	rm -rf $(BLANK_UNEDITED_RUN)
	$(SIGNOFF) run signoff/fdc_160_1_3.toml -j $(SIGNOFF_JOBS) --only equiv -D blank_build=$(BLANK_BUILD) \
	    -D edited=$(GRADE_BUILD)/final --out $(BLANK_UNEDITED_RUN); status=$$?; \
	    echo "sign-off exit $$status"; test $$status -ne 0
	cat $(BLANK_UNEDITED_RUN)/equiv/points.txt
	diff <(printf 'differs registers %s\n' $(BLANK_CHANGED) | sort) <(sort $(BLANK_UNEDITED_RUN)/equiv/points.txt)

# Sign-off runs of release 1.1, whose files.synth is a reference. Release
# 1.3's sign-off makes its reference once the grade's synthesis is there.
signoff-ceiling-run-a signoff-ceiling-run-b: $(CEILING_REFERENCE)
