# Trial global route of the base placement with revision B's pin order

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl

set out $::env(ECO_OUTPUT_DIR)
set block [ord::get_db_block]
source eco/scripts/south_pins.tcl
place_south_pins
rebuffer_moved_pins
detailed_placement

# The whole placement routed afresh, with the flow's layers and adjustments
global_route -congestion_report_file $out/trial_congestion.rpt -verbose

# Paths through the moved pins on the global routes
propagate_clocks
estimate_parasitics -global_routing
foreach scene [dict keys $timing_scenes] {
    with_output_to_variable setup { report_checks -path_delay max -scene $scene -through [get_ports $moved_pins] -format end -digits 3 }
    with_output_to_variable hold { report_checks -path_delay min -scene $scene -through [get_ports $moved_pins] -format end -digits 3 }
    set worst {}
    foreach text [list $setup $hold] {
        set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text]
        if {![llength $slacks]} { error "trial: no path through the moved pins in $scene" }
        lappend worst [tcl::mathfunc::min {*}$slacks]
    }
    puts [format "trial: %s moved pins setup %.3f ns, hold %.3f ns" $scene {*}$worst]
}
