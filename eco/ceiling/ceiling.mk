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

$(CEILING_BUILD)/stamps/rtl.sum: $(CEILING_PATCH) $(FROZEN_RTL) FORCE
	rm -rf $(CEILING_BUILD)/patch && mkdir -p $(CEILING_BUILD)/patch $(CEILING_BUILD)/rtl $(@D)
	cp -r rtl $(CEILING_BUILD)/patch/
	patch -p1 -s -d $(CEILING_BUILD)/patch < $(CEILING_PATCH)
	for file in $(CEILING_BUILD)/patch/rtl/*.sv; do \
	    cmp -s $$file $(CEILING_BUILD)/rtl/$$(basename $$file) || cp $$file $(CEILING_BUILD)/rtl/; \
	done
	@sha256sum $(CEILING_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ceiling-rtl: patched RTL changed"; fi

# The patched RTL synthesized with release 1.0's synthesis script and
# settings, as the flow's own synthesis stage in a build folder of its own
ceiling-synth: $(CEILING_RTL)
	$(MAKE) --no-print-directory synth FDC_BUILD=$(CEILING_BUILD) RTL_FILES="$(CEILING_RTL)"
