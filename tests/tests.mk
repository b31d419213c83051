# Scan shift and four-state reset simulations of fdc, included by the top Makefile

TESTS_BUILD ?= build/tests
NETLIST ?= build/fdc/detail/fdc.v
TEST_TIMEOUT ?= 900

include tools/sim.mk

TEST_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(TEST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(TEST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(addprefix $(TEST_KIT)/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v)
TEST_RTL = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# Results of a netlist go to a folder named after the netlist's own folder
# (detail for the placed netlist, final for the routed one)
netlist_stage = $(notdir $(patsubst %/,%,$(dir $(1))))

.PHONY: scan-shift scan-shift-fails reset-4state reset-4state-rtl reset-4state-netlist reset-4state-fails

# Scan shift through every chain
SCAN_CHAINS = 8
RESET_SYNCHRONIZERS = u_pix_reset_sync u_met_reset_sync u_cmd_reset_sync
SCAN_BUILD = $(TESTS_BUILD)/scan/$(call netlist_stage,$(NETLIST))

# $(call scan_shift,NETLIST,FOLDER)
scan_shift = rm -rf $(2) && mkdir -p $(2) \
    && tclsh tests/scan/trace_chains.tcl $(1) $(2) $(SCAN_CHAINS) $(RESET_SYNCHRONIZERS) \
    && printf '%s\n' +incdir+$(2) -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/scan/scan_tb.sv > $(2)/files.f \
    && { timeout $(TEST_TIMEOUT) $(call simulate,$(2)/files.f,scan_tb) > $(2)/sim.log 2>&1; \
         status=$$?; grep 'scan:' $(2)/sim.log; test $$status -eq 0; } \
    && grep -q '^scan: PASS' $(2)/sim.log

scan-shift: $(NETLIST) tests/scan/trace_chains.tcl tests/scan/scan_tb.sv
	$(call scan_shift,$(NETLIST),$(SCAN_BUILD))

# Broken copies of the netlist must fail: two chain links swapped in the
# trace, a clock gate closed during shift in the shift, and the cross-domain
# reset copy without its bypass in the capture
SCAN_CASES = $(TESTS_BUILD)/scan/cases
scan-shift-fails: scan-shift tests/cases/scan_shift/break_netlist.tcl
	rm -rf $(SCAN_CASES) && mkdir -p $(SCAN_CASES)
	tclsh tests/cases/scan_shift/break_netlist.tcl $(NETLIST) $(SCAN_BUILD)/chains.rpt $(SCAN_CASES)
	! { $(call scan_shift,$(SCAN_CASES)/swapped_links.v,$(SCAN_CASES)/swapped_links); } > $(SCAN_CASES)/swapped_links.log 2>&1
	grep 'scan flops are on no chain' $(SCAN_CASES)/swapped_links.log
	! { $(call scan_shift,$(SCAN_CASES)/closed_gate.v,$(SCAN_CASES)/closed_gate); } > $(SCAN_CASES)/closed_gate.log 2>&1
	grep 'scan: FAIL, .* chains shift wrong' $(SCAN_CASES)/closed_gate.log
	! { $(call scan_shift,$(SCAN_CASES)/copy_bypass.v,$(SCAN_CASES)/copy_bypass); } > $(SCAN_CASES)/copy_bypass.log 2>&1
	grep 'scan: FAIL, the synchronizer flops reach the logic' $(SCAN_CASES)/copy_bypass.log

# Four-state reset from X at the minimum reset lengths, then traffic
RESET_BUILD = $(TESTS_BUILD)/reset

# $(call reset_run,FOLDER,DESIGN_FILES,PLUSARGS)
reset_run = rm -rf $(1) && mkdir -p $(1) \
    && printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(2) tests/reset/reset_tb.sv > $(1)/files.f \
    && { timeout $(TEST_TIMEOUT) $(call simulate,$(1)/files.f,reset_tb,$(3)) > $(1)/sim.log 2>&1; \
         status=$$?; grep 'reset:' $(1)/sim.log; test $$status -eq 0; } \
    && grep -q '^reset: PASS' $(1)/sim.log

reset-4state: reset-4state-rtl reset-4state-netlist

reset-4state-rtl: $(TEST_RTL) tests/reset/reset_tb.sv
	$(call reset_run,$(RESET_BUILD)/rtl,$(TEST_RTL))

reset-4state-netlist: $(NETLIST) tests/reset/reset_tb.sv
	$(call reset_run,$(RESET_BUILD)/$(call netlist_stage,$(NETLIST)),$(NETLIST))

# Resets of 2 ns, which no clock edge sees, must leave unknown outputs
reset-4state-fails: $(TEST_RTL) tests/reset/reset_tb.sv
	mkdir -p $(RESET_BUILD)
	! { $(call reset_run,$(RESET_BUILD)/short,$(TEST_RTL),+pix_reset_ns=2 +met_reset_ns=2); } > $(RESET_BUILD)/short.log 2>&1
	grep 'reset: FAIL, unknown outputs after reset' $(RESET_BUILD)/short.log

# Port slacks of revision B's sign-off runs in mode func, from each run's
# timing reports (make signoff-eco-run, signoff-ceiling-run-b,
# signoff-fdc14-run-b and signoff-fdc15-run-b write the runs)
.PHONY: port-slacks-b
PORT_SLACK_RUNS_B = fdc_eco fdc_eco_1_1 fdc_eco_1_4 fdc_eco_1_5
port-slacks-b:
	@for name in $(PORT_SLACK_RUNS_B); do \
	    echo "== $$name"; python3 tests/ports/port_slacks.py build/signoff/$$name func || exit 1; \
	done
