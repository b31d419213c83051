# Mutants of the list that no bench run can catch, with the reason

[[survivor]]
name = "clamp_compare_ge"
reason = "equivalent: where a pixel equals the ceiling both arms give that value, so pix_out_data is the same in every cycle"

[[survivor]]
name = "beat_reset_value"
reason = "the reset value is held only from a pixel reset to the first completion after it, and every output beat is completed nine cycles before it reaches the output register, so it changes pix_out_data only while pix_out_valid is low, where the data is not specified"
