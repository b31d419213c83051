# A mutation that changes nothing at the ports and is not listed as a survivor

[[mutant]]
name = "beat_reset_value"
file = "pixel_out.sv"
from = "      beat_ceiling <= 8'd255;"
to = "      beat_ceiling <= 8'd0;"
change = "the beat ceiling resets to 0 at a pixel reset"
