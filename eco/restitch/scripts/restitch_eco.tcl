# Release 1.5: the pixel scan chains of a revision re-stitched within the
# flow's bound, as an ECO of the revision's release 1.4 routed database.
#
# The stage reads the chains from the database by query (scan_in[i], then
# from each flop's Q to the next flop's SCD, through buffers and delay
# cells and inverter pairs), plans the fewest flops moved from the long chains to the short
# ones with the shortest new links, rewires them, routes the changed nets
# with every other wire fixed and times the new links. No cell is added,
# removed, resized or moved, but a delay cell over fill on a new link that
# misses hold in shift (ECO_HOLD_TARGET, ECO_HOLD_CELL below).
#
# ECO_PLAN_ONLY=1 stops after the plan. ECO_CHAIN_SPREAD (default 1) is the
# spread that the plan must reach between the longest and the shortest
# pixel chain; ECO_LINK_MAX (um, default none) bounds a new link's length.
# ECO_CLOCK_SINKS names the clock check's listing of the start's sink
# arrivals at the slow corner: no new link may pass the clock leaf of a
# pix_clk sink within ECO_CLOCK_MARGIN (ns, default 0.03) of the latest one.

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl

if {[info exists ::env(ECO_MODE_SDC_DIR)]} {
    set mode_constraints [dict create \
        func [list $::env(ECO_MODE_SDC_DIR)/func.sdc flow/constraints/crossings.sdc] \
        shift [list $::env(ECO_MODE_SDC_DIR)/shift.sdc flow/constraints/crossings.sdc]]
    read_constraints
}

proc wiring_faults {} { return 0 }
if {[info exists ::env(ECO_TOOL_HOOKS)]} {
    source $::env(ECO_TOOL_HOOKS)
}

set out $::env(ECO_OUTPUT_DIR)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]
set spread_bound [expr {[info exists ::env(ECO_CHAIN_SPREAD)] ? $::env(ECO_CHAIN_SPREAD) : 1}]
set link_max [expr {[info exists ::env(ECO_LINK_MAX)] ? $::env(ECO_LINK_MAX) : 1e9}]
set chain_count [expr {$pixel_chains + 1}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return [$iterm getNet]
}

