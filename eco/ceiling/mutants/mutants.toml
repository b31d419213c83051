# Mutations of the output ceiling's path in the patched RTL. Each replaces
# the text "from", which must occur exactly once in the file, by "to".

# Decoder, the capacity of type 0x06

[[mutant]]
name = "decoder_capacity_none"
file = "met_decoder.sv"
from = "      PACKET_BANK,\n      PACKET_CEILING: header_words"
to = "      PACKET_BANK: header_words"
change = "type 0x06 has no capacity, so a CEILING packet is discarded"

[[mutant]]
name = "decoder_capacity_length"
file = "met_decoder.sv"
from = "      PACKET_CEILING: header_words = {9'd0, header_length != 16'd0};"
to = "      PACKET_CEILING: header_words = header_length[9:0];"
change = "CEILING takes as many words as its header says"

[[mutant]]
name = "decoder_capacity_stuck"
file = "met_decoder.sv"
from = "      PACKET_CEILING: header_words = {9'd0, header_length != 16'd0};"
to = "      PACKET_CEILING: header_words = 10'd1;"
change = "CEILING takes one word even with length 0"

# Configuration, the pending and active ceiling

[[mutant]]
name = "load_ignores_ready"
file = "cfg.sv"
from = "  assign load_ceiling = execute && (head.kind == CMD_CEILING);"
to = "  assign load_ceiling = cmd_valid && (head.kind == CMD_CEILING);"
change = "a CEILING at the FIFO head loads while the pending set is complete"

[[mutant]]
name = "load_lost"
file = "cfg.sv"
from = "  assign load_ceiling = execute && (head.kind == CMD_CEILING);"
to = "  assign load_ceiling = 1'b0;"
change = "the pending ceiling never loads"

[[mutant]]
name = "pending_bits"
file = "cfg.sv"
from = "        pending_ceiling <= head.data[7:0];"
to = "        pending_ceiling <= head.data[8:1];"
change = "the pending ceiling takes payload bits 8:1"

[[mutant]]
name = "pending_reset_value"
file = "cfg.sv"
from = "      pending_ceiling <= 8'd255;"
to = "      pending_ceiling <= 8'd254;"
change = "the pending ceiling resets to 254"

[[mutant]]
name = "active_reset_value"
file = "cfg.sv"
from = "      active_ceiling <= 8'd255;"
to = "      active_ceiling <= 8'd127;"
change = "the active ceiling resets to 127"

[[mutant]]
name = "active_reset_lost"
file = "cfg.sv"
from = "      active_ceiling <= 8'd255;\n"
to = ""
change = "the active ceiling keeps its value through a reset"

[[mutant]]
name = "swap_enable_start"
file = "cfg.sv"
from = "    end else if (swap) begin\n      active_ceiling <= pending_ceiling;"
to = "    end else if (stripe_start) begin\n      active_ceiling <= pending_ceiling;"
change = "the active ceiling copies at every stripe start, with a complete set or not"

[[mutant]]
name = "swap_enable_lost"
file = "cfg.sv"
from = "    end else if (swap) begin\n      active_ceiling <= pending_ceiling;"
to = "    end else begin\n      active_ceiling <= pending_ceiling;"
change = "the active ceiling follows the pending ceiling in every cycle"

[[mutant]]
name = "swap_copy_lost"
file = "cfg.sv"
from = "      active_ceiling <= pending_ceiling;"
to = "      active_ceiling <= active_ceiling;"
change = "the swap leaves the active ceiling as it was"

# Output register, the beat's ceiling and the clamp

[[mutant]]
name = "beat_load_always"
file = "pixel_out.sv"
from = "    end else if (beat_complete) begin\n      beat_ceiling <= active_ceiling;"
to = "    end else begin\n      beat_ceiling <= active_ceiling;"
change = "the beat ceiling follows the active ceiling in every cycle"

[[mutant]]
name = "beat_load_inverted"
file = "pixel_out.sv"
from = "    end else if (beat_complete) begin"
to = "    end else if (!beat_complete) begin"
change = "the beat ceiling loads in cycles without a completion"

[[mutant]]
name = "beat_reset_value"
file = "pixel_out.sv"
from = "      beat_ceiling <= 8'd255;"
to = "      beat_ceiling <= 8'd0;"
change = "the beat ceiling resets to 0"

[[mutant]]
name = "beat_bit_stuck"
file = "pixel_out.sv"
from = "      beat_ceiling <= active_ceiling;"
to = "      beat_ceiling <= active_ceiling | 8'd1;"
change = "bit 0 of the beat ceiling stuck at 1"

[[mutant]]
name = "clamp_compare_ge"
file = "pixel_out.sv"
from = "(lane_pixels[lane] > beat_ceiling)"
to = "(lane_pixels[lane] >= beat_ceiling)"
change = "the clamp compares with >= instead of >"

[[mutant]]
name = "clamp_compare_lt"
file = "pixel_out.sv"
from = "(lane_pixels[lane] > beat_ceiling)"
to = "(lane_pixels[lane] < beat_ceiling)"
change = "the clamp compares with < instead of >"

[[mutant]]
name = "clamp_select_swapped"
file = "pixel_out.sv"
from = "? beat_ceiling : lane_pixels[lane];"
to = "? lane_pixels[lane] : beat_ceiling;"
change = "the clamp selects the larger value"

[[mutant]]
name = "clamp_active"
file = "pixel_out.sv"
from = "(lane_pixels[lane] > beat_ceiling) ? beat_ceiling : lane_pixels[lane];"
to = "(lane_pixels[lane] > active_ceiling) ? active_ceiling : lane_pixels[lane];"
change = "the clamp takes the active ceiling instead of the beat's"
