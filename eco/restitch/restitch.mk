# Make rules of release 1.5: the pixel scan chains of revisions A and B
# re-stitched within the flow's bound, by an ECO of each revision's release
# 1.4 routed database. Included by the top Makefile after
# eco/blank_ab/blank_ab.mk. Function, design file and bench are release
# 1.4's: no function changes.

FDC15_A = build/fdc_1_5/eco
FDC15_B = build/fdc_eco_1_5/eco

# The longest new scan link that a move may make, in um: about the 90th
# percentile of the flow's own links in the pixel chains (86 to 110 um in
# chains 0 to 4 of release 1.4), so that a flop moves only to a chain whose
# flops stand near it
FDC15_LINK_MAX = 100

FDC15_INPUTS = eco/restitch/scripts/restitch_eco.tcl eco/restitch/scripts/clock_coupling.py eco/restitch/skew_budget.tcl \
    eco/blank/scripts/touched_layers.py flow/checks/clock_tree.tcl flow/constraints/crossings.sdc \
    flow/constraints/func.sdc flow/constraints/shift.sdc eco/constraints/func.sdc eco/constraints/shift.sdc \
    flow/settings.tcl flow/scripts/load.tcl flow/scripts/timing_reports.tcl flow/scripts/check_supply.tcl \
    $(LAYOUT_HOOKS) $(ECO_HOOKS)

