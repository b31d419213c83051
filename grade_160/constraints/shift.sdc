# Tozeur-FDC constraints, mode shift, 160 MHz grade of revision B

# Tester clocks, 50 MHz
create_clock -name pix_clk -period 20.0 [get_ports pix_clk]
create_clock -name met_clk -period 20.0 [get_ports met_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# scan_mode high bypasses every reset synchronizer, so both resets come from held pins.
set_case_analysis 1 [get_ports scan_mode]

# Drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival pix_clk]
set metrology_clock [at_mean_arrival met_clk]

# Pixel-clocked ports and chains 0 to 6
set pixel_inputs [get_ports {pix_in_valid pix_in_sos pix_in_eos pix_in_data[*] scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_outputs [get_ports {pix_out_valid pix_out_sos pix_out_eos pix_out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_clock -max 8.0 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 8.0 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs

# Metrology-clocked ports and chain 7
set metrology_inputs [get_ports {met_tvalid met_tlast met_tdata[*] scan_in[7]}]
set metrology_outputs [get_ports {met_tready scan_out[7]}]
set_input_delay {*}$metrology_clock -max 8.0 $metrology_inputs
set_input_delay {*}$metrology_clock -min 0.0 $metrology_inputs
set_output_delay {*}$metrology_clock -max 8.0 $metrology_outputs
set_output_delay {*}$metrology_clock -min 0.0 $metrology_outputs

# Resets during shift
# The tester holds both reset pins inactive for the whole shift, and with
# scan_mode high they reach the registers through the synchronizer bypass.
set_case_analysis 1 [get_ports {pix_rst_n met_rst_n}]
