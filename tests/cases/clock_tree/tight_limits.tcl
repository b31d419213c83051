# Limits that no tree of this block meets, for the clock check's failing run
set clock_insertion_max 0.5
set clock_skew_max 0.02
set clock_register_spread_max 0.05
