# Read the kit, the stage's database and the layout constraints

source flow/settings.tcl

# Options and steps of the router in use, where it has its own
set placement_options {}
set design_repair_options {}
set clock_tree_options {}
proc balance_clock_tree {} {}
if {[info exists ::env(FLOW_TOOL_HOOKS)]} {
    source $::env(FLOW_TOOL_HOOKS)
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [view lef $master.lef]
}
# Stages from the clock tree on time both modes at both corners, each
# corner with the wire capacitance that sign-off gives it
if {[info exists timing_corners]} {
    foreach corner $timing_corners {
        read_liberty [view lib [dict get $corner_cell_libs $corner]]
        foreach master $macro_masters {
            read_liberty [view lib ${master}_[dict get $corner_macro_suffix $corner].lib]
        }
    }
} else {
    read_liberty $slow_lib
    foreach master $macro_masters {
        read_liberty [view lib ${master}_slow_1p08V_125C.lib]
    }
}

# The floorplan starts from the netlist, later stages from a database
if {[info exists ::env(FLOW_INPUT_DB)]} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design fdc
}

proc corner_libraries {corner} {
    global corner_cell_libs corner_macro_suffix macro_masters
    set names [list [file rootname [dict get $corner_cell_libs $corner]]]
    foreach master $macro_masters {
        lappend names ${master}_[dict get $corner_macro_suffix $corner]
    }
    return $names
}

# Wire estimates of the platform with the corner's capacitance
proc corner_wires {scene corner} {
    global platform corner_capacitance
    set scale [dict get $corner_capacitance $corner]
    set file [open $platform/setRC.tcl]
    foreach line [split [read $file] \n] {
        if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} continue
        if {[regexp -- {-capacitance\s+(\S+)} $line -> value]} {
            regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$value * $scale}]" line
        }
        if {$scene ne ""} { lappend line -corner $scene }
        {*}$line
    }
    close $file
}

proc read_constraints {} {
    global timing_scenes mode_constraints main_scene
    if {![info exists timing_scenes]} {
        foreach sdc [dict get $mode_constraints func] { read_sdc $sdc }
        return
    }
    foreach mode [lsort -unique [lmap {scene place} $timing_scenes { lindex $place 0 }]] {
        foreach sdc [dict get $mode_constraints $mode] { read_sdc -mode $mode $sdc }
    }
    set_mode [lindex [dict get $timing_scenes $main_scene] 0]
}

proc propagate_clocks {} {
    global timing_scenes main_scene
    if {![info exists timing_scenes]} {
        set_propagated_clock [all_clocks]
        return
    }
    foreach mode [lsort -unique [lmap {scene place} $timing_scenes { lindex $place 0 }]] {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex [dict get $timing_scenes $main_scene] 0]
}

if {[info exists timing_corners]} {
    set timing_scenes {}
    foreach mode [dict keys $mode_constraints] {
        set_mode $mode
    }
    foreach mode [dict keys $mode_constraints] {
        foreach corner $timing_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
            corner_wires ${mode}_$corner $corner
            dict set timing_scenes ${mode}_$corner [list $mode $corner]
        }
    }
    set main_scene func_[lindex $timing_corners 0]
} else {
    corner_wires "" slow
    set main_scene ""
}
read_constraints

if {[info exists ::env(FLOW_INPUT_DB)]} {
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
