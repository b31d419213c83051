# Trunk and band taps of pix_clk, placed by hand ahead of the tree builder
#
# The trunk runs from the pin down the metrology column to the core centre,
# where it splits into one tap for each logic band. The tree builder grows
# the register trees below the taps and balances them through the trunk.
# The SRAM clock pins are taken off the clock until the register trees
# stand, and then get branches of their own (clock_macros.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc at_micron {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc clock_buffer {name master_name net_name x y} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    at_micron $inst [expr {$x - [$master getWidth] / 2.0 / $::dbu}] $y
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }]
}

# Macro rows by the height of each macro's centre
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set macro_rows {north {} spine {} south {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    set share [expr {(($y0 + $y1) / 2 - $core_bottom) / $core_height}]
    set row [expr {$share > 0.75 ? "north" : ($share < 0.25 ? "south" : "spine")}]
    dict lappend macro_rows $row $inst
}

proc row_extent {row side} {
    set values [lmap inst [dict get $::macro_rows $row] { lindex [box_of $inst] [expr {$side eq "bottom" ? 1 : 3}] }]
    if {$side eq "bottom"} { return [tcl::mathfunc::min {*}$values] }
    return [tcl::mathfunc::max {*}$values]
}

# The metrology column is the widest gap between the macros of row N
set edges [lsort -real -index 0 [lmap inst [dict get $macro_rows north] { lrange [box_of $inst] 0 2 }]]
set column_x0 0
set column_x1 0
for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [lindex $edges [expr {$index - 1}] 2]
    set right [lindex $edges $index 0]
    if {$right - $left > $column_x1 - $column_x0} {
        set column_x0 $left
        set column_x1 $right
    }
}
set column_x [expr {($column_x0 + $column_x1) / 2}]

# Band and centre heights
set north_bottom [row_extent north bottom]
set south_top [row_extent south top]
set spine_bottom [row_extent spine bottom]
set spine_top [row_extent spine top]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
set band_north_y [expr {($spine_top + $north_bottom) / 2}]
set band_south_y [expr {($south_top + $spine_bottom) / 2}]

# A copy of each pix_clk gate for the band with the fewer of its registers,
# where a grade asks for it. A gate whose registers lie on both sides of the
# spine got a tree across the spine, and on a second placement that branch
# came out 0.3 ns later than the rest of the band.
set gates_copied 0
if {[info exists clock_gate_band_copies] && $clock_gate_band_copies} {
    set pix_clk_net [[$block findBTerm pix_clk] getNet]
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        set input [$inst findITerm CLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || $input eq "NULL"} continue
        if {[$input getNet] ne $pix_clk_net} continue
        set gated_net [$output getNet]
        set bands {band_north {} band_south {}}
        foreach iterm [$gated_net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [box_of [$iterm getInst]] x0 y0
            dict lappend bands [expr {$y0 > $centre_y ? "band_north" : "band_south"}] $iterm
        }
        set north [dict get $bands band_north]
        set south [dict get $bands band_south]
        if {![llength $north] || ![llength $south]} continue
        set moving [expr {[llength $north] < [llength $south] ? $north : $south}]
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_band_copy]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set copy_net [odb::dbNet_create $block [$gated_net getName]_band_copy]
        $copy_net setSigType [$gated_net getSigType]
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $moving {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr gates_copied
    }
    puts "clock trunk: $gates_copied clock gates copied for the band across the spine"
}

# Clock gates beside the registers that they clock. The placer puts a gate
# near the logic of its enable, which for a line buffer's read slots lies
# across the spine from the registers, and the tree behind the gate then
# crossed the spine too and came out 0.3 ns late.
set gates_moved 0
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr gates_moved
}
detailed_placement

# Trunk from the pin to the centre
set clock_net [[$block findBTerm pix_clk] getNet]
set sinks [lmap iterm [$clock_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
set trunk_top [expr {$core_top - $clock_trunk_inset}]
set stages [expr {max(1, int(ceil(($trunk_top - $centre_y) / $clock_trunk_spacing)))}]
set driving $clock_net
set trunk {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set y [expr {$trunk_top - $stage * ($trunk_top - $centre_y) / $stages}]
    set buffer [clock_buffer clock_trunk_$stage $clock_trunk_buffer clock_trunk_${stage}_net $column_x $y]
    [$buffer findITerm A] connect $driving
    set driving [[$buffer findITerm X] getNet]
    lappend trunk $buffer
}
set centre_net $driving

# Band taps from the centre
set branches {}
foreach {branch y} [list band_north $band_north_y band_south $band_south_y] {
    set buffer [clock_buffer clock_${branch} $clock_branch_buffer clock_${branch}_net $column_x $y]
    [$buffer findITerm A] connect $centre_net
    dict set branches $branch $buffer
}

# Registers and clock gates to the tap of their band, SRAM clock pins off
set moved 0
set macro_clock_pins {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
        continue
    }
    lassign [box_of $inst] x0 y0
    set branch [expr {$y0 > $centre_y ? "band_north" : "band_south"}]
    $iterm connect [[[dict get $branches $branch] findITerm X] getNet]
    incr moved
}

# Kept through the tree builder and repair
foreach inst [concat $trunk [dict values $branches]] {
    set_dont_touch [get_cells [$inst getName]]
}

puts [format "clock trunk: %d stages from %.1f to %.1f um at x %.1f um, %d sinks to the bands, %d SRAM clock pins held back, %d clock gates moved to their registers" \
    [llength $trunk] $trunk_top $centre_y $column_x $moved [llength $macro_clock_pins] $gates_moved]
set clock_tap_nets [lmap branch {band_north band_south} { [[[dict get $branches $branch] findITerm X] getNet] getName }]
