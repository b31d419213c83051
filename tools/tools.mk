# Tool commands of the flow, included by flow/flow.mk

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT = FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) laypnr -threads 8 -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
LAYOUT_CHECK = openroad -exit -no_init
SIGNOFF = signoff

# A constraint that names nothing is only a warning in the layout tool, so
# the stage's log is searched for those warnings and the stage fails.
UNMATCHED_CONSTRAINTS = 'STA-036[3-6]|STA-0473|SDC-002'
define check_constraint_log
	@if grep -E $(UNMATCHED_CONSTRAINTS) $(1); then echo "constraints: a constraint matches nothing, see $(1)"; exit 1; fi
endef

# Equivalence of the flow's last netlist with the RTL. The checker refuses
# links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level down. Scan ports are taken off both designs and
# scan_en is held low. Where the reference holds an x (a read past the end of
# an array, say), the netlist may take any value there.
EQUIV_DIR = $(realpath $(FDC_BUILD))/equivalence
EQUIV_RTL = $(FDC_BUILD)/synth/rtl.f
EQUIV_THREADS ?= 8

# Registers free, from a reset (mode replace), or paired one to one by name
# from any state (mode strict), where copies of a clock gate may stand for
# the one of the reference. The grade's tree copies clock gates per band,
# and in free mode the search found no relation for those copies within
# its budget, where paired mode proves the edited grade in about a minute.
EQUIV_REGISTERS ?= free
EQUIV_CLAIM_free = "mode: replace" \
    "golden_x: $$(if grep -q '^x ' $(EQUIV_DIR)/in/findings.txt; then echo dont_care; else echo free; fi)" \
    "reset: {pix_rst_n: 0$(comma) met_rst_n: 0}" "reset_cycles: 8"
EQUIV_CLAIM_paired = "registers: paired" "golden_x: free" "cloned_gates: allow"
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top fdc -G LANES=$(LANES) --remove-port scan_out \
	    --lib $(SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--lib $(lib)) \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $$(cat $(EQUIV_RTL)) \
	    > $(EQUIV_DIR)/ref.log 2>&1
	perl -0777 -pe 's/^(module fdc\s*\(.*?\);)/my $$h = $$1; $$h =~ s{\s*\bscan_out\b\s*,?}{}; $$h =~ s{,(\s*\);)$$}{$$1}; $$h/se; s/^(\s*)output (\[\d+:0\] )?scan_out;/$$1wire $$2scan_out;/m' \
	    $(1) > $(EQUIV_DIR)/in/netlist.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'fdc'" \
	    "verilog_design2_top: 'fdc'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)'))]" \
	    $(EQUIV_CLAIM_$(EQUIV_REGISTERS)) \
	    "coarse_cells: true" \
	    "clock: [pix_clk, met_clk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: 1800" \
	    "threads: $(EQUIV_THREADS)" \
	    "report_json: report.json" \
	    "log_file: equivalence.log" > $(EQUIV_DIR)/job.yaml
	cp -r $(2) $(EQUIV_DIR)/in/stages
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -5 run.log; test $$status -eq 0
endef
