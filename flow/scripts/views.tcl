# Hand-off views of one corner: Liberty and SPEF, and the LEF abstract

set corner $::env(FLOW_CORNER)
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [view lef $master.lef]
}
read_liberty [view lib [dict get $corner_cell_libs $corner]]
foreach master $macro_masters {
    read_liberty [view lib ${master}_[dict get $corner_macro_suffix $corner].lib]
}
read_db $::env(FLOW_INPUT_DB)

# The model must not count the driving cells of the block's own inputs
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]

# Sign-off's extraction with the corner's capacitance
set spef $::env(FLOW_OUTPUT_DIR)/fdc_$corner.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef.nominal
exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $corner_capacitance $corner] PF/" $spef.nominal > $spef
file delete $spef.nominal
read_spef $spef
write_timing_model -library_name fdc_$corner $::env(FLOW_OUTPUT_DIR)/fdc_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT_DIR)/fdc.lef
}
