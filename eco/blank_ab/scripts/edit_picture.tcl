# Picture of release 1.4's edit: the touched nets' wires and the edited
# cells over the cells around them, drawn from the edited DEF

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [view lef $master.lef]
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names {file} {
    set handle [open $file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

# Touched nets, and the edited cells, whose places give the area
foreach name [read_names $::env(FLOW_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    gui::highlight_net $name 0
}
set xs {}
set ys {}
foreach name [read_names $::env(FLOW_CELLS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture: the layout has no cell $name" }
    gui::highlight_inst $name 1
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}

# Only the touched wires over the cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# The area of the edited cells with a margin of 30 um
set margin [expr {30 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "picture: area $area um"
# FLOW_PICTURE_RESOLUTION (um per pixel, default 0.5) for a wide area
set resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 0.5}]
save_image -area $area -resolution $resolution $::env(FLOW_PICTURE)
