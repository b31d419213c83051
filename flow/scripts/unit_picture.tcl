# Placement coloured by unit, with the bounding box and centre of each unit

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [view lef $master.lef]
}
read_def $::env(FLOW_DEF)

# Cell boxes in microns, fill, decap, tap and antenna cells left out
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set boxes [file rootname $::env(FLOW_PICTURE)].boxes
set handle [open $boxes w]
set die [$block getDieArea]
puts $handle [format "die die %.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
# Synthesis names only registers by unit, so every other gate takes the
# unit of the register that its output reaches first, going back through
# the fan-in of the registers level by level.
set owner {}
set queue {}
# Registers and clock gates are the cells with a clock pin; the layout views
# carry no cell functions.
proc clocked {master} { expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"} }
foreach inst [$block getInsts] {
    if {![clocked [$inst getMaster]]} continue
    dict set owner [$inst getName] [$inst getName]
    lappend queue $inst
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set name [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set gate [$driver getInst]
                if {[clocked [$gate getMaster]] || [[$gate getMaster] isBlock] || [dict exists $owner [$gate getName]]} continue
                dict set owner [$gate getName] $name
                lappend next $gate
            }
        }
    }
    set queue $next
}

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    set box [$inst getBBox]
    set name [$inst getName]
    if {[dict exists $owner $name] && [dict get $owner $name] ne $name} { set name "[dict get $owner $name]|$name" }
    puts $handle [format "%s %s %.3f %.3f %.3f %.3f" $kind [string map {\\ {}} $name] \
        [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
    incr cells
}
close $handle
if {!$cells} { error "unit picture: no placed cells in $::env(FLOW_DEF)" }

# The drawing and the figures come from the box list
puts [exec python3 flow/scripts/unit_picture.py $boxes $::env(FLOW_PICTURE)]
