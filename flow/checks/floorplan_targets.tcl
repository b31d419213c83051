# Floorplan and scan targets of the design and of the flow's settings
# FLOW_PHASE floorplan or placed, FLOW_DEF of that phase; FLOW_SETTINGS and
# FLOW_PINS default to the flow's own

set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set pin_order [expr {[info exists ::env(FLOW_PINS)] ? $::env(FLOW_PINS) : "flow/pins/fdc.pins"}]
source $settings

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [view lef $master.lef]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_area {box} {
    return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Spare cells, known by their prefix only where the settings have spares
proc is_spare {inst} {
    global spare_cells spare_prefix
    expr {[info exists spare_cells] && [string first $spare_prefix [$inst getName]] == 0}
}
# A spare is in use once an output drives a load or an input leaves its tie
proc spare_in_use {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} { return 1 }
        if {![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { return 1 }
        }
    }
    return 0
}
set spare_flops 0
set spare_gates 0
set spare_ties 0
set used_spare_flops {}
set used_spare_gates 0
set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set area [box_area [$inst getBBox]]
    set used [expr {$used + $area}]
    if {![is_spare $inst]} continue
    set spare_area [expr {$spare_area + $area}]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr spare_ties
        continue
    }
    set in_use [spare_in_use $inst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr spare_flops
        if {$in_use} { lappend used_spare_flops [$inst getName] }
    } else {
        incr spare_gates
        if {$in_use} { incr used_spare_gates }
    }
}
set spares_named [expr {[info exists spare_cells] ? " under $spare_prefix" : ""}]
set spares_line [format "%d flops, %d gates and %d tie cells%s (in use %d flops and %d gates, unused %d flops and %d gates), utilization %.2f%% with them and %.2f%% without" \
    $spare_flops $spare_gates $spare_ties $spares_named [llength $used_spare_flops] $used_spare_gates \
    [expr {$spare_flops - [llength $used_spare_flops]}] [expr {$spare_gates - $used_spare_gates}] \
    [expr {100 * $used / [box_area $core]}] [expr {100 * ($used - $spare_area) / [box_area $core]}]]

# Utilization at the floorplan: cells and macros over the core, spares left out
if {$::env(FLOW_PHASE) eq "floorplan"} {
    set floorplan_utilization [expr {($used - $spare_area) / [box_area $core]}]
    verdict utilization [expr {abs($floorplan_utilization - $utilization) <= $utilization_tolerance}] \
        [format "%.2f%% at the floorplan%s, target %.1f%% within %.1f points" \
            [expr {100 * $floorplan_utilization}] [expr {$spare_flops + $spare_gates + $spare_ties ? " without spares" : ""}] \
            [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
    puts [format "%-5s %-22s %s" INFO spares $spares_line]
    set aspect [expr {double([$core xMax] - [$core xMin]) / ([$core yMax] - [$core yMin])}]
    verdict aspect [expr {abs($aspect - $aspect_ratio) < 0.02}] [format "core %.3f:1, long edges north and south" $aspect]
    set core_size [list [microns [expr {[$core xMax] - [$core xMin]}]] [microns [expr {[$core yMax] - [$core yMin]}]]]
    set die_size [list [microns [expr {[$die xMax] - [$die xMin]}]] [microns [expr {[$die yMax] - [$die yMin]}]]]
    set fixed_core [list [expr {$core_sites * $site_width}] [expr {$core_rows * $row_height}]]
    set fixed_die [list [expr {[lindex $fixed_core 0] + 2 * $core_margin_x}] [expr {[lindex $fixed_core 1] + 2 * $core_margin_y}]]
    set same 1
    foreach measured [concat $core_size $die_size] fixed [concat $fixed_core $fixed_die] {
        if {abs($measured - $fixed) > 0.001} { set same 0 }
    }
    verdict outline $same [format "core %.2f x %.2f um, die %.2f x %.2f um, fixed at %.2f x %.2f and %.2f x %.2f" \
        {*}$core_size {*}$die_size {*}$fixed_core {*}$fixed_die]
    exit [expr {$failures ? 1 : 0}]
}

# Macros: R0 or MX, signal pins facing the logic, on the manufacturing grid
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad_orientation {}
set bad_facing {}
set off_grid {}
foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX}} { lappend bad_orientation "[$inst getName] $orientation" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend off_grid [$inst getName] }
    # Signal pins on the master's lower edge face south in R0 and north in MX
    if {$orientation eq "R0"} {
        set facing_y [$box yMin]
        set outward [expr {$facing_y - [$core yMin]}]
        set probe [expr {$facing_y - 1}]
    } else {
        set facing_y [$box yMax]
        set outward [expr {[$core yMax] - $facing_y}]
        set probe [expr {$facing_y + 1}]
    }
    set blocked [expr {$outward < round($macro_halo * [$block getDbUnitsPerMicron])}]
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {$probe >= [$obox yMin] && $probe <= [$obox yMax] && [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]} {
            set blocked 1
        }
    }
    if {$blocked} { lappend bad_facing [$inst getName] }
}
verdict macro_count [expr {[llength $macros] >= 11}] "[llength $macros] macros"
verdict macro_orientation [expr {![llength $bad_orientation]}] [expr {[llength $bad_orientation] ? $bad_orientation : "all R0 or MX"}]
verdict macro_pins_facing [expr {![llength $bad_facing]}] [expr {[llength $bad_facing] ? "no logic band at $bad_facing" : "every pin edge faces a logic band"}]
verdict macro_grid [expr {![llength $off_grid]}] [expr {[llength $off_grid] ? $off_grid : "on the 5 nm grid"}]

