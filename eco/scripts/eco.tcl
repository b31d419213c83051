# Revision B: the metrology pins move from the north to the south pin gap

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl

# Steps of the router in use, where it has its own
proc wiring_faults {} { return 0 }
if {[info exists ::env(ECO_TOOL_HOOKS)]} {
    source $::env(ECO_TOOL_HOOKS)
}

set out $::env(ECO_OUTPUT_DIR)
set block [ord::get_db_block]
set started [clock seconds]

source eco/scripts/south_pins.tcl

# Extracted parasitics for the timer, with each corner's capacitance, as the
# final stage reads them
proc extract_for_timing {spef} {
    global timing_corners timing_scenes corner_capacitance
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    set stem [file rootname $spef]
    foreach corner $timing_corners {
        set scale [dict get $corner_capacitance $corner]
        exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > ${stem}_$corner.spef
    }
    dict for {scene place} $timing_scenes {
        read_spef -corner $scene ${stem}_[lindex $place 1].spef
    }
}

# Paths through the moved pins, against their 8.0 ns budgets
proc report_moved_pins {dir pins} {
    set handle [open $dir/metrology.rpt w]
    foreach scene [dict keys $::timing_scenes] {
        report_checks -path_delay max -scene $scene -through [get_ports $pins] \
            -format full_clock -fields {capacitance slew} -digits 3 > $dir/metrology_setup_$scene.rpt
        report_checks -path_delay min -scene $scene -through [get_ports $pins] \
            -format full_clock -fields {slew} -digits 3 > $dir/metrology_hold_$scene.rpt
        puts $handle "$scene: setup wns [worst_of $dir/metrology_setup_$scene.rpt] ns, hold wns [worst_of $dir/metrology_hold_$scene.rpt] ns"
    }
    close $handle
}

# Timing of the base, with revision A's pins and constraints
propagate_clocks
file mkdir $out/base
extract_for_timing $out/base/fdc.spef
set eco_out $out
set out $eco_out/base
source flow/scripts/timing_reports.tcl
report_moved_pins $out $moved_pins
set out $eco_out

# Cells and connections of the base
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc terminals_of {net} {
    set terms [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    return [lsort [concat $terms [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set base_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set base_nets [$net getName] [terminals_of $net]
}

# Wiring faults that the base already has
set base_wiring_faults [wiring_faults]

remove_fillers
global_route -start_incremental

place_south_pins
set port_buffers_moved [rebuffer_moved_pins]

# Revision B's constraints
# load.tcl has read revision A's, whose budgets are the same. Reading these
# over them sets every clock, delay and exception again.
set mode_constraints {
    func {eco/constraints/func.sdc flow/constraints/crossings.sdc}
    shift {eco/constraints/shift.sdc flow/constraints/crossings.sdc}
}
read_constraints
propagate_clocks

# The moved pins' nets lose their wires and are routed again from the new pins
set rerouted {}
foreach pin $moved_pins {
    set net [[$block findBTerm $pin] getNet]
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Repair of what the move breaks
# Each repair runs only where the moved pins' nets break a limit or their
# paths fail. A repair works on the whole design, so a run for a path that
# only falls under the flow's margins would rework the base's own nets too.
proc moved_net_violations {pins} {
    set names $pins
    foreach pin $pins {
        foreach term [get_pins -of_objects [get_nets -of_objects [get_ports $pin]]] {
            lappend names [get_full_name $term]
        }
    }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set found 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)} $line -> name] && $name in $names} { incr found }
    }
    return $found
}

proc moved_pin_slack {delay pins} {
    set worst ""
    foreach scene [dict keys $::timing_scenes] {
        foreach path [find_timing_paths -path_delay $delay -scene $scene -through [get_ports $pins] -sort_by_slack] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

global_route -start_incremental
estimate_parasitics -global_routing
set violations [moved_net_violations $moved_pins]
puts "eco: $violations slew, load and fanout violations on the moved pins' nets"
if {$violations > 0} {
    repair_design {*}$design_repair_options
}
set setup_slack [moved_pin_slack max $moved_pins]
puts [format "eco: moved pins' setup slack %.3f ns on global routes" $setup_slack]
if {$setup_slack < 0} {
    repair_timing -setup -setup_margin $setup_margin_routed
}
set hold_slack [moved_pin_slack min $moved_pins]
puts [format "eco: moved pins' hold slack %.3f ns on global routes" $hold_slack]
if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}

# Only new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $base_cells $name] || $name in $port_buffers_moved} continue
    if {[lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose cells or connections changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [terminals_of $net]} {
        dict set rerouted $name 1
    }
}
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: [dict size $rerouted] nets rerouted"
set handle [open $out/rerouted_nets.txt w]
puts $handle [join [lsort [dict keys $rerouted]] \n]
close $handle

# Detailed route and fill
detailed_route -output_drc $out/drc.rpt -verbose 1
puts "eco: [check_antennas -report_file $out/antenna.rpt] antenna violations"
set wiring_faults [wiring_faults]
puts "eco: $wiring_faults wiring faults, $base_wiring_faults in the base"
if {$wiring_faults > $base_wiring_faults} {
    error "eco: the detailed route left wiring faults that the base did not have"
}
filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/scripts/check_supply.tcl

# Revision B's database, DEF and netlist, written ahead of the extraction
write_db $::env(ECO_OUTPUT_DB)
write_def $out/fdc.def
write_verilog -remove_cells $fill_cells $out/fdc.v

# Extraction and timing
extract_for_timing $out/fdc.spef
source flow/scripts/timing_reports.tcl

report_moved_pins $out $moved_pins
puts "eco: done in [expr {[clock seconds] - $started}] s"
