# Timing repair behind the clock tree, in both modes at the slow and the fast corner

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl

set out $::env(FLOW_OUTPUT_DIR)
propagate_clocks

# Where a grade asks, the buffers on the ports stay through repair, which
# otherwise may take one out and leave a port on its logic
if {[info exists port_buffers_held] && $port_buffers_held} {
    set held {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} { lappend held [[$iterm getInst] getName] }
        }
    }
    set_dont_touch [get_cells $held]
    puts "repair: [llength $held] port buffers held"
}

# Slew, load and fanout of the new tree's neighbours
estimate_parasitics -placement
repair_design {*}$design_repair_options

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
