# A mutation that changes nothing at the ports and is not listed as a survivor

[[mutant]]
name = "clamp_compare_ge"
file = "pixel_out.sv"
from = "(lane_pixels[lane] > beat_ceiling)"
to = "(lane_pixels[lane] >= beat_ceiling)"
change = "the clamp compares with >= instead of >"
