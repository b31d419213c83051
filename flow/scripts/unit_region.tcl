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

# Capture registers held in front of their SRAM's read pins, where a grade
# asks for it. At 6.25 ns a line buffer's read has no time for the wire to
# slot registers placed beside the window, and the registers' own outputs
# have more than a nanosecond to spare on the way there.
if {[info exists capture_region_masters]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $capture_region_masters} continue
        set captures {}
        set x0 ""
        set x1 ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} continue
                if {![[[$load getInst] getMaster] isSequential]} continue
                dict set captures [[$load getInst] getName] [$load getInst]
            }
            # Macros stand R0 or MX, so a pin keeps its x from the master
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set x [expr {[lindex [$inst getLocation] 0] + ([$box xMin] + [$box xMax]) / 2}]
                    if {$x0 eq "" || $x < $x0} { set x0 $x }
                    if {$x1 eq "" || $x > $x1} { set x1 $x }
                }
            }
        }
        if {![dict size $captures]} continue

        # Signal pins lie on the master's lower edge, so an MX macro has them on top
        set bounds [$inst getBBox]
        set margin [expr {round($capture_region_margin * $dbu)}]
        set halo [expr {round($macro_halo * $dbu)}]
        set depth [expr {round($capture_region_depth * $dbu)}]
        if {[$inst getOrient] eq "MX"} {
            set y0 [expr {[$bounds yMax] + $halo}]
            set y1 [expr {$y0 + $depth}]
        } else {
            set y1 [expr {[$bounds yMin] - $halo}]
            set y0 [expr {$y1 - $depth}]
        }
        set box [list [expr {max([$bounds xMin], $x0 - $margin)}] $y0 [expr {min([$bounds xMax], $x1 + $margin)}] $y1]
        set tag [string trim [regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} [$inst getName]] _] _]
        set region [odb::dbRegion_create $block capture_$tag]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region capture_$tag]
        foreach capture [dict values $captures] {
            $group addInst $capture
        }
        puts [format "region: capture registers of %s, %d cells in %.1f %.1f %.1f %.1f um" [$inst getName] \
            [dict size $captures] {*}[lmap value $box { expr {$value / double($dbu)} }]]
    }
}
