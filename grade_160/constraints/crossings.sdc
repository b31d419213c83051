# Crossings between pix_clk and met_clk, 160 MHz grade, read after either mode's file

# The FIFO's Gray pointers and words and the copy of the metrology reset
# cross through two-flop synchronizers. The read pointer can step on
# consecutive pixel cycles, 6.25 ns apart, so the bound stays below that
# period, and each step's bits land before the next step's.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks met_clk] -to [get_clocks pix_clk]
# Hold has no meaning between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks met_clk] -to [get_clocks pix_clk]

# Same bound for the read pointer going back to the write side.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks met_clk]
# Hold is meaningless here too; the setup bound above stays.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks met_clk]
