# Tozeur-FDC constraints, mode func, 160 MHz grade of revision B

# Pixel clock, 160 MHz
create_clock -name pix_clk -period 6.25 [get_ports pix_clk]

# Metrology clock, 62.5 MHz, asynchronous to pix_clk
create_clock -name met_clk -period 16.0 [get_ports met_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Scan shift and the reset-synchronizer bypass are off in mission mode.
set_case_analysis 0 [get_ports scan_en]
# Same reason as scan_en: the tester alone raises scan_mode.
set_case_analysis 0 [get_ports scan_mode]

# Drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival pix_clk]
set metrology_clock [at_mean_arrival met_clk]

# Pixel in, west edge
# Revision B's budgets of 3.6 ns in and 3.9 ns out, as absolute figures.
set_input_delay {*}$pixel_clock -max 3.6 [get_ports {pix_in_valid pix_in_sos pix_in_eos pix_in_data[*]}]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports {pix_in_valid pix_in_sos pix_in_eos pix_in_data[*]}]

# Pixel out, east edge
set_output_delay {*}$pixel_clock -max 3.9 [get_ports {pix_out_valid pix_out_sos pix_out_eos pix_out_data[*]}]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports {pix_out_valid pix_out_sos pix_out_eos pix_out_data[*]}]

# Metrology stream, south edge
# 8.0 ns in and out, now counted from the pins in the south pin gap.
set_input_delay {*}$metrology_clock -max 8.0 [get_ports {met_tvalid met_tlast met_tdata[*]}]
set_input_delay {*}$metrology_clock -min 0.0 [get_ports {met_tvalid met_tlast met_tdata[*]}]
set_output_delay {*}$metrology_clock -max 8.0 [get_ports met_tready]
set_output_delay {*}$metrology_clock -min 0.0 [get_ports met_tready]

# Asynchronous resets
# Each reset pin reaches only the first stage of its reset synchronizers, so
# it gets a bound below the pixel period in place of an input delay.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {pix_rst_n met_rst_n}]
# No hold check on an asynchronous pin; the bound above stays.
set_false_path -hold -from [get_ports {pix_rst_n met_rst_n}]

# Scan ports
# In func the chains only carry functional data past scan_in and scan_out,
# which the tester alone uses, so they get a bound and no budget.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# The bound above stays; an unclocked pin has no hold to check.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Same bound on the way out of the last flop of each chain.
set_max_delay 6.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# The bound above stays; nothing outside samples scan_out in func.
set_false_path -hold -to [get_ports {scan_out[*]}]
