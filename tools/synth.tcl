# Synthesis of fdc at the slow corner
# gatesyn tools/synth.tcl OUT_DIR LANES RTL_FILE...

lassign $argv out_dir lanes
set rtl_files [lrange $argv 2 end]
source flow/settings.tcl

set_thread_count 8

# Libraries, standard cells first so that they set the units
read_liberty $slow_lib
foreach master $macro_masters {
    read_liberty [view lib ${master}_slow_1p08V_125C.lib]
}
read_lef -tech $tech_lef
read_lef -library $cell_lef

# Scan flops are swapped in by the layout, clock gates come only from the RTL
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Registers stay as written, so that equivalence and the RTL check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top fdc -parameter LANES=$lanes {*}$rtl_files
link_design fdc

# Mission-mode constraints of the settings, the first of which sources the sign-off helper
set func_constraints [dict get $mode_constraints func]
read_sdc -read_dir /opt/signoff [lindex $func_constraints 0]
foreach sdc [lrange $func_constraints 1 end] {
    read_sdc $sdc
}

synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/fdc.v

report_results > $out_dir/results.rpt
report_design_area > $out_dir/area.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
