# Release 1.3: the active ceiling cleared by a metrology reset, as a
# metal-only edit of release 1.2's routed database

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl

proc wiring_faults {} { return 0 }
if {[info exists ::env(ECO_TOOL_HOOKS)]} {
    source $::env(ECO_TOOL_HOOKS)
}

set out $::env(ECO_OUTPUT_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# Registers whose next state changes, and the spares that may invert
# Only inverters are taken. A two-input gate with its inputs joined also
# inverts, but six of them in one cluster crowded its pins past what the
# router could close with the other wires fixed.
set changed_registers {u_cfg.active_ceiling\[*\]*}
set inverting_spares {sg13g2_inv_1}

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

# Cells and connections of the start
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [cell_state $inst]
}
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}

# Changed registers and the gates that give their next state
# Each next state comes from an and-or-invert gate whose data terms are the
# inverted outputs of the pending and the active register, so the register
# takes 1 when both select terms are low, as they are in reset. Taking the
# data terms from the registers themselves makes the gate give the inverse
# of the release 1.3 next state, which is 0 in reset, and a spare inverter
# restores the polarity.
set edits {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $changed_registers $name] || ![[$inst getMaster] isSequential]} continue
    set data_net [[$inst findITerm D] getNet]
    set driver [driver_of $data_net]
    if {$driver eq "NULL"} { error "eco: $name/D has no driver" }
    set gate [$driver getInst]
    if {![string match sg13g2_a22oi_* [[$gate getMaster] getName]]} {
        error "eco: $name/D comes from [[$gate getMaster] getName], not an and-or-invert gate"
    }
    set data_terms {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set term_driver [driver_of [$iterm getNet]]
        if {$term_driver eq "NULL"} continue
        set term_cell [$term_driver getInst]
        if {![string match sg13g2_inv_* [[$term_cell getMaster] getName]]} continue
        set source [[$term_cell findITerm A] getNet]
        set source_driver [driver_of $source]
        if {$source_driver eq "NULL" || ![[[$source_driver getInst] getMaster] isSequential]} continue
        lappend data_terms [list $iterm $term_cell $source]
    }
    if {[llength $data_terms] != 2} {
        error "eco: [$gate getName] has [llength $data_terms] inverted register terms, not 2"
    }
    lappend edits [list $inst $gate $data_terms]
}
if {![llength $edits]} { error "eco: no register matches $changed_registers" }

# Spares
proc spare_used {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 1 }
    }
    return 0
}
set free_spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $spare_prefix $name] != 0} continue
    if {[[$inst getMaster] getName] ni $inverting_spares || [spare_used $inst]} continue
    lappend free_spares $inst
}

# Spare of each register
# Pairs are taken shortest first over all registers, so that no register
# is left with a far spare because another took its near one.
proc wire_cost {spare gate register} {
    return [expr {[distance [centre $spare] [centre $gate]] + [distance [centre $spare] [centre $register]]}]
}
set pairs {}
foreach edit $edits {
    lassign $edit register gate
    foreach spare $free_spares {
        lappend pairs [list [wire_cost $spare $gate $register] $register $spare]
    }
}
set spare_of {}
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair cost register spare
    if {[dict exists $spare_of $register] || [dict exists $taken $spare]} continue
    dict set spare_of $register $spare
    dict set taken $spare 1
}

# Edit of each register
set report [open $out/edit.rpt w]
puts $report [format "%-36s %-24s %-18s %-16s %8s %8s" register gate spare master "to gate" "to flop"]
set used_spares {}
foreach edit $edits {
    lassign $edit register gate data_terms

    # Data terms from the registers themselves
    foreach term $data_terms {
        lassign $term iterm inverter source
        $iterm disconnect
        $iterm connect $source
    }

    if {![dict exists $spare_of $register]} { error "eco: no free inverting spare left for [$register getName]" }
    set best [dict get $spare_of $register]
    lappend used_spares $best
    set gate_point [centre $gate]
    set register_point [centre $register]

    # Gate output into the spare, the spare into the register
    # Spares and their tie nets are held against repair, and are held again
    # once connected.
    set inverse_net [[$register findITerm D] getNet]
    [$register findITerm D] disconnect
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set tie_net [$iterm getNet]
            set held [expr {$tie_net ne "NULL" && [$tie_net isDoNotTouch]}]
            if {$held} { $tie_net setDoNotTouch 0 }
            $iterm disconnect
            if {$held} { $tie_net setDoNotTouch 1 }
            $iterm connect $inverse_net
        }
    }
    set register_name [string map {\\ {}} [$register getName]]
    regexp {\[([0-9]+)\]} $register_name -> bit
    set next_net [odb::dbNet_create $block blank_next_state_$bit]
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $next_net }
    }
    [$register findITerm D] connect $next_net
    $best setDoNotTouch 1

    puts $report [format "%-36s %-24s %-18s %-16s %8.1f %8.1f" $register_name [$gate getName] [$best getName] \
        [[$best getMaster] getName] [distance [centre $best] $gate_point] [distance [centre $best] $register_point]]
    puts "eco: $register_name through [$best getName] ([[$best getMaster] getName])"
}
close $report

# The edit must leave every cell as it was
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} { error "eco: $name was added" }
    if {[dict get $base_cells $name] ne [cell_state $inst]} { error "eco: $name changed its master or place" }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} { error "eco: a cell was removed" }

# Nets whose connections changed lose their wires
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq [terminals_of $net]} continue
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: [llength $rerouted] nets rerouted"
set handle [open $out/rerouted_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle

# Detailed route of the touched nets
# Every other net's wire is fixed while the router runs. Held only as dont
# touch, the router still moved a clock net's wire to reach a spare's pin.
set rerouted_names {}
foreach name $rerouted { dict set rerouted_names $name 1 }
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $rerouted_names [$net getName]]} continue
    lappend held_nets [list $net [$net getWireType]]
    $net setWireType FIXED
}
detailed_route -output_drc $out/drc.rpt -verbose 1
foreach held $held_nets {
    lassign $held net type
    $net setWireType $type
}
if {![file exists $out/drc.rpt] || [file size $out/drc.rpt] > 0} {
    error "eco: the detailed route did not close, see drc.rpt"
}
puts "eco: [check_antennas -report_file $out/antenna.rpt] antenna violations"
set wiring_faults [wiring_faults]
puts "eco: $wiring_faults wiring faults, $base_wiring_faults in the start"
if {$wiring_faults > $base_wiring_faults} {
    error "eco: the detailed route left wiring faults that the start did not have"
}
source flow/scripts/check_supply.tcl

# Database, DEF and netlist of the edited layout
write_db $::env(ECO_OUTPUT_DB)
write_def $out/fdc.def
write_verilog -remove_cells $fill_cells $out/fdc.v

# Extraction and timing
extract_for_timing $out/fdc.spef
source flow/scripts/timing_reports.tcl
set spare_names [lmap inst $used_spares { $inst getName }]
report_checks -path_delay max -through [get_cells $spare_names] -group_path_count 8 -endpoint_path_count 1 \
    -format full_clock -fields {capacitance slew fanout} -digits 3 > $out/edit_setup.rpt
report_checks -path_delay min -through [get_cells $spare_names] -group_path_count 8 -endpoint_path_count 1 \
    -format full_clock -fields {slew} -digits 3 > $out/edit_hold.rpt
puts "eco: done in [expr {[clock seconds] - $started}] s"
