# Tozeur-FDC, specification limits of revision B of the block (flat, one level):
# the metrology stream on the south edge, after the ECO, with the ECO's port
# budgets. Everything else is revision A's.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 7.142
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

[[goal]]
figure = "bench_mpixel_per_s"
min = 560

# Outline fixed at RTL freeze: 54% starting utilization of the frozen netlist
# gives a die of 2045.28 x 1288.98 um (2,636,325 um2)
[[goal]]
figure = "die_area_um2"
min = 2630000
max = 2640000