# Keep-outs: no cell within a macro's halo, soft blockages in the pin gaps
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
            [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
verdict gap_blockages [expr {$soft >= 2}] "$soft soft blockages in the pin gaps"

# Pins on their sides, in the order of the pin-order file
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bit [$bterm getName]
        if {$bit eq $name} { return [list $bit] }
        if {[regexp {^(.*)\[(\d+)\]$} $bit -> bus index] && $bus eq $name} { lappend bits [list $index $bit] }
    }
    return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}
set misplaced {}
set disordered {}
set pin_file [open $pin_order]
while {[gets $pin_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line side layer
    set last -1
    foreach pin [concat {*}[lmap name [lrange $line 2 end] { port_bits $name }]] {
        set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
        switch $side {
            west { set on_side [expr {[$box xMin] == [$die xMin]}]; set position [$box yMin] }
            east { set on_side [expr {[$box xMax] == [$die xMax]}]; set position [$box yMin] }
            north { set on_side [expr {[$box yMax] == [$die yMax]}]; set position [$box xMin] }
            south { set on_side [expr {[$box yMin] == [$die yMin]}]; set position [$box xMin] }
        }
        if {!$on_side} { lappend misplaced $pin }
        if {$position <= $last} { lappend disordered $pin }
        set last $position
    }
}
close $pin_file
verdict pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "off their side: [lrange $misplaced 0 5]" : "every pin on its side"}]
verdict pin_order [expr {![llength $disordered]}] [expr {[llength $disordered] ? "out of order: [lrange $disordered 0 5]" : "in the order of $pin_order"}]

# North pins inside the pin gap, which is at least the least width
set north_macros {}
foreach inst $macros {
    if {[[$inst getBBox] yMax] >= [$core yMax] - [$block getDbUnitsPerMicron]} { lappend north_macros $inst }
}
set gap_west [$core xMin]
set gap_east [$core xMax]
set north_pins {}
foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} { lappend north_pins [$box xMin] }
}
set pins_west [tcl::mathfunc::min {*}$north_pins]
set pins_east [tcl::mathfunc::max {*}$north_pins]
foreach inst $north_macros {
    set box [$inst getBBox]
    if {[$box xMax] <= $pins_west} { set gap_west [expr {max($gap_west, [$box xMax])}] }
    if {[$box xMin] >= $pins_east} { set gap_east [expr {min($gap_east, [$box xMin])}] }
}
set gap_width [microns [expr {$gap_east - $gap_west}]]
set inside [expr {$pins_west > $gap_west && $pins_east < $gap_east}]
verdict north_pin_gap [expr {$inside && $gap_width >= $pin_gap_min}] \
    [format "%d pins inside a gap of %.1f um (at least %.0f)" [llength $north_pins] $gap_width $pin_gap_min]

# Routing layers in the settings, and nothing on TopMetal2
set top_layer [lindex [split $signal_layers -] 1]
verdict signal_layers [expr {$signal_layers eq "Metal1-Metal5"}] "signals on $signal_layers"
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} { incr top_metal2 }
            if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { incr top_metal2 }
        }
    }
}
verdict top_metal2 [expr {$top_metal2 == 0}] "$top_metal2 shapes on TopMetal2 or signal pins above $top_layer"

# Scan chains: scan_in[i] -> flops -> scan_out[i], one clock each
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Nets that carry a net's value through buffers, delay cells and inverter
# pairs: the layout's repair may insert any of them
proc buffered_tree {net} {
    set tree [list [list $net 0]]
    set seen [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        lassign [lindex $tree $index] branch inverted
        foreach iterm [$branch getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate4sd[1-3])_} $master -> kind]} continue
            set out [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            if {$out eq "NULL" || $out in $seen} continue
            lappend seen $out
            lappend tree [list $out [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        }
    }
    return [lmap entry $tree { expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]} }]
}

