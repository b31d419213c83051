# Clock trees of pix_clk and met_clk, with the SRAM clock pins ahead of their registers

set timing_corners {slow fast}
source flow/scripts/load.tcl

set out $::env(FLOW_OUTPUT_DIR)
set block [ord::get_db_block]

# Tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -max_skew $clock_tree_skew \
    -buf_list $clock_buffers -apply_ndr none

# SRAM clock pins ahead of their registers
# The builder balances the SRAM clock pins with the registers. Their inputs
# need up to 1.16 ns of hold at the slow corner, so each macro clock pin is
# moved up the tree to the net with room whose arrival comes nearest to
# macro_lead_target before the earliest register launching into the macro.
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
foreach inst $macros {
    set earliest [earliest_launch $inst]
    foreach iterm [$inst getITerms] {
        if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]]} continue
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        set leaf [$iterm getNet]
        if {$leaf eq "NULL" || $earliest eq ""} continue
        set target [expr {$earliest - $macro_lead_target}]

        # Candidates: the leaf and every ancestor net with room, by arrival
        set chosen $leaf
        set best [expr {abs([clock_arrival [get_pins $pin_name]] - $target)}]
        set net $leaf
        set levels 0
        set moved_levels 0
        while {1} {
            set buffer [driver_of $net]
            if {$buffer eq "NULL" || [$buffer findITerm A] eq "NULL"} break
            set net [[$buffer findITerm A] getNet]
            incr levels
            if {[loads_of $net] >= $clock_leaf_fanout} continue
            set arrival [clock_arrival [get_pins [$buffer getName]/A]]
            if {$arrival eq ""} break
            if {abs($arrival - $target) < $best} {
                set chosen $net
                set best [expr {abs($arrival - $target)}]
                set moved_levels $levels
            }
            if {$arrival < $target} break
        }

        # The new load is a long wire, so the net's driver is sized up to
        # keep the registers behind it on time.
        if {$chosen ne $leaf} {
            set buffer [driver_of $leaf]
            $iterm disconnect
            $iterm connect $chosen
            if {[loads_of $leaf] == 0} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $leaf
            }
            set driver [driver_of $chosen]
            if {$driver ne "NULL" && [[$driver getMaster] getName] in $clock_small_buffers} {
                $driver swapMaster [[ord::get_db] findMaster $clock_macro_driver]
            }
        }
        estimate_parasitics -placement
        puts [format "cts: %s moved up %d levels to %s, arrives %.3f ns, registers from %.3f ns" \
            $pin_name $moved_levels [$chosen getName] [clock_arrival [get_pins $pin_name]] $earliest]
    }
}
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
