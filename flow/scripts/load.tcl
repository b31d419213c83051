# Read the kit, the stage's database and the layout constraints

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [view lef $master.lef]
}
read_liberty $slow_lib
foreach master $macro_masters {
    read_liberty [view lib ${master}_slow_1p08V_125C.lib]
}

# The floorplan starts from the netlist, later stages from a database
if {[info exists ::env(FLOW_INPUT_DB)]} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design fdc
}

read_sdc flow/constraints/func.sdc
read_sdc flow/constraints/crossings.sdc
source $platform/setRC.tcl

if {[info exists ::env(FLOW_INPUT_DB)]} {
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