# The next flop along a chain: the SCD pin behind a net
proc next_scan_pin {net} {
    set found {}
    foreach branch [buffered_tree $net] {
        foreach iterm [$branch getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { lappend found $iterm }
        }
    }
    if {[llength $found] != 1} { return NULL }
    return [lindex $found 0]
}

proc reaches_port {net port} {
    foreach branch [buffered_tree $net] {
        foreach bterm [$branch getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
    }
    return 0
}

# Unused spare flops are counted apart, because they are on no chain. A
# spare flop in use must be on a chain like any other.
set flops [llength $used_spare_flops]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![is_spare $inst]} { incr flops }
}
set chained 0
set spares_chained 0
set on_chains {}
set next_on_chain {}
set counts {}
for {set index 0} {$index < 8} {incr index} {
    set expected [expr {$index < $pixel_chains ? "pix_clk" : "met_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set clocks {}
    set length 0
    set ends 0
    set previous ""
    while {$net ne "NULL"} {
        set pin [next_scan_pin $net]
        if {$pin eq "NULL"} {
            set ends [reaches_port $net "scan_out\[$index\]"]
            break
        }
        set inst [$pin getInst]
        if {$previous ne ""} { dict set next_on_chain $previous [$inst getName] }
        set previous [$inst getName]
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$clock ni $clocks} { lappend clocks $clock }
        incr length
        if {[is_spare $inst]} { incr spares_chained }
        if {![is_spare $inst] || [$inst getName] in $used_spare_flops} { incr chained; dict set on_chains [$inst getName] 1 }
        set net [[$inst findITerm Q] getNet]
        if {$length > $flops + $spare_flops} break
    }
    lappend counts $length
    verdict chain_$index [expr {$ends && $clocks eq [list $expected] && $length > 0}] \
        "$length flops on [join $clocks {, }], [expr {$ends ? "ends at" : "does not reach"}] scan_out\[$index\]"
}
set loose {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [dict exists $on_chains [$inst getName]]} continue
    if {[is_spare $inst] && [$inst getName] ni $used_spare_flops} continue
    lappend loose [$inst getName]
}
verdict chained_flops [expr {$chained == $flops && ![llength $loose]}] \
    "$chained of $flops scan flops in the chains[expr {[llength $loose] ? ", [llength $loose] on none, such as [lindex [lsort $loose] 0]" : ""}]"
puts [format "%-5s %-22s %s" INFO spares "$spares_line, $spares_chained of the flops on a chain"]
# Synchronizers: each scan flop named meta is directly ahead, on its chain,
# of the one flop whose D its Q reaches (directly or through the few gates of
# a synchronous clear), so that its Q drives no other scan wire
proc fed_flops {inst} {
    set fed {}
    set pending [list [list [[$inst findITerm Q] getNet] 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[$load findITerm CLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "D" && [$load getName] ni $fed} { lappend fed [$load getName] }
                continue
            }
            if {$depth >= 3} continue
            foreach output [$load getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[dict exists $seen [[$output getNet] getName]]} continue
                dict set seen [[$output getNet] getName] 1
                lappend pending [list [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $fed
}
set pairs 0
set split_pairs {}
foreach inst [$block getInsts] {
    if {![string match *meta* [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL" || [is_spare $inst]} continue
    incr pairs
    set fed [fed_flops $inst]
    set next [expr {[dict exists $next_on_chain [$inst getName]] ? [dict get $next_on_chain [$inst getName]] : ""}]
    if {[llength $fed] != 1 || $next ne [lindex $fed 0]} { lappend split_pairs "[$inst getName] (next [expr {$next eq "" ? "none" : $next}])" }
}
verdict synchronizer_pairs [expr {$pairs > 0 && ![llength $split_pairs]}] \
    [expr {[llength $split_pairs] ? "[llength $split_pairs] of $pairs meta flops not directly ahead of the flop they feed: [lindex [lsort $split_pairs] 0]" : "each of $pairs meta flops directly ahead of the flop it feeds"}]
set pixel_counts [lrange $counts 0 [expr {$pixel_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$pixel_counts] - [tcl::mathfunc::min {*}$pixel_counts]}]
verdict chain_balance [expr {$spread <= 2}] "pixel chains differ by $spread flops at most"

if {$failures} {
    puts "floorplan targets: $failures failed"
    exit 1
}
puts "floorplan targets: all passed"
