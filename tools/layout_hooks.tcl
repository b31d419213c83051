# The router's own options and steps, read by flow/scripts/load.tcl

# Nets under case analysis (scan_en) get a buffer tree only with -case_ports
set design_repair_options {-case_ports}

# The tree builder bounds all skew, its reserve for routing included
set clock_tree_options [list -max_skew $clock_tree_skew]

# Its own step that evens out a standing tree, here by skew alone
proc balance_clock_tree {} {
    repair_clock_tree -max_skew $::clock_tree_skew -no_timing -judge_by skew -rounds 3
}

# A second placement of the same netlist starts the placer from another seed
if {[info exists ::env(FLOW_PLACEMENT_SEED)] && $::env(FLOW_PLACEMENT_SEED) ne ""} {
    set placement_options [list -random_seed $::env(FLOW_PLACEMENT_SEED)]
}
