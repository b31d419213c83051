# Picture of the placed design, drawn from its DEF

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [view lef $master.lef]
}
read_def $::env(FLOW_DEF)

set resolution 2.0
if {[info exists ::env(FLOW_PICTURE_RESOLUTION)]} { set resolution $::env(FLOW_PICTURE_RESOLUTION) }
save_image -resolution $resolution $::env(FLOW_PICTURE)