# The clock check with the plan's 0.5 ns skew budget as its skew limit, on
# a layout's DEF and one SPEF per corner
# $(call fdc15_clock_check,DEF,SPEF_STEM,CHECKS)
define fdc15_clock_check
	mkdir -p $(3)
	for run in $(CLOCK_CHECK_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    { FLOW_SETTINGS=eco/restitch/skew_budget.tcl FLOW_DEF=$(1) FLOW_SPEF=$(2)_$$corner.spef FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	        $(LAYOUT_CHECK) flow/checks/clock_tree.tcl > $(3)/clock_$$run.log 2>&1; \
	        echo $$? > $(3)/clock_$$run.status; } & \
	done; wait
	status=0; for run in $(CLOCK_CHECK_RUNS); do \
	    grep -E '^clock: .*insertion|FAIL' $(3)/clock_$$run.log; \
	    grep '^clock check' $(3)/clock_$$run.log || status=1; \
	    test "$$(cat $(3)/clock_$$run.status)" = 0 || status=1; \
	done; exit $$status
endef

# The guard of the latest clock sinks: no new link may pass the leaf of a
# pix_clk sink within this margin (ns) of the latest one in the start, at
# the slow corner, since the skew budget leaves 15 ps over release 1.4's
# 0.485 ns
FDC15_CLOCK_MARGIN = 0.03

# The re-stitch of one revision's release 1.4 routed database. The sink
# arrivals for the guard come from the clock check on the start's layout and
# hand-off SPEF at the slow corner. The move set
# is rejected (the database is not written) when the wiring check finds a
# net outside the edit changed or the clock check finds skew over 0.5 ns.
# $(call fdc15_revision,LETTER,EDIT_DIR,START_DIR,MODE_SDC_DIR)
define fdc15_revision
$(2)/stamps/eco.sum: $(FDC15_INPUTS) $(3)/fdc.odb $(3)/views/fdc_slow.spef FORCE
	@mkdir -p $$(@D)
	@{ echo "start $(3) constraints $(4) link_max $(FDC15_LINK_MAX) clock_margin $(FDC15_CLOCK_MARGIN)"; \
	    sha256sum $(FDC15_INPUTS) $(3)/fdc.odb $(3)/fdc.def $(3)/fdc.v $(3)/views/fdc_slow.spef; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "release 1.5 $(1): inputs changed"; fi

$(2)/fdc.odb: $(2)/stamps/eco.sum
	mkdir -p $$(@D)/start
	cp $(3)/fdc.def $(3)/fdc.v $$(@D)/start/
	FLOW_SINKS=$$(@D)/start/sinks_func_slow.txt FLOW_DEF=$(3)/fdc.def FLOW_SPEF=$(3)/views/fdc_slow.spef FLOW_MODE=func FLOW_CORNER=slow \
	    $$(LAYOUT_CHECK) flow/checks/clock_tree.tcl > $$(@D)/start/clock_func_slow.log 2>&1 || { tail -20 $$(@D)/start/clock_func_slow.log; exit 1; }
	grep -E '^clock: func slow pix_clk, [0-9]+ sinks' $$(@D)/start/clock_func_slow.log
	FLOW_INPUT_DB=$(3)/fdc.odb ECO_LINK_MAX=$(FDC15_LINK_MAX) ECO_CLOCK_SINKS=$$(@D)/start/sinks_func_slow.txt \
	    ECO_CLOCK_MARGIN=$(FDC15_CLOCK_MARGIN) $(if $(4),ECO_MODE_SDC_DIR=$(4)) ECO_TOOL_HOOKS=$(ECO_HOOKS) \
	    ECO_OUTPUT_DB=$$@.new ECO_OUTPUT_DIR=$$(@D) \
	    $$(LAYOUT) eco/restitch/scripts/restitch_eco.tcl > $$(@D)/eco.log 2>&1 || { tail -20 $$(@D)/eco.log; exit 1; }
	$$(call check_constraint_log,$$(@D)/eco.log)
	grep '^eco:' $$(@D)/eco.log
	cat $$(@D)/plan.rpt $$(@D)/links.rpt $$(@D)/summary.rpt
	python3 eco/blank/scripts/touched_layers.py --start $$(@D)/start/fdc.def --edited $$(@D)/fdc.def \
	    --expected $$(@D)/rerouted_nets.txt --report $$(@D)/touched_layers.rpt
	python3 eco/restitch/scripts/clock_coupling.py --def $$(@D)/fdc.def --base $$(@D)/base/fdc.spef \
	    --edited $$(@D)/fdc.spef --report $$(@D)/clock_coupling.rpt
	$$(call fdc15_clock_check,$$(@D)/fdc.def,$$(@D)/fdc,$$(@D)/clock)
	mv $$@.new $$@

$(2)/fdc.def $(2)/fdc.v $(2)/fdc_slow.spef $(2)/fdc_fast.spef: $(2)/fdc.odb

$(2)/fdc.gds: $(2)/fdc.def flow/scripts/gds.py
	klayout -zz -r flow/scripts/gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(LAYOUT_LEFS)" \
	    -rd layouts="$(KIT_LAYOUTS)" -rd def_file=$$< -rd gds_file=$$(@D)/fdc.new.gds \
	    -rd empty_ok='RM_IHPSG13_.*BITKIT.*' > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
	tail -1 $$(@D)/gds.log
	mv $$(@D)/fdc.new.gds $$@

.PHONY: fdc15-eco-$(1)
fdc15-eco-$(1): $(2)/fdc.odb $(2)/fdc.gds
endef

$(eval $(call fdc15_revision,a,$(FDC15_A),$(FDC14_A),))
$(eval $(call fdc15_revision,b,$(FDC15_B),$(FDC14_B),eco/constraints))

.PHONY: fdc15-eco
fdc15-eco: fdc15-eco-a fdc15-eco-b

# Hand-off, own checks and sign-off of one revision of release 1.5
# $(call fdc15_release,LETTER,EDIT_DIR,NAME,MODE_SDC_DIR,CONFIG,PINS,RELEASE_1_4_HANDOFF)
define fdc15_release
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
	$$(call release_view,$$<,$$@,$(3) of release 1.5,abstract)
$(2)/views/release/fdc_%.lib: $(2)/views/fdc_%.lib
	$$(call release_view,$$<,$$@,$(3) of release 1.5,timing model at the $$* corner)

.PHONY: fdc15-handoff-$(1) fdc15-abstract-pins-$(1) fdc15-count-$(1) fdc15-wiring-fails-$(1) fdc15-clock-check-$(1)
.PHONY: fdc15-handoff-sdc-check-$(1) fdc15-scan-shift-$(1) fdc15-reset-$(1) fdc15-reset-fails-$(1) fdc15-floorplan-check-$(1)
.PHONY: fdc15-latency-$(1) fdc15-equivalence-$(1) fdc15-scripts-$(1) signoff-fdc15-run-$(1)

# The hand-off: the chain file comes from the scan trace of the hand-off
# netlist, the trace that the scan shift simulation of that netlist reads
fdc15-handoff-$(1): $(2)/views/release/fdc.lef $(2)/views/release/fdc_slow.lib $(2)/views/release/fdc_fast.lib $(2)/fdc.gds
	cp $(2)/fdc.v $(2)/fdc.gds $(2)/fdc.odb $(6) $(2)/plan.rpt eco/restitch/scripts/restitch_eco.tcl $(2)/views/
	rm -rf $(2)/views/trace && tclsh tests/scan/trace_chains.tcl $(2)/views/fdc.v $(2)/views/trace $$(SCAN_CHAINS) $$(RESET_SYNCHRONIZERS) \
	    > $(2)/views/trace.log
	cp $(2)/views/trace/fdc.chains $(2)/views/fdc.chains
	grep '^chain' $(2)/views/fdc.chains
	for run in $(HANDOFF_RUNS); do \
	    mode=$$$${run%_*}; corner=$$$${run#*_}; \
	    FLOW_MODE=$$$$mode FLOW_CORNER=$$$$corner FLOW_INPUT_DB=$(2)/fdc.odb FLOW_SPEF=$(2)/views/fdc_$$$$corner.spef \
	        FLOW_MODE_SDC="$(4)/$$$$mode.sdc flow/constraints/crossings.sdc" FLOW_OUTPUT_DIR=$(2)/views \
	        $$(LAYOUT) flow/scripts/handoff_sdc.tcl > $(2)/views/handoff_$$$$run.log 2>&1 \
	        || { tail -20 $(2)/views/handoff_$$$$run.log; exit 1; }; \
	    grep '^handoff:' $(2)/views/handoff_$$$$run.log; \
	done

# The abstract against release 1.4's: only the header line may differ
fdc15-abstract-pins-$(1): $(2)/views/release/fdc.lef
	diff $(7)/fdc.lef $(2)/views/release/fdc.lef > $(2)/views/abstract.diff; \
	    status=$$$$?; cat $(2)/views/abstract.diff; \
	    test $$$$(grep -c '^[<>]' $(2)/views/abstract.diff) -eq 2 && test "$$$$(grep '^[<>]' $(2)/views/abstract.diff | grep -vc '^. # ')" = 0

# Standard cells added, removed, resized or moved against release 1.4's
# database of the revision (at most 4%), and cumulatively against release
# 1.0's revision A
fdc15-count-$(1): $(2)/fdc.def
	$$(CELL_CHANGES) --base $(2)/start/fdc.def --revised $(2)/fdc.def --list $(2)/cell_changes.txt
	$$(CELL_CHANGES) --base $(FINAL_DEF) --revised $(2)/fdc.def --list $(2)/cell_changes_release_1_0.txt

# The wiring check must fail on a copy of the edited layout with one wire
# of a clock net moved by a track
fdc15-wiring-fails-$(1): $(2)/fdc.def
	mkdir -p $(2)/cases/moved_clock_wire
	awk -f tests/cases/touched_layers/move_clock_wire.awk $(2)/fdc.def > $(2)/cases/moved_clock_wire/fdc.def
	! python3 eco/blank/scripts/touched_layers.py --start $(2)/start/fdc.def --edited $(2)/cases/moved_clock_wire/fdc.def \
	    --expected $(2)/rerouted_nets.txt --report $(2)/cases/moved_clock_wire/touched_layers.rpt > $(2)/cases/moved_clock_wire.log
	grep 'FAIL, 1 nets outside the edit differ, such as clknet_' $(2)/cases/moved_clock_wire.log

# The clock check on the hand-off SPEF, with the 0.5 ns skew budget as limit
fdc15-clock-check-$(1): $(2)/views/fdc_slow.spef $(2)/views/fdc_fast.spef
	$$(call fdc15_clock_check,$(2)/fdc.def,$(2)/views/fdc,$(2)/checks)

fdc15-handoff-sdc-check-$(1):
	$$(call handoff_sdc_check,$(2)/fdc.odb,$(2)/views,$(4)/%.sdc flow/constraints/crossings.sdc,$(2)/checks/handoff_sdc)

# Scan shift of the hand-off netlist through all eight chains, and its
# trace the same as the chain file of the hand-off
fdc15-scan-shift-$(1): $(2)/views/fdc.v tests/scan/trace_chains.tcl tests/scan/scan_tb.sv
	$$(call scan_shift,$(2)/views/fdc.v,$$(TESTS_BUILD)/scan/$(5))
	cmp $$(TESTS_BUILD)/scan/$(5)/fdc.chains $(2)/views/fdc.chains

# The reset run also holds every active ceiling bit known after reset
fdc15-reset-$(1): $(2)/fdc.v tests/reset/reset_tb.sv
	$$(call reset_run,$$(TESTS_BUILD)/reset/$(5),-DACTIVE_CEILING_NETLIST $(2)/fdc.v)

# The same run must fail on a copy of the edited netlist whose first active
# ceiling bit has lost its next state
fdc15-reset-fails-$(1): $(2)/fdc.v
	mkdir -p $$(TESTS_BUILD)/reset/$(5)_fails
	sed 's/\.D(blank_next_state_0)/.D(blank_next_state_0_open)/' $(2)/fdc.v > $$(TESTS_BUILD)/reset/$(5)_fails/fdc.v
	! grep -q '\.D(blank_next_state_0)' $$(TESTS_BUILD)/reset/$(5)_fails/fdc.v
	! { $$(call reset_run,$$(TESTS_BUILD)/reset/$(5)_fails/run,-DACTIVE_CEILING_NETLIST $$(TESTS_BUILD)/reset/$(5)_fails/fdc.v); } \
	    > $$(TESTS_BUILD)/reset/$(5)_fails.log 2>&1
	grep 'reset: FAIL' $$(TESTS_BUILD)/reset/$(5)_fails.log
	grep -E 'reset: [1-9][0-9]* cycles with an unknown active ceiling bit' $$(TESTS_BUILD)/reset/$(5)_fails.log

fdc15-floorplan-check-$(1): $(2)/fdc.def
	FLOW_PINS=$(6) FLOW_PHASE=placed FLOW_DEF=$(2)/fdc.def $$(LAYOUT_CHECK) flow/checks/floorplan_targets.tcl

fdc15-latency-$(1):
	tclsh tests/latency/latency_check.tcl "$$$$(ls build/signoff/$(5)/bench/run.test=workload*.log 2>/dev/null | head -1)"

# The edited netlist against release 1.4's patched RTL, registers free from
# a reset
fdc15-equivalence-$(1): EQUIV_RTL = $(FDC14_BUILD)/synth/rtl.f
fdc15-equivalence-$(1): EQUIV_REGISTERS = free
fdc15-equivalence-$(1): EQUIV_DIR = $(realpath $(2))/equivalence_free
fdc15-equivalence-$(1): $(2)/fdc.v $(FDC14_SYNTH)
	$$(call run_equivalence,$(2)/fdc.v,$(FDC14_BUILD)/synth/stages)

FDC15_SCRIPTS_$(1) = fdc15-count-$(1) fdc15-wiring-fails-$(1) fdc15-abstract-pins-$(1) fdc15-clock-check-$(1) \
    fdc15-handoff-sdc-check-$(1) fdc15-scan-shift-$(1) fdc15-reset-$(1) fdc15-reset-fails-$(1) fdc15-floorplan-check-$(1) \
    fdc15-latency-$(1) fdc15-equivalence-$(1)
fdc15-scripts-$(1):
	status=0; for script in $$(FDC15_SCRIPTS_$(1)); do \
	    $$(MAKE) --no-print-directory -j1 $$$$script || { echo "$$$$script failed"; status=1; }; \
	done; exit $$$$status

signoff-fdc15-run-$(1): fdc14-rtl fdc14-reference fdc15-eco-$(1) fdc15-handoff-$(1)
	mkdir -p build/signoff
	$$(SIGNOFF) run signoff/$(5).toml $$(SIGNOFF_FLAGS) --out build/signoff/$(5); echo $$$$? > build/signoff/$(5).status
endef

$(eval $(call fdc15_release,a,$(FDC15_A),A,flow/constraints,fdc_1_5,flow/pins/fdc.pins,handoff/release_1_4/revision_a))
$(eval $(call fdc15_release,b,$(FDC15_B),B,eco/constraints,fdc_eco_1_5,eco/pins/fdc.pins,handoff/release_1_4/revision_b))

# Failing cases: the planner must say so and fail where the bound can't be
# reached (every new link at most 5 um), and the floorplan check must fail
# on a copy of revision A's edited layout with a flop put between the pixel
# reset synchronizer's two stages
FDC15_FAILS = $(FDC15_A)/cases
.PHONY: fdc15-plan-fails fdc15-pair-fails
fdc15-plan-fails: $(FDC14_A)/fdc.odb
	mkdir -p $(FDC15_FAILS)/plan
	! FLOW_INPUT_DB=$(FDC14_A)/fdc.odb ECO_PLAN_ONLY=1 ECO_LINK_MAX=5 ECO_TOOL_HOOKS=$(ECO_HOOKS) \
	    ECO_OUTPUT_DB=$(FDC15_FAILS)/plan/fdc.odb ECO_OUTPUT_DIR=$(FDC15_FAILS)/plan \
	    $(LAYOUT) eco/restitch/scripts/restitch_eco.tcl > $(FDC15_FAILS)/plan.log 2>&1
	grep -E 'eco: planner: the pixel chains end at .*, beyond the bound of 1 flops' $(FDC15_FAILS)/plan.log
	test ! -f $(FDC15_FAILS)/plan/fdc.odb

fdc15-pair-fails: $(FDC15_A)/fdc.def tests/cases/floorplan_targets/split_pair.py
	mkdir -p $(FDC15_FAILS)/split_pair
	python3 tests/cases/floorplan_targets/split_pair.py $(FDC15_A)/fdc.def $(FDC15_FAILS)/split_pair/fdc.def
	! FLOW_PHASE=placed FLOW_DEF=$(FDC15_FAILS)/split_pair/fdc.def $(LAYOUT_CHECK) flow/checks/floorplan_targets.tcl \
	    > $(FDC15_FAILS)/split_pair.log 2>&1
	grep 'FAIL  synchronizer_pairs     1 of 11 meta flops not directly ahead of the flop they feed: u_pix_reset_sync.meta' \
	    $(FDC15_FAILS)/split_pair.log

# The stage's delay cells, which release 1.5's layouts did not need (worst
# new-link hold slack +0.115 ns in revision A). With a hold target of
# 0.15 ns in place of 0, the links of revision A's plan under it get a
# delay cell over fill each, which must bring each over the target with
# only the delay cells added, the fill refilled and only the edit's nets
# changed. With a buffer in place of the delay cell and a target of
# 0.17 ns, the buffers leave links under the target and the stage must fail.
FDC15_HOLD_CASE = $(FDC15_FAILS)/hold
# $(call fdc15_hold_run,TARGET,CELL,DIR,LOG)
define fdc15_hold_run
	FLOW_INPUT_DB=$(FDC14_A)/fdc.odb ECO_LINK_MAX=$(FDC15_LINK_MAX) ECO_CLOCK_SINKS=$(FDC15_A)/start/sinks_func_slow.txt \
	    ECO_CLOCK_MARGIN=$(FDC15_CLOCK_MARGIN) ECO_HOLD_TARGET=$(1) $(if $(2),ECO_HOLD_CELL=$(2)) ECO_TOOL_HOOKS=$(ECO_HOOKS) \
	    ECO_OUTPUT_DB=$(3)/fdc.odb ECO_OUTPUT_DIR=$(3) \
	    $(LAYOUT) eco/restitch/scripts/restitch_eco.tcl > $(4) 2>&1
endef
.PHONY: fdc15-hold-case fdc15-hold-fails
fdc15-hold-case: $(FDC15_A)/fdc.odb
	rm -rf $(FDC15_HOLD_CASE) && mkdir -p $(FDC15_HOLD_CASE)
	$(call fdc15_hold_run,0.15,,$(FDC15_HOLD_CASE),$(FDC15_FAILS)/hold.log) || { tail -20 $(FDC15_FAILS)/hold.log; exit 1; }
	grep -E '^eco: ([0-9]+ new links|[0-9]+ delay cells|restitch_hold|with [0-9]+ delay|[0-9]+ fill cells placed|done)' \
	    $(FDC15_FAILS)/hold.log
	grep -E '^eco: [1-9][0-9]* delay cells placed' $(FDC15_FAILS)/hold.log
	awk 'NF == 8' $(FDC15_HOLD_CASE)/links_delay.rpt
	python3 eco/blank/scripts/touched_layers.py --start $(FDC15_A)/start/fdc.def --edited $(FDC15_HOLD_CASE)/fdc.def \
	    --expected $(FDC15_HOLD_CASE)/rerouted_nets.txt --report $(FDC15_HOLD_CASE)/touched_layers.rpt

fdc15-hold-fails: $(FDC15_A)/fdc.odb
	rm -rf $(FDC15_FAILS)/hold_fails && mkdir -p $(FDC15_FAILS)/hold_fails
	! $(call fdc15_hold_run,0.17,sg13g2_buf_1,$(FDC15_FAILS)/hold_fails,$(FDC15_FAILS)/hold_fails.log)
	grep -E '^eco: [0-9]+ delay cells placed' $(FDC15_FAILS)/hold_fails.log
	grep -E 'eco: [0-9]+ of the new links still miss the hold target of 0.17 ns in shift with their delay cells' \
	    $(FDC15_FAILS)/hold_fails.log

# Both revisions, with the proofs and failing cases that release 1.5 rests
# on: the cell count's failing case, release 1.4's reference proof (the
# reference of release 1.5's equiv), the planner's and the pair's failing
# cases, and each revision's scripts
.PHONY: fdc15-scripts signoff-fdc15
fdc15-scripts:
	status=0; for script in eco-count-fails fdc14-reference-equivalence fdc15-plan-fails fdc15-pair-fails fdc15-hold-case fdc15-hold-fails fdc15-scripts-a fdc15-scripts-b; do \
	    $(MAKE) --no-print-directory -j1 $$script || { echo "$$script failed"; status=1; }; \
	done; exit $$status

signoff-fdc15:
	$(MAKE) --no-print-directory signoff-fdc15-run-a signoff-fdc15-run-b
	$(MAKE) --no-print-directory fdc15-scripts
	test "$$(cat build/signoff/fdc_1_5.status)" = 0
	test "$$(cat build/signoff/fdc_eco_1_5.status)" = 0

# The changed scan nets and the moved flops over the cells around them,
# drawn from the edited DEF; the moves spread over the die, so at 1 um per
# pixel
.PHONY: fdc15-picture-a fdc15-picture-b
fdc15-picture-a: FDC15_PICTURE_DIR = $(FDC15_A)
fdc15-picture-b: FDC15_PICTURE_DIR = $(FDC15_B)
fdc15-picture-a fdc15-picture-b: eco/blank_ab/scripts/edit_picture.tcl
	awk 'NR > 6 && NF {n = split($$2, unit, "+"); for (i = 1; i <= n; i++) print unit[i]}' $(FDC15_PICTURE_DIR)/plan.rpt \
	    > $(FDC15_PICTURE_DIR)/moved_flops.txt
	FLOW_DEF=$(FDC15_PICTURE_DIR)/fdc.def FLOW_NETS=$(FDC15_PICTURE_DIR)/rerouted_nets.txt FLOW_CELLS=$(FDC15_PICTURE_DIR)/moved_flops.txt \
	    FLOW_PICTURE=$(FDC15_PICTURE_DIR)/edit.png FLOW_PICTURE_RESOLUTION=1.0 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit eco/blank_ab/scripts/edit_picture.tcl \
	    > $(FDC15_PICTURE_DIR)/picture.log 2>&1 || { tail -20 $(FDC15_PICTURE_DIR)/picture.log; exit 1; }
	grep '^picture:' $(FDC15_PICTURE_DIR)/picture.log
