# Final database, DEF and netlist, and timing on extracted parasitics

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl

set out $::env(FLOW_OUTPUT_DIR)
propagate_clocks

# Written ahead of the extraction, which drops the router's patches
write_db $::env(FLOW_OUTPUT_DB)
write_def $out/fdc.def
write_verilog -remove_cells $fill_cells $out/fdc.v

# Sign-off's extraction: the kit's rules, then the capacitance of each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/fdc.spef
foreach corner $timing_corners {
    set scale [dict get $corner_capacitance $corner]
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $out/fdc.spef > $out/fdc_$corner.spef
}
dict for {scene place} $timing_scenes {
    read_spef -corner $scene $out/fdc_[lindex $place 1].spef
}
source flow/scripts/timing_reports.tcl

# Power with the timer's default switching activity, to compare layouts
report_power -scene $main_scene -digits 3 > $out/power.rpt
