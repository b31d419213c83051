# Picture of the edited nets and the spares that they use, over the layout
# around them, drawn from the edited DEF

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [view lef $master.lef]
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Edited nets and used spares
set handle [open $::env(FLOW_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
set xs {}
set ys {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "picture: the layout has no net $name" }
    if {[llength [$net getITerms]] < 2} continue
    gui::highlight_net $name 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        if {[string match $spare_prefix* [[$iterm getInst] getName]]} {
            gui::highlight_inst [[$iterm getInst] getName] 1
        }
    }
}

# Only the edited wires over the cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# The area of the edit with a margin of 20 um
set margin [expr {20 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "picture: area $area um"
save_image -area $area -resolution 0.6 $::env(FLOW_PICTURE)
