# Read the kit, the stage's database and the layout constraints

source flow/settings.tcl

# Options and steps of the router in use, where it has its own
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
# Stages after the clock tree set timing_corners to time slow and fast together
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        read_liberty -corner $corner [view lib [dict get $corner_cell_libs $corner]]
        foreach master $macro_masters {
            read_liberty -corner $corner [view lib ${master}_[dict get $corner_macro_suffix $corner].lib]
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

foreach sdc [dict get $mode_constraints func] {
    read_sdc $sdc
}
source $platform/setRC.tcl

if {[info exists ::env(FLOW_INPUT_DB)]} {
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
