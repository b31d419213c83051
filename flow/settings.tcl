# Layout settings of fdc, by stage

# Views: the flow platform's copy of a kit file where it has one, as sign-off
# reads them, else the kit's own
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc view {kind file} {
    global platform kit
    # The platform's Liberty of the 256x64 SRAM states its output load limit
    # in farads, so SRAM timing views always come from the kit.
    if {$kind eq "lib" && [string match RM_* $file]} { return $kit/sg13g2_sram/lib/$file }
    if {[file exists $platform/$kind/$file]} { return $platform/$kind/$file }
    if {[string match sg13g2_* $file]} { return $kit/sg13g2_stdcell/$kind/$file }
    return $kit/sg13g2_sram/$kind/$file
}
set tech_lef [view lef sg13g2_tech.lef]
set cell_lef [view lef sg13g2_stdcell.lef]
set slow_lib [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_cell_libs {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set corner_macro_suffix {
    slow slow_1p08V_125C
    fast fast_1p32V_m55C
}
set mode_constraints {
    func {flow/constraints/func.sdc flow/constraints/crossings.sdc}
    shift {flow/constraints/shift.sdc flow/constraints/crossings.sdc}
}
# Sign-off's wire capacitance of each corner over the kit's nominal
set corner_capacitance {slow 1.12 fast 0.88}
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# Floorplan
# The outline was fixed at the RTL freeze: 54% starting utilization of the
# frozen netlist at 1.6:1 (2025.12 x 1266.30 um of core).
set site_width 0.48
set row_height 3.78
set core_sites 4219
set core_rows 335
set utilization 0.54
set utilization_tolerance 0.005
set aspect_ratio 1.6
set core_margin_x 10.08
set core_margin_y 11.34
set pin_gap_min 150.0
set pin_pitch_max 4.8
set side_pin_pitch 3.78
set macro_halo 10.0
set macro_spacing 3.78
set macro_spacing_x 3.84
set channel_mouth_depth 40.0
set channel_mouth_density 40
set metrology_unit u_met_decoder
set metrology_region_size {180.0 160.0}
set kernel_master RM_IHPSG13_1P_256x64_c2_bm_bist
set line_master RM_IHPSG13_2P_256x32_c2_bm_bist
set height_master RM_IHPSG13_1P_256x16_c2_bm_bist

# Routing layers and tracks
set signal_layers Metal1-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42
set layer_adjustment {Metal1 0.3 Metal2 0.3 Metal3 0.2 Metal4 0.15 Metal5 0.15}

# Power grid
set rail_width 0.44
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set top_strap_layer TopMetal1
set top_strap_width 5.0
set top_strap_pitch 75.6
set top_strap_offset 13.6

# Scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set pixel_chains 7
set metrology_chain 7
set scan_out_buffer sg13g2_buf_2

# Placement
set place_density 0.62

# Clock tree
set clock_insertion_max 3.0
set clock_skew_max 0.6
set macro_advance_preferred {0.1 0.3}
set clock_leaf_fanout 8
set clock_tree_skew 0.15
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set macro_advance_target 0.15
set macro_advance_window 0.1
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_spacing 300.0
set clock_trunk_inset 40.0
set clock_branch_buffer sg13g2_buf_16
set clock_macro_branch_buffer sg13g2_buf_16
set clock_macro_buffer sg13g2_buf_8
set clock_branch_gap 2.0
set clock_pad_buffer sg13g2_buf_2
set clock_repeater_spacing 150.0
set clock_pad_limit 12
set clock_pad_delay_fast 0.03
set macro_advance_fast_min 0.09
set macro_skew_max 0.40

# Repair
set setup_margin_placed 0.3
set hold_margin 0.1
set hold_buffer_percent 20
set setup_margin_routed 0.1
set scan_in_delay_cell sg13g2_dlygate4sd3_1

# Routing
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
set extraction_rules $platform/rcx_patterns.rules

# A speed grade's own settings, by stage, over the ones above
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}
