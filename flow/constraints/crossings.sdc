# Crossings between pix_clk and met_clk, read after either mode's file

# The FIFO's Gray pointers and words and the copy of the metrology reset
# cross through two-flop synchronizers. The bound stays below the pixel
# period so that the bits of a pointer land within one cycle of either clock.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks met_clk] -to [get_clocks pix_clk]
# Hold has no meaning between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks met_clk] -to [get_clocks pix_clk]

# Same bound for the read pointer going back to the write side.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks met_clk]
# Hold is meaningless here too; the setup bound above stays.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks met_clk]
