# Final database, DEF and netlist, and timing on extracted parasitics

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl

set out $::env(FLOW_OUTPUT_DIR)
set_propagated_clock [all_clocks]

# Written ahead of the extraction, which drops the router's patches
write_db $::env(FLOW_OUTPUT_DB)
write_def $out/fdc.def
write_verilog -remove_cells $fill_cells $out/fdc.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $out/fdc.spef
read_spef $out/fdc.spef
source flow/scripts/timing_reports.tcl
