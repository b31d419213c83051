# Feed points for the static drop analysis, printed as the [power] table of
# signoff/fdc.toml. The top is assumed to run TopMetal2 straps east to west,
# VDD and VSS alternating every half pitch, so each net is fed where its own
# top straps cross the block's TopMetal1 pins.

source flow/settings.tcl
set top_pitch 151.2
set top_offset 37.8

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [view lef $master.lef]
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set table [open $::env(FLOW_POWER) w]
puts $table "\[power\]"
foreach {net first} [list VDD 0 VSS [expr {$top_pitch / 2}]] {
    set points {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $top_strap_layer} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            for {set y [expr {$top_offset + $first}]} {$y < [$die yMax] / $dbu} {set y [expr {$y + $top_pitch}]} {
                if {$y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
                    lappend points [format {["%s", %.2f, %.2f]} $top_strap_layer $x $y]
                }
            }
        }
    }
    puts $table "sources.$net = \["
    puts $table "    [join $points ",\n    "],"
    puts $table "\]"
}
close $table
