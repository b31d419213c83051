# Picture of the placed design, drawn from its DEF

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [view lef $master.lef]
}
read_def $::env(FLOW_DEF)

save_image -resolution 2.0 $::env(FLOW_PICTURE)
