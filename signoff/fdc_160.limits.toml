# Tozeur-FDC, specification limits of the 160 MHz speed grade of the block
# (flat, one level). Same function, latency in cycles, outline, pins and
# pin order as revision B; the pixel clock is 6.25 ns. The top's port
# budgets are revision B's absolute figures, so the faster clock leaves the
# block less of each port's period.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Crossing, reset and scan bounds stay below the pixel period, so that a
# Gray pointer that steps on consecutive pixel cycles lands one step at a time
[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "met_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "met_t*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 30

# Four pixels a clock at 160 MHz
[[goal]]
figure = "bench_mpixel_per_s"
min = 640

# The outline of release 1.0, fixed at its RTL freeze
[[goal]]
figure = "die_area_um2"
min = 2630000
max = 2640000