# Nets that carry a net's value through buffers, delay cells and inverter
# pairs, as the layout's repair may insert them: the net itself first
proc carried_nets {net} {
    set tree [list [list $net 0]]
    set seen [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        lassign [lindex $tree $index] branch inverted
        foreach iterm [$branch getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate4sd[1-3])_} [[$inst getMaster] getName]]} continue
            set kind [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "inv" : "buf"}]
            set next [pin_net $inst [expr {$kind eq "inv" ? "Y" : "X"}]]
            if {$next eq "NULL" || $next in $seen} continue
            lappend seen $next
            lappend tree [list $next [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        }
    }
    return [lmap entry $tree { expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]} }]
}
# The SCD pins that a net's value reaches
proc scan_loads {net} {
    set found {}
    foreach branch [carried_nets $net] {
        foreach iterm [$branch getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { lappend found $iterm }
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach branch [carried_nets $net] {
        foreach bterm [$branch getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
    }
    return 0
}

# Each chain as a list of {flop direct}: direct when the flop's SCD is on
# the Q net of the flop ahead (or on the scan_in net) with nothing between
proc trace_chains {} {
    global block chain_count
    set chains {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL"} { error "eco: no port scan_in\[$index\]" }
        set net [$bterm getNet]
        set members {}
        set seen {}
        while 1 {
            set loads [scan_loads $net]
            if {[llength $loads] == 0} {
                if {![reaches_port $net "scan_out\[$index\]"]} {
                    error "eco: chain $index ends after [llength $members] flops at [$net getName], not at scan_out\[$index\]"
                }
                break
            }
            if {[llength $loads] > 1} { error "eco: chain $index branches at [$net getName]" }
            set iterm [lindex $loads 0]
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} { error "eco: chain $index loops at [$inst getName]" }
            dict set seen [$inst getName] 1
            lappend members [list $inst [expr {[$iterm getNet] eq $net}]]
            set net [pin_net $inst Q]
            if {$net eq "NULL"} { error "eco: [$inst getName] on chain $index has nothing on Q" }
        }
        lappend chains $members
    }
    return $chains
}

# Synchronizer pairs: each scan flop named meta and the one flop whose D
# its Q reaches, directly or through the few gates of a synchronous clear
proc fed_flops_of {inst} {
    set fed {}
    set pending [list [list [pin_net $inst Q] 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[$load findITerm CLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "D" && $load ni $fed} { lappend fed $load }
                continue
            }
            if {$depth >= 3} continue
            foreach output [$load getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend pending [list $next [expr {$depth + 1}]]
            }
        }
    }
    return $fed
}
proc synchronizer_pairs {} {
    global block
    set pairs {}
    foreach inst [$block getInsts] {
        if {![string match *meta* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
        set fed [fed_flops_of $inst]
        if {[llength $fed] != 1} { error "eco: [$inst getName] feeds [llength $fed] flops on D, 1 expected" }
        dict set pairs [$inst getName] [[lindex $fed 0] getName]
    }
    return $pairs
}

proc chain_names {chain} { return [lmap member $chain { [lindex $member 0] getName }] }

set chains [trace_chains]
set pairs [synchronizer_pairs]
set before_names [lmap chain $chains { chain_names $chain }]
set before_lengths [lmap chain $chains { llength $chain }]
# Every pair stands as meta then its fed flop on one chain
set position_of {}
set index 0
foreach names $before_names {
    set position 0
    foreach name $names { dict set position_of $name [list $index $position]; incr position }
    incr index
}
dict for {meta fed} $pairs {
    if {![dict exists $position_of $meta] || ![dict exists $position_of $fed]} { error "eco: $meta or $fed is on no chain" }
    lassign [dict get $position_of $meta] meta_chain meta_position
    lassign [dict get $position_of $fed] fed_chain fed_position
    if {$meta_chain != $fed_chain || $fed_position != $meta_position + 1} {
        error "eco: $meta is not directly ahead of $fed, the flop that it feeds"
    }
}
set fed_flops [dict values $pairs]
puts "eco: chains [join $before_lengths { }] flops, [dict size $pairs] synchronizer pairs"

# Targets: as even as the pixel flops allow, or within ECO_CHAIN_SPREAD
set pixel_lengths [lrange $before_lengths 0 [expr {$pixel_chains - 1}]]
set total [expr [join $pixel_lengths +]]
set low [expr {$total / $pixel_chains}]
set high [expr {$low + $spread_bound}]
if {$total % $pixel_chains && $spread_bound < 1} {
    error "eco: planner: no balance within $spread_bound flops: $total flops over $pixel_chains chains"
}
if {$spread_bound < 1} { set high $low }

# Units that may move: a flop, or a synchronizer pair as one, with its
# chain end left in place and the links on either side direct
proc movable_units {chain_index} {
    global chains pairs fed_flops
    set chain [lindex $chains $chain_index]
    set units {}
    set last [expr {[llength $chain] - 1}]
    for {set position 1} {$position < $last} {incr position} {
        set name [[lindex $chain $position 0] getName]
        if {$name in $fed_flops} continue
        set end $position
        if {[dict exists $pairs $name]} { set end [expr {$position + 1}] }
        if {$end >= $last} continue
        if {![lindex $chain $position 1] || ![lindex $chain [expr {$end + 1}] 1]} continue
        if {$end > $position && ![lindex $chain $end 1]} continue
        lappend units [list $position $end]
    }
    return $units
}
# Links that may take a unit: flop to flop, direct, not inside a pair
proc open_links {chain_index} {
    global chains pairs
    set chain [lindex $chains $chain_index]
    set links {}
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        set name [[lindex $chain $position 0] getName]
        if {[dict exists $pairs $name]} continue
        if {![lindex $chain [expr {$position + 1}] 1]} continue
        lappend links $position
    }
    return $links
}

# Links of every pixel chain on a grid of 40 um, by their midpoints
set cell [expr {40.0 * $dbu}]
proc grid_key {x y} { return [list [expr {int(floor($x / $::cell))}] [expr {int(floor($y / $::cell))}]] }
set grid {}
for {set target 0} {$target < $pixel_chains} {incr target} {
    set chain [lindex $chains $target]
    foreach position [open_links $target] {
        lassign [centre [lindex $chain $position 0]] x1 y1
        lassign [centre [lindex $chain [expr {$position + 1}] 0]] x2 y2
        dict lappend grid [grid_key [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] [list $target $position]
    }
}

# Regions that no new link may cross: each leaf net of the pix_clk sinks
# that arrive within the margin of the latest one, as the box of its pins
# widened by 10 um. A new wire beside such a leaf slows the latest sinks
# and so widens the skew: a first plan without this rule took the bridge
# over a moved flop past the leaf of the latest sink, whose coupling rose
# by 4.9 fF, and pix_clk skew rose from 0.485 to 0.492 ns at the slow corner.
set guarded {}
set guarded_sinks 0
if {[info exists ::env(ECO_CLOCK_SINKS)]} {
    set margin [expr {[info exists ::env(ECO_CLOCK_MARGIN)] ? $::env(ECO_CLOCK_MARGIN) : 0.03}]
    set sinks {}
    set handle [open $::env(ECO_CLOCK_SINKS)]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 4} { error "eco: unread line in $::env(ECO_CLOCK_SINKS): $line" }
        lassign $line clock middle late pin
        if {$clock eq "pix_clk"} { lappend sinks [list $middle $pin] }
    }
    close $handle
    if {![llength $sinks]} { error "eco: no pix_clk sink in $::env(ECO_CLOCK_SINKS)" }
    set latest [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 0 }]]
    set widen [expr {round(10.0 * $dbu)}]
    set leaves {}
    foreach sink $sinks {
        lassign $sink middle pin
        if {$middle < $latest - $margin} continue
        incr guarded_sinks
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} continue
        set net [pin_net $inst [file tail $pin]]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        dict set leaves [$net getName] 1
        lappend guarded [list [expr {[tcl::mathfunc::min {*}$xs] - $widen}] [expr {[tcl::mathfunc::min {*}$ys] - $widen}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $widen}] [expr {[tcl::mathfunc::max {*}$ys] + $widen}]]
    }
    puts "eco: [llength $guarded] clock leaves guarded, of the $guarded_sinks pix_clk sinks within [expr {1000 * $margin}] ps of the latest ($latest ns)"
}
# Whether the box between two cells' centres meets a guarded region
proc crosses_guard {first second} {
    global guarded
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    set left [expr {min($x1, $x2)}]
    set right [expr {max($x1, $x2)}]
    set bottom [expr {min($y1, $y2)}]
    set top [expr {max($y1, $y2)}]
    foreach region $guarded {
        lassign $region gx1 gy1 gx2 gy2
        if {$left <= $gx2 && $right >= $gx1 && $bottom <= $gy2 && $top >= $gy1} { return 1 }
    }
    return 0
}

