# Mutations of the blank's path in the patched RTL of release 1.3. Each
# replaces the text "from", which must occur exactly once in the file, by "to".

# The active ceiling's reset value

[[mutant]]
name = "active_reset_255"
file = "cfg.sv"
from = "      active_ceiling <= 8'd0;"
to = "      active_ceiling <= 8'd255;"
change = "the active ceiling resets to 255, as in release 1.1"

[[mutant]]
name = "active_reset_bit7"
file = "cfg.sv"
from = "      active_ceiling <= 8'd0;"
to = "      active_ceiling <= 8'd128;"
change = "bit 7 of the active ceiling resets to 1"

[[mutant]]
name = "active_reset_bit0"
file = "cfg.sv"
from = "      active_ceiling <= 8'd0;"
to = "      active_ceiling <= 8'd1;"
change = "bit 0 of the active ceiling resets to 1"

[[mutant]]
name = "active_reset_pending"
file = "cfg.sv"
from = "      active_ceiling <= 8'd0;"
to = "      active_ceiling <= pending_ceiling;"
change = "the active ceiling takes the pending ceiling at a reset"

[[mutant]]
name = "active_reset_lost"
file = "cfg.sv"
from = "      active_ceiling <= 8'd0;\n"
to = ""
change = "the active ceiling keeps its value through a reset"

# When the reset reaches the active ceiling

[[mutant]]
name = "blank_one_edge_late"
file = "cfg.sv"
from = "  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      active_ceiling <= 8'd0;"
to = "  logic late_rst_n;\n  always_ff @(posedge clk) late_rst_n <= rst_n;\n  always_ff @(posedge clk) begin\n    if (!late_rst_n) begin\n      active_ceiling <= 8'd0;"
change = "the active ceiling takes the reset one edge after the rest of the set"

[[mutant]]
name = "cfg_reset_from_pin"
file = "fdc.sv"
from = "    .rst_n                (cmd_rst_sync_n),"
to = "    .rst_n                (cmd_rst_sync_n && met_rst_n),"
change = "the stripe sets take the metrology reset pin as sampled, two edges before the synchronizer"

[[mutant]]
name = "pixel_reset_clears_sets"
file = "fdc.sv"
from = "    .rst_n                (cmd_rst_sync_n),"
to = "    .rst_n                (cmd_rst_sync_n && pix_rst_sync_n),"
change = "a pixel reset also resets the stripe sets, so it blanks the output"

# Lifting the blank

[[mutant]]
name = "lift_any_start"
file = "cfg.sv"
from = "    end else if (swap) begin\n      active_ceiling <= pending_ceiling;"
to = "    end else if (stripe_start) begin\n      active_ceiling <= pending_ceiling;"
change = "every stripe start copies the pending ceiling, with a complete set or not"

[[mutant]]
name = "lift_never"
file = "cfg.sv"
from = "    end else if (swap) begin\n      active_ceiling <= pending_ceiling;"
to = "    end else if (1'b0) begin\n      active_ceiling <= pending_ceiling;"
change = "the active ceiling never loads, so the blank never lifts"

[[mutant]]
name = "pending_reset_0"
file = "cfg.sv"
from = "      pending_ceiling <= 8'd255;"
to = "      pending_ceiling <= 8'd0;"
change = "the pending ceiling also resets to 0, so a tile alone does not lift the blank"

# Beat ceiling and clamp

[[mutant]]
name = "beat_every_cycle"
file = "pixel_out.sv"
from = "    end else if (beat_complete) begin\n      beat_ceiling <= active_ceiling;"
to = "    end else begin\n      beat_ceiling <= active_ceiling;"
change = "the beat ceiling follows the active ceiling in every cycle"

[[mutant]]
name = "clamp_active_ceiling"
file = "pixel_out.sv"
from = "(lane_pixels[lane] > beat_ceiling) ? beat_ceiling : lane_pixels[lane];"
to = "(lane_pixels[lane] > active_ceiling) ? active_ceiling : lane_pixels[lane];"
change = "the clamp reads the active ceiling in place of the beat's"

[[mutant]]
name = "beat_reset_value"
file = "pixel_out.sv"
from = "      beat_ceiling <= 8'd255;"
to = "      beat_ceiling <= 8'd0;"
change = "the beat ceiling resets to 0 at a pixel reset"

[[mutant]]
name = "clamp_compare_ge"
file = "pixel_out.sv"
from = "(lane_pixels[lane] > beat_ceiling)"
to = "(lane_pixels[lane] >= beat_ceiling)"
change = "the clamp compares with >= instead of >"
