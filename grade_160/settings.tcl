# Settings of the 160 MHz grade of revision B, by stage, over flow/settings.tcl

# Constraints
set mode_constraints {
    func {grade_160/constraints/func.sdc grade_160/constraints/crossings.sdc}
    shift {grade_160/constraints/shift.sdc grade_160/constraints/crossings.sdc}
}

# Floorplan
# Release 1.0's die, core and macro places. The metrology stream then moves
# to the south pin gap, as revision B's ECO moves it.
set south_pin_script eco/scripts/south_pins.tcl
# Starting utilization of the grade's own netlist in that core, spares apart
set utilization 0.5414
# The registers that capture a line buffer's or a height tile's read stand in
# a band in front of its read pins, so that the read has no long wire in it.
set capture_region_masters [list $line_master $height_master]
set capture_region_depth 30.0
set capture_region_margin 20.0
# The mouths of the metrology column held two of the three global-route
# edges over capacity, so they take fewer cells than release 1.0's 40%
set channel_mouth_density 30

# Placement
# Spare cells for metal-only fixes. A cluster holds one scan flop for a
# missed register and the gates that most fixes need: inverters and two-input
# NAND and NOR for a lost or wrong term, AOI and OAI for an and-or term, a
# mux for a select and a buffer for drive.
set spare_prefix spare_
set spare_cells {
    sg13g2_sdfrbpq_1 1
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_inv_1 2
    sg13g2_buf_2 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_mux2_1 1
}
# Region, its units, clusters in each
set spare_regions {
    lane {g_lane[*].u_lane} 3
    control {u_stripe_ctrl u_cfg u_classifier u_kernel_store} 7
    output {u_pixel_out} 4
}
# Setup repair at 6.25 ns took the buffer off met_tvalid, and every port
# must meet its logic through a buffer
set port_buffers_held 1

# Clock tree
# The registers' spread on the final layout: the tree builder's 0.25 ns and
# the 0.05 ns that routing adds (specification, 160 MHz grade, Skew budget)
set clock_register_spread_max 0.30
# A gate whose registers lie in both bands gets a copy for the band with
# fewer of them, so that no gated tree crosses the spine.
set clock_gate_band_copies 1
# Each SRAM leads the registers that capture its read by 0.1 ns after the
# derates, since the line buffers' read needs the whole period
set macro_capture_lead 0.1
# Fewer repeaters on the SRAM branches, so that the line buffers west of the
# metrology column are clocked as early as the others
set clock_repeater_spacing 300.0

# Repair
# Hold into the SRAMs' data pins lost up to 0.12 ns at the fast corner from
# the repair to the extracted layout
set hold_margin 0.15