# Candidate moves between every two pixel chains: each unit into each link
# of another chain within two grid cells, with the new links' lengths (the
# bridge over the unit's old place, into the unit, out of it), every one at
# most ECO_LINK_MAX. Chains with a candidate between them are neighbours.
set candidates {}
for {set source 0} {$source < $pixel_chains} {incr source} {
    set chain [lindex $chains $source]
    foreach unit [movable_units $source] {
        lassign $unit first last
        set head [lindex $chain $first 0]
        set tail [lindex $chain $last 0]
        set bridge [distance [lindex $chain [expr {$first - 1}] 0] [lindex $chain [expr {$last + 1}] 0]]
        if {$bridge > $link_max} continue
        if {[crosses_guard [lindex $chain [expr {$first - 1}] 0] [lindex $chain [expr {$last + 1}] 0]]} continue
        lassign [grid_key {*}[centre $head]] gx gy
        for {set dx -2} {$dx <= 2} {incr dx} {
            for {set dy -2} {$dy <= 2} {incr dy} {
                set key [list [expr {$gx + $dx}] [expr {$gy + $dy}]]
                if {![dict exists $grid $key]} continue
                foreach link [dict get $grid $key] {
                    lassign $link target position
                    if {$target == $source} continue
                    set into [distance [lindex $chains $target $position 0] $head]
                    set out_of [distance $tail [lindex $chains $target [expr {$position + 1}] 0]]
                    if {max($into, $out_of) > $link_max} continue
                    if {[crosses_guard [lindex $chains $target $position 0] $head] || [crosses_guard $tail [lindex $chains $target [expr {$position + 1}] 0]]} continue
                    dict lappend candidates [list $source $target] \
                        [list [expr {$bridge + $into + $out_of}] $source $first $last $target $position $bridge $into $out_of]
                }
            }
        }
    }
}
dict for {pair list} $candidates { dict set candidates $pair [lsort -real -index 0 $list] }

