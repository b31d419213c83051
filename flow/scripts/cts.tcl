# Clock trees of pix_clk and met_clk, with the SRAM clock pins ahead of their registers

set timing_corners {slow fast}
source flow/scripts/load.tcl

set out $::env(FLOW_OUTPUT_DIR)
set block [ord::get_db_block]

# Trunk and band taps of pix_clk, then the tree builder below them. The
# trunk is kept, and the builder balances every register and clock gate
# through it and behind the gates.
estimate_parasitics -placement
source flow/scripts/clock_trunk.tcl
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -buf_list $clock_buffers \
    -apply_ndr none {*}$clock_tree_options
balance_clock_tree
propagate_clocks
estimate_parasitics -placement

# SRAM branches from the centre, ahead of the registers
source flow/scripts/clock_macros.tcl
global_connect
detailed_placement

# Port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
propagate_clocks
estimate_parasitics -placement

source flow/scripts/timing_reports.tcl
source flow/scripts/check_supply.tcl

write_db $::env(FLOW_OUTPUT_DB)
write_def $out/fdc.def
