# Timing repair behind the clock tree, at the slow and the fast corner

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl

set out $::env(FLOW_OUTPUT_DIR)
set_propagated_clock [all_clocks]

# Slew, load and fanout of the new tree's neighbours
estimate_parasitics -placement
repair_design {*}$design_repair_options

# Scan inputs
# The flow times mission mode, where scan_in has no hold check. In shift each
# scan_in reaches its chain's first flop through the input buffer alone,
# which missed hold at the fast corner, so each gets a delay cell.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set delay [insert_buffer -buffer_cell $scan_in_delay_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -buffer_name scan_in_delay_$chain -net_name scan_in_delayed_$chain]
    # Kept through repair, which would remove a buffer that no limit asks for
    set_dont_touch $delay
}

# Setup, then hold with a margin that outlasts routing and extraction
repair_timing -setup -setup_margin $setup_margin_placed
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
source flow/scripts/check_supply.tcl

estimate_parasitics -placement
source flow/scripts/timing_reports.tcl

write_db $::env(FLOW_OUTPUT_DB)
write_def $out/fdc.def