# A flop that a move touches (the unit, its neighbours, the link's ends)
# takes part in no other move
set used {}
proc touched_names {move} {
    global chains
    lassign $move cost source first last target position
    set names {}
    for {set p [expr {$first - 1}]} {$p <= $last + 1} {incr p} { lappend names [[lindex $chains $source $p 0] getName] }
    lappend names [[lindex $chains $target $position 0] getName] [[lindex $chains $target [expr {$position + 1}] 0] getName]
    return $names
}
# The shortest candidate left between two chains that clashes with no move
proc next_candidate {source target} {
    global candidates used
    set pair [list $source $target]
    if {![dict exists $candidates $pair]} { return {} }
    set list [dict get $candidates $pair]
    while {[llength $list]} {
        set move [lindex $list 0]
        set clash 0
        foreach name [touched_names $move] { if {[dict exists $used $name]} { set clash 1; break } }
        if {!$clash} break
        set list [lrange $list 1 end]
    }
    dict set candidates $pair $list
    return [expr {[llength $list] ? [lindex $list 0] : {}}]
}

# Flops go one at a time from a chain over the high target to a chain
# under the low one (then under the high one) along the path of fewest
# moves between neighbours, then of the shortest new links: each move costs
# a million plus its links' length in um.
set lengths $pixel_lengths
set moves {}
set move_cost 1e6
while 1 {
    set sources {}
    for {set c 0} {$c < $pixel_chains} {incr c} { if {[lindex $lengths $c] > $high} { lappend sources $c } }
    set sinks {}
    foreach goal [list $low $high] {
        for {set c 0} {$c < $pixel_chains} {incr c} { if {[lindex $lengths $c] < $goal} { lappend sinks $c } }
        if {[llength $sinks]} break
    }
    if {![llength $sources] || ![llength $sinks]} break
    set cost {}
    set via {}
    foreach c $sources { dict set cost $c 0.0 }
    for {set round 0} {$round < $pixel_chains} {incr round} {
        dict for {node reached} $cost {
            for {set next 0} {$next < $pixel_chains} {incr next} {
                if {$next == $node || $next in $sources} continue
                set move [next_candidate $node $next]
                if {![llength $move]} continue
                set path_cost [expr {$reached + $move_cost + [lindex $move 0]}]
                if {![dict exists $cost $next] || $path_cost < [dict get $cost $next]} {
                    dict set cost $next $path_cost
                    dict set via $next $node
                }
            }
        }
    }
    set best ""
    foreach c $sinks {
        if {[dict exists $cost $c] && ($best eq "" || [dict get $cost $c] < [dict get $cost $best])} { set best $c }
    }
    if {$best eq ""} break
    set path [list $best]
    while {[dict exists $via [lindex $path 0]]} { set path [linsert $path 0 [dict get $via [lindex $path 0]]] }
    set taken {}
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set move [next_candidate $from $to]
        if {![llength $move]} { set taken {}; break }
        foreach name [touched_names $move] { dict set used $name 1 }
        lappend taken $move
    }
    if {![llength $taken]} break
    foreach move $taken {
        lassign $move cost source first last target
        set size [expr {$last - $first + 1}]
        lset lengths $source [expr {[lindex $lengths $source] - $size}]
        lset lengths $target [expr {[lindex $lengths $target] + $size}]
        lappend moves $move
    }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set moved 0
foreach move $moves { incr moved [expr {[lindex $move 3] - [lindex $move 2] + 1}] }
set fewest 0
foreach length $pixel_lengths { if {$length > $high} { incr fewest [expr {$length - $high}] } }

# The plan's report
set report [open $out/plan.rpt w]
puts $report "# Release 1.5 re-stitch of [file tail $::env(FLOW_INPUT_DB)]: pixel chains within $spread_bound flops"
puts $report "chains before: [join $before_lengths { }] (pixel $total flops, spread [expr {[tcl::mathfunc::max {*}$pixel_lengths] - [tcl::mathfunc::min {*}$pixel_lengths]}])"
puts $report "chains after:  [join [concat $lengths [lrange $before_lengths $pixel_chains end]] { }] (spread $spread)"
puts $report "flops moved: $moved in [llength $moves] moves (the long chains' surplus over $high: $fewest)"
puts $report ""
puts $report [format "%-4s %-58s %-5s %-5s %-58s %-58s %8s %8s %8s" move unit from to "after flop" "before flop" bridge into "out of"]
set number 0
foreach move $moves {
    lassign $move cost source first last target position bridge into out_of
    set unit [lmap p [lsort -integer -unique [list $first $last]] { [lindex $chains $source $p 0] getName }]
    puts $report [format "%-4d %-58s %-5s %-5s %-58s %-58s %8.1f %8.1f %8.1f" [incr number] [join $unit +] \
        "$source:$first" $target [[lindex $chains $target $position 0] getName] \
        [[lindex $chains $target [expr {$position + 1}] 0] getName] $bridge $into $out_of]
}
close $report
puts "eco: plan: [llength $moves] moves, $moved flops, pixel chains [join $lengths { }], spread $spread"
if {$spread > $spread_bound || [tcl::mathfunc::min {*}$lengths] < $low || [tcl::mathfunc::max {*}$lengths] > $high} {
    error "eco: planner: the pixel chains end at [join $lengths { }], spread $spread, beyond the bound of $spread_bound flops"
}
if {$moved != $fewest} { puts "eco: plan: $moved flops moved, more than the surplus of $fewest" }
if {$plan_only} {
    puts "eco: plan only, done in [expr {[clock seconds] - $started}] s"
    exit 0
}

