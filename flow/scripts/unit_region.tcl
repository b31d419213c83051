# The metrology unit held at the centre of the metrology column
#
# Its registers are found by name and its gates as their fan-in up to the
# next register, port or macro. The region is inclusive, so other cells may
# share it, and the repair buffers of later stages join no group.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unit_cells {prefix} {
    set members {}
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        if {![[$inst getMaster] isSequential]} continue
        dict set members [$inst getName] $inst
        lappend queue $inst
    }
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set gate [$driver getInst]
                    set master [$gate getMaster]
                    if {[$master isSequential] || [$master isBlock] || [dict exists $members [$gate getName]]} continue
                    dict set members [$gate getName] $gate
                    lappend next $gate
                }
            }
        }
        set queue $next
    }
    return [dict values $members]
}

set centre_x [expr {$core_margin_x + ($gap_west + $gap_east) / 2}]
set centre_y [expr {$core_margin_y + $spine_middle}]
lassign $metrology_region_size width height
set box [list \
    [expr {$core_margin_x + [snap [expr {$centre_x - $core_margin_x - $width / 2}] $site_width]}] \
    [expr {$core_margin_y + [snap [expr {$centre_y - $core_margin_y - $height / 2}] $row_height]}] \
    [expr {$core_margin_x + [snap [expr {$centre_x - $core_margin_x + $width / 2}] $site_width]}] \
    [expr {$core_margin_y + [snap [expr {$centre_y - $core_margin_y + $height / 2}] $row_height]}]]
set box [lmap value $box { expr {round($value * $dbu)} }]

set region [odb::dbRegion_create $block metrology_unit]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$box
set group [odb::dbGroup_create $region metrology_unit]
set members [unit_cells $metrology_unit]
foreach inst $members {
    $group addInst $inst
}
puts [format "region: %s, %d cells in %.1f %.1f %.1f %.1f um" $metrology_unit [llength $members] \
    {*}[lmap value $box { expr {$value / double($dbu)} }]]
