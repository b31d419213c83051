# Clock trees of pix_clk and met_clk, with the SRAM clock pins ahead of their registers

set timing_corners {slow fast}
source flow/scripts/load.tcl

set out $::env(FLOW_OUTPUT_DIR)
set block [ord::get_db_block]

# Tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -buf_list $clock_buffers \
    -apply_ndr none {*}$clock_tree_options

# Branches behind the clock gates come out late, so the tree is evened out
# by skew alone before the SRAM clock pins are moved.
balance_clock_tree

# SRAM clock pins ahead of their registers
# The builder balances the SRAM clock pins with the registers. Their inputs
# need up to 1.16 ns of hold at the slow corner, so each macro gets a clock
# buffer of its own, fed from the nearest pix_clk net with room whose
# arrival, with the buffer's own delay, lies up to macro_advance_window ahead of
# macro_advance_target before the earliest register launching into the macro.
# The buffer stands beside that net's driver, so the long wire to the macro
# loads no register's branch.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Rising clock edge at a pin, midway between early and late, at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc earliest_launch {inst} {
    set data_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set earliest ""
    foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells -flat] {
        if {[string match RM_* [get_property $cell ref_name]]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            set time [clock_arrival $pin]
            if {$time ne "" && ($earliest eq "" || $time < $earliest)} { set earliest $time }
        }
    }
    return $earliest
}

set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set macro_buffer_master [[ord::get_db] findMaster $clock_macro_driver]
set macro_buffers 0
foreach inst $macros {
    set clock_iterms [lmap iterm [$inst getITerms] {
        if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set iterm
    }]
    set earliest [earliest_launch $inst]
    if {![llength $clock_iterms] || $earliest eq ""} continue
    set first_pin [$inst getName]/[[[lindex $clock_iterms 0] getMTerm] getName]
    set target [expr {$earliest - $macro_advance_target - $clock_macro_driver_delay}]

    # The nearest clock net with room that arrives within macro_advance_window
    # before the target, else the one whose arrival comes nearest to it
    lassign [$inst getLocation] macro_x macro_y
    set chosen NULL
    set best ""
    set nearest NULL
    set nearest_gap ""
    foreach net [$block getNets] {
        if {![string match clknet_*_pix_clk [$net getName]] || [loads_of $net] >= $clock_leaf_fanout} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || [$driver findITerm X] eq "NULL"} continue
        set arrival [clock_arrival [get_pins [$driver getName]/X]]
        if {$arrival eq ""} continue
        if {$nearest_gap eq "" || abs($arrival - $target) < $nearest_gap} {
            set nearest $net
            set nearest_gap [expr {abs($arrival - $target)}]
        }
        if {$arrival > $target || $arrival < $target - $macro_advance_window} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$best eq "" || $distance < $best} {
            set chosen $net
            set best $distance
        }
    }
    if {$chosen eq "NULL"} { set chosen $nearest }
    if {$chosen eq "NULL"} {
        puts "cts: [$inst getName] keeps its leaf, no clock net has room"
        continue
    }

    # Own buffer beside the chosen net's driver
    set driver [driver_of $chosen]
    set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$macro_buffers"]
    incr macro_buffers
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block "[$buffer getName]_net"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm X] connect $macro_net
    foreach iterm $clock_iterms {
        set leaf [$iterm getNet]
        $iterm disconnect
        $iterm connect $macro_net
        if {[loads_of $leaf] == 0} {
            set leaf_buffer [driver_of $leaf]
            odb::dbInst_destroy $leaf_buffer
            odb::dbNet_destroy $leaf
        }
    }
    estimate_parasitics -placement
    puts [format "cts: %s on its own buffer from %s, arrives %.3f ns, registers from %.3f ns" \
        [$inst getName] [$chosen getName] [clock_arrival [get_pins $first_pin]] $earliest]
}
global_connect
detailed_placement

# Port budgets follow the built tree
set ::clock_tree_built 1
foreach sdc [dict get $mode_constraints func] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/scripts/timing_reports.tcl
source flow/scripts/check_supply.tcl

write_db $::env(FLOW_OUTPUT_DB)
write_def $out/fdc.def