# Extracted parasitics for the timer, with each corner's capacitance
proc extract_for_timing {spef} {
    global timing_corners timing_scenes corner_capacitance
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    set stem [file rootname $spef]
    foreach corner $timing_corners {
        set scale [dict get $corner_capacitance $corner]
        exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > ${stem}_$corner.spef
    }
    dict for {scene place} $timing_scenes {
        read_spef -corner $scene ${stem}_[lindex $place 1].spef
    }
}

# Timing of the start
propagate_clocks
file mkdir $out/base
extract_for_timing $out/base/fdc.spef
set eco_out $out
set out $eco_out/base
source flow/scripts/timing_reports.tcl
set out $eco_out

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set base_cells {}
foreach inst [$block getInsts] { dict set base_cells [$inst getName] [cell_state $inst] }
proc terminals_of {net} {
    set terms [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    return [lsort [concat $terms [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set base_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set base_nets [$net getName] [terminals_of $net]
}
set base_wiring_faults [wiring_faults]

global_route -start_incremental

# The edit: the unit's SCD goes to the link's driver, the link's receiver
# to the unit's last Q, and the flop after the unit to the flop before it
proc move_scd {inst net} {
    set iterm [$inst findITerm SCD]
    $iterm disconnect
    $iterm connect $net
}
set new_links {}
foreach move $moves {
    lassign $move cost source first last target position
    set head [lindex $chains $source $first 0]
    set tail [lindex $chains $source $last 0]
    set before [lindex $chains $source [expr {$first - 1}] 0]
    set after [lindex $chains $source [expr {$last + 1}] 0]
    set from [lindex $chains $target $position 0]
    set to [lindex $chains $target [expr {$position + 1}] 0]
    set before_q [pin_net $before Q]
    set tail_q [pin_net $tail Q]
    set from_q [pin_net $from Q]
    if {[pin_net $head SCD] ne $before_q || [pin_net $after SCD] ne $tail_q || [pin_net $to SCD] ne $from_q} {
        error "eco: the links of move [lsearch $moves $move] are not the direct ones that the plan read"
    }
    move_scd $after $before_q
    move_scd $head $from_q
    move_scd $to $tail_q
    lappend new_links [list $before $after] [list $from $head] [list $tail $to]
}

# No cell is added, removed, resized or moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} { error "eco: $name was added" }
    if {[dict get $base_cells $name] ne [cell_state $inst]} { error "eco: $name changed its master or place" }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} { error "eco: a cell was removed" }

# The chains again, by the same query: pixel chains at the plan's lengths,
# the metrology chain as it was, every pair in place, every flop once
set after_chains [trace_chains]
set after_names [lmap chain $after_chains { chain_names $chain }]
set after_lengths [lmap chain $after_chains { llength $chain }]
if {[lrange $after_lengths 0 [expr {$pixel_chains - 1}]] ne $lengths} {
    error "eco: the edited pixel chains hold [join $after_lengths { }] flops, the plan gave [join $lengths { }]"
}
for {set c $pixel_chains} {$c < $chain_count} {incr c} {
    if {[lindex $after_names $c] ne [lindex $before_names $c]} { error "eco: chain $c changed" }
}
if {[lsort [concat {*}$after_names]] ne [lsort [concat {*}$before_names]]} { error "eco: the chains hold other flops" }
for {set c 0} {$c < $chain_count} {incr c} {
    foreach end {0 end} {
        if {[lindex $after_names $c $end] ne [lindex $before_names $c $end]} { error "eco: chain $c has a new end" }
    }
}
set position_of {}
set index 0
foreach names $after_names {
    set position 0
    foreach name $names { dict set position_of $name [list $index $position]; incr position }
    incr index
}
dict for {meta fed} $pairs {
    lassign [dict get $position_of $meta] meta_chain meta_position
    lassign [dict get $position_of $fed] fed_chain fed_position
    if {$meta_chain != $fed_chain || $fed_position != $meta_position + 1} { error "eco: the edit put $meta away from $fed" }
}
puts "eco: edited chains [join $after_lengths { }] flops"

# The nets whose pins changed are routed again, keeping their wires, with
# every other net's wire fixed
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq [terminals_of $net]} continue
    lappend rerouted $name
}
global_route -end_incremental
puts "eco: [llength $rerouted] nets rerouted"
set handle [open $out/rerouted_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle
# Detailed route of the named nets, keeping their wires, with every other
# net's wire fixed; fails on a marker or a wiring fault that the start did
# not have
proc route_nets {names drc antenna} {
    global block base_wiring_faults
    set named {}
    foreach name $names { dict set named $name 1 }
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $named [$net getName]]} continue
        lappend held_nets [list $net [$net getWireType]]
        $net setWireType FIXED
    }
    detailed_route -output_drc $drc -verbose 1
    foreach held $held_nets {
        lassign $held net type
        $net setWireType $type
    }
    if {![file exists $drc] || [file size $drc] > 0} {
        error "eco: the detailed route did not close, see [file tail $drc]"
    }
    puts "eco: [check_antennas -report_file $antenna] antenna violations"
    set wiring_faults [wiring_faults]
    puts "eco: $wiring_faults wiring faults, $base_wiring_faults in the start"
    if {$wiring_faults > $base_wiring_faults} {
        error "eco: the detailed route left wiring faults that the start did not have"
    }
}
route_nets $rerouted $out/drc.rpt $out/antenna.rpt
check_placement -verbose
source flow/scripts/check_supply.tcl

write_db $::env(ECO_OUTPUT_DB)
write_def $out/fdc.def
write_verilog -remove_cells $fill_cells $out/fdc.v

# Extraction and timing, and each new link's slack in shift
extract_for_timing $out/fdc.spef
source flow/scripts/timing_reports.tcl
proc link_slack {scene delay pin} {
    with_output_to_variable text { report_checks -path_delay $delay -scene $scene -to $pin -format end -digits 3 }
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> required arrival slack]} {
            return $slack
        }
    }
    error "eco: no $delay path to $pin in $scene"
}
# Each link's slack at its receiving SCD pin, written as a report; gives
# the worst hold slack and the links whose hold slack at either corner is
# under the target
proc report_links {file title delays} {
    global new_links hold_target
    set links [open $file w]
    puts $links "# $title"
    puts $links [format "%-58s %-58s %7s %10s %10s %10s %10s%s" from to "um" "hold fast" "hold slow" "setup slow" "setup fast" \
        [expr {[dict size $delays] ? "  delay cell" : ""}]]
    set worst_hold ""
    set short {}
    foreach link $new_links {
        lassign $link from to
        set pin [get_pins [string map {[ \\[ ] \\]} [$to getName]]/SCD]
        set hold_fast [link_slack shift_fast min $pin]
        set hold_slow [link_slack shift_slow min $pin]
        set setup_slow [link_slack shift_slow max $pin]
        set setup_fast [link_slack shift_fast max $pin]
        foreach slack [list $hold_fast $hold_slow] {
            if {$worst_hold eq "" || $slack < $worst_hold} { set worst_hold $slack }
        }
        if {min($hold_fast, $hold_slow) < $hold_target} { lappend short $link }
        set delay [expr {[dict exists $delays [$to getName]] ? "  [dict get $delays [$to getName]]" : ""}]
        puts $links [format "%-58s %-58s %7.1f %10.3f %10.3f %10.3f %10.3f%s" [$from getName] [$to getName] \
            [distance $from $to] $hold_fast $hold_slow $setup_slow $setup_fast $delay]
    }
    close $links
    return [list $worst_hold $short]
}
# ECO_HOLD_TARGET (ns, default 0): a new link whose hold slack in shift is
# under it at either corner misses hold and gets a delay cell, of the
# master ECO_HOLD_CELL (default the flow's scan-in delay cell)
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? double($::env(ECO_HOLD_TARGET)) : 0.0}]
lassign [report_links $out/links.rpt "New scan links of the re-stitch: length and slack at the receiving SCD pin (ns)" {}] \
    worst_hold short_links
puts "eco: [llength $new_links] new links, worst hold slack $worst_hold ns in shift"
if {[llength $short_links]} {
    # A link that misses hold gets a delay cell over fill: the fill cells
    # under the nearest free stretch of a row to the link's midpoint are taken
    # out, the delay cell stands there and drives the receiving SCD pin from
    # the link's net, and the gaps are filled again. Nothing else is added,
    # removed, resized or moved.
    puts "eco: [llength $short_links] new links under the hold target of $hold_target ns in shift: a delay cell each"
    set db [ord::get_db]
    set delay_name [expr {[info exists ::env(ECO_HOLD_CELL)] ? $::env(ECO_HOLD_CELL) : $scan_in_delay_cell}]
    set delay_master [$db findMaster $delay_name]
    if {$delay_master eq "NULL"} { error "eco: no master $delay_name" }
    set delay_width [$delay_master getWidth]
    set delay_height [$delay_master getHeight]
    set site [[lindex [$block getRows] 0] getSite]
    set site_step [$site getWidth]

    # Free stretches: abutting fill cells of one row, as {x_low x_high y orient cells}
    proc fill_stretches {} {
        global block fill_cells
        set by_row {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $fill_cells} continue
            set box [$inst getBBox]
            dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient] $inst]
        }
        set stretches {}
        dict for {y cells} $by_row {
            set run {}
            foreach cell [lsort -integer -index 0 $cells] {
                lassign $cell x_low x_high orient inst
                if {[llength $run] && [lindex $run 1] == $x_low} {
                    lset run 1 $x_high
                    lset run 4 [concat [lindex $run 4] [list $inst]]
                    continue
                }
                if {[llength $run]} { lappend stretches $run }
                set run [list $x_low $x_high $y $orient [list $inst]]
            }
            if {[llength $run]} { lappend stretches $run }
        }
        return $stretches
    }

    # Metal1 shapes of the routed signal nets (segments, and vias from
    # Metal1) in buckets of 10 um: a delay cell's pins and obstructions take
    # Metal1 over most of its box, where the fill under it takes none
    set bucket [expr {10 * $dbu}]
    set metal1 {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        $paths begin [$net getWire]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
                } elseif {[[$shape getTechLayer] getName] ne "Metal1"} continue
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                for {set i [expr {[$shape xMin] / $bucket}]} {$i <= [$shape xMax] / $bucket} {incr i} {
                    for {set j [expr {[$shape yMin] / $bucket}]} {$j <= [$shape yMax] / $bucket} {incr j} {
                        dict lappend metal1 $i,$j $box
                    }
                }
            }
        }
    }
    puts "eco: [dict size $metal1] buckets of Metal1 signal wiring read"
    # Whether another net's Metal1 shape comes within 0.5 um of a box: with
    # 0.2 um, the router left a spacing marker between a neighbour's pin via
    # and the wire that reached the delay cell
    set metal1_spacing [expr {round(0.5 * $dbu)}]
    proc metal1_blocked {x_low y_low x_high y_high} {
        global metal1 bucket metal1_spacing
        set x_low [expr {$x_low - $metal1_spacing}]
        set y_low [expr {$y_low - $metal1_spacing}]
        set x_high [expr {$x_high + $metal1_spacing}]
        set y_high [expr {$y_high + $metal1_spacing}]
        for {set i [expr {$x_low / $bucket}]} {$i <= $x_high / $bucket} {incr i} {
            for {set j [expr {$y_low / $bucket}]} {$j <= $y_high / $bucket} {incr j} {
                if {![dict exists $metal1 $i,$j]} continue
                foreach box [dict get $metal1 $i,$j] {
                    lassign $box a b c d
                    if {$c > $x_low && $a < $x_high && $d > $y_low && $b < $y_high} { return 1 }
                }
            }
        }
        return 0
    }

    set base_fill 0
    foreach inst [$block getInsts] { if {[[$inst getMaster] getName] in $fill_cells} { incr base_fill } }
    global_route -start_incremental
    set delays {}
    set delay_cells {}
    set taken_fill 0
    set number 0
    foreach link $short_links {
        lassign $link from to
        lassign [centre $from] x_from y_from
        lassign [centre $to] x_to y_to
        set x_goal [expr {($x_from + $x_to) / 2}]
        set y_goal [expr {($y_from + $y_to) / 2}]
        set best ""
        set order {}
        foreach stretch [fill_stretches] {
            lassign $stretch x_low x_high y
            if {$x_high - $x_low < $delay_width} continue
            set near [expr {max(0, $x_low - $x_goal, $x_goal - $x_high) + abs($y - $y_goal)}]
            lappend order [list $near $stretch]
        }
        foreach entry [lsort -integer -index 0 $order] {
            lassign $entry near stretch
            if {$best ne "" && $near > [lindex $best 0]} break
            lassign $stretch x_low x_high y orient cells
            # The sites of the stretch from the one nearest the midpoint out,
            # the first whose box no other net's Metal1 wire comes near
            set first [expr {max($x_low, min($x_high - $delay_width, $x_goal - $delay_width / 2))}]
            set first [expr {$x_low + (($first - $x_low) / $site_step) * $site_step}]
            set sites {}
            for {set x $x_low} {$x + $delay_width <= $x_high} {incr x $site_step} { lappend sites [list [expr {abs($x - $first)}] $x] }
            foreach site [lsort -integer -index 0 $sites] {
                set x [lindex $site 1]
                set cost [expr {abs($x + $delay_width / 2 - $x_goal) + abs($y - $y_goal)}]
                if {$best ne "" && $cost >= [lindex $best 0]} continue
                if {[metal1_blocked $x $y [expr {$x + $delay_width}] [expr {$y + $delay_height}]]} continue
                set best [list $cost $x $y $orient $cells]
                break
            }
        }
        if {$best eq ""} { error "eco: no free stretch of fill clear of Metal1 wiring for the delay cell of [$to getName]" }
        lassign $best cost x y orient cells
        foreach inst $cells {
            set box [$inst getBBox]
            if {[$box xMax] <= $x || [$box xMin] >= $x + $delay_width} continue
            odb::dbInst_destroy $inst
            incr taken_fill
        }
        set name restitch_hold_[incr number]
        if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} { error "eco: $name stands already" }
        set inst [odb::dbInst_create $block $delay_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        set link_net [pin_net $to SCD]
        [$inst findITerm A] connect $link_net
        move_scd $to $net
        [$inst findITerm X] connect $net
        dict set delays [$to getName] $name
        lappend delay_cells $name
        puts [format "eco: %s (%s) at (%.2f, %.2f) um, %.1f um from the link's midpoint, for %s" $name \
            [$delay_master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$cost / double($dbu)}] [$to getName]]
    }
    puts "eco: [llength $delay_cells] delay cells placed, $taken_fill fill cells taken out"

    # Every cell but the delay cells and fill keeps its master and place
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name in $delay_cells || [[$inst getMaster] getName] in $fill_cells} continue
        if {![dict exists $base_cells $name]} { error "eco: $name was added" }
        if {[dict get $base_cells $name] ne [cell_state $inst]} { error "eco: $name changed its master or place" }
    }
    foreach name [dict keys $base_cells] {
        if {[$block findInst $name] eq "NULL" && [lindex [dict get $base_cells $name] 0] ni $fill_cells} { error "eco: $name was removed" }
    }

    # The nets that the delay cells changed are routed as the first ones were;
    # every net that differs from the start is listed for the wiring check
    set delay_rerouted {}
    foreach name $delay_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend delay_rerouted [[$iterm getNet] getName] }
        }
    }
    set delay_rerouted [lsort -unique $delay_rerouted]
    global_route -end_incremental
    puts "eco: [llength $delay_rerouted] nets rerouted for the delay cells"
    set rerouted [lsort -unique [concat $rerouted $delay_rerouted]]
    set handle [open $out/rerouted_nets.txt w]
    puts $handle [join $rerouted \n]
    close $handle
    route_nets $delay_rerouted $out/drc_delay.rpt $out/antenna_delay.rpt
    set before_fill [llength [$block getInsts]]
    filler_placement $fill_cells
    global_connect
    set fill 0
    foreach inst [$block getInsts] { if {[[$inst getMaster] getName] in $fill_cells} { incr fill } }
    puts "eco: [expr {[llength [$block getInsts]] - $before_fill}] fill cells placed in the gaps; fill $base_fill before, $fill after"
    check_placement -verbose
    source flow/scripts/check_supply.tcl

    write_db $::env(ECO_OUTPUT_DB)
    write_def $out/fdc.def
    write_verilog -remove_cells $fill_cells $out/fdc.v
    extract_for_timing $out/fdc.spef
    source flow/scripts/timing_reports.tcl
    lassign [report_links $out/links_delay.rpt "New scan links with their delay cells: length and slack at the receiving SCD pin (ns)" $delays] \
        worst_hold short_links
    puts "eco: with [llength $delay_cells] delay cells, worst hold slack $worst_hold ns in shift on the new links"
    if {[llength $short_links]} {
        error "eco: [llength $short_links] of the new links still miss the hold target of $hold_target ns in shift with their delay cells"
    }
}
puts "eco: done in [expr {[clock seconds] - $started}] s"
