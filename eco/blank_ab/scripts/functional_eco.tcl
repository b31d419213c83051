# Release 1.4: the active ceiling cleared by a metrology reset, as a
# functional ECO of a revision's release 1.1 routed database.
#
# The edit comes from eco/blank_ab/scripts/plan_edit.py (ECO_PLAN), which
# read the start's netlist and DEF. Every connection that the plan names is
# checked here against the database before anything changes.

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl

# A revision with constraints of its own reads them over the flow's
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
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]
source $::env(ECO_PLAN)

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

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: the database has no cell $name" }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: the database has no net $name" }
    return $net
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

global_route -start_incremental

# The plan's checks, all of them ahead of the first edit
foreach op $plan_ops {
    if {[lindex $op 0] ne "check"} continue
    lassign $op - inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "eco: $inst_name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], the plan read $net_name"
    }
}

# The edit
set resized {}
set removed {}
set removed_fill 0
set edited_cells {}
foreach op $plan_ops {
    set kind [lindex $op 0]
    switch $kind {
        check {}
        new_net {
            if {[$block findNet [lindex $op 1]] ne "NULL"} { error "eco: net [lindex $op 1] stands already" }
            odb::dbNet_create $block [lindex $op 1]
        }
        connect {
            lassign $op - inst_name pin net_name
            set inst [find_inst $inst_name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect [find_net $net_name]
            dict set edited_cells $inst_name 1
        }
        resize {
            lassign $op - inst_name master_name
            set inst [find_inst $inst_name]
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no master $master_name" }
            set from [[$inst getMaster] getName]
            # The cell is made again under its own name with the new master;
            # its pins are connected by the plan's next steps
            lassign [$inst getLocation] x y
            set orient [$inst getOrient]
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend resized [list $inst_name $from $master_name]
            dict set edited_cells $inst_name 1
        }
        place {
            # The plan gives the row's orientation as DEF writes it
            lassign $op - inst_name x y orient
            set inst [find_inst $inst_name]
            $inst setOrient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90} $orient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        remove_fill {
            set inst [find_inst [lindex $op 1]]
            if {[[$inst getMaster] getName] ni $fill_cells} { error "eco: [lindex $op 1] is no fill cell" }
            odb::dbInst_destroy $inst
            incr removed_fill
        }
        remove {
            set inst [find_inst [lindex $op 1]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                    error "eco: [lindex $op 1] still drives [$net getName]"
                }
            }
            lappend removed [list [lindex $op 1] [[$inst getMaster] getName] [$inst getLocation]]
            odb::dbInst_destroy $inst
        }
        default { error "eco: the plan holds an unknown step $kind" }
    }
}

# Nets that the edit left with no pin go
set dropped_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    if {![dict exists $base_nets [$net getName]]} continue
    lappend dropped_nets [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $resized] cells resized, [llength $removed] removed, $removed_fill fill cells taken out, [llength $dropped_nets] nets left with no pin"

# Every other logic cell keeps its master and place; no cell is added
set resized_names [lmap entry $resized { lindex $entry 0 }]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} { error "eco: $name was added" }
    if {$name in $resized_names} continue
    if {[dict get $base_cells $name] ne [cell_state $inst]} { error "eco: $name changed its master or place" }
}
check_placement -verbose

# Nets whose connections changed, or that reach a resized cell, are routed
# again. Their wires stay, and the router goes on from what is left of them,
# so a long net keeps its route and only its ends near the edit change. With
# those wires removed, the router took new tracks for the long nets of the
# active and pending bits, beside clock wires: a trial on revision B added
# 30 fF of coupling to one leaf net of pix_clk and 10 fF to the trunk.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set reaches_resized 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $resized_names} { set reaches_resized 1 }
    }
    if {!$reaches_resized && [dict exists $base_nets $name] && [dict get $base_nets $name] eq [terminals_of $net]} continue
    lappend rerouted $name
}
global_route -end_incremental
puts "eco: [llength $rerouted] nets rerouted"
set handle [open $out/rerouted_nets.txt w]
puts $handle [join [lsort [concat $rerouted $dropped_nets]] \n]
close $handle

# Detailed route of the touched nets, with every other net's wire fixed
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

# The gaps that the edit left are filled again
set before_fill [llength [$block getInsts]]
filler_placement $fill_cells
global_connect
puts "eco: [expr {[llength [$block getInsts]] - $before_fill}] fill cells placed in the gaps"
check_placement -verbose
source flow/scripts/check_supply.tcl

# The edit per cell: master, place and distance to each load
set report [open $out/edit.rpt w]
puts $report "# Release 1.4 edit of [file tail $::env(FLOW_INPUT_DB)] from [file tail $::env(ECO_PLAN)]"
foreach line [split [exec grep {^# bit} $::env(ECO_PLAN)] \n] {
    puts $report [string range $line 2 end]
}
puts $report ""
puts $report [format "%-34s %-16s %-16s %-22s %s" cell from to "place (um)" "loads (um from the cell)"]
foreach name [lsort [dict keys $edited_cells]] {
    set inst [find_inst $name]
    set from [lindex [dict get $base_cells $name] 0]
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            lappend loads [format "%s/%s %.1f" [[$load getInst] getName] [[$load getMTerm] getName] \
                [distance [centre $inst] [centre [$load getInst]]]]
        }
    }
    puts $report [format "%-34s %-16s %-16s %-22s %s" $name $from [[$inst getMaster] getName] \
        [format "(%.2f, %.2f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] [join $loads ", "]]
}
foreach entry $removed {
    lassign $entry name master location
    lassign $location x y
    puts $report [format "%-34s %-16s %-16s %-22s %s" $name $master removed \
        [format "(%.2f, %.2f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] "no load left"]
}
close $report

# Database, DEF and netlist of the edited layout
write_db $::env(ECO_OUTPUT_DB)
write_def $out/fdc.def
write_verilog -remove_cells $fill_cells $out/fdc.v

# Extraction and timing, and the paths through the edited cells
extract_for_timing $out/fdc.spef
source flow/scripts/timing_reports.tcl
set edited {}
foreach name [lsort [dict keys $edited_cells]] {
    if {![[[find_inst $name] getMaster] isSequential]} { lappend edited $name }
}
report_checks -path_delay max -through [get_cells $edited] -group_path_count 8 -endpoint_path_count 1 \
    -format full_clock -fields {capacitance slew fanout} -digits 3 > $out/edit_setup.rpt
report_checks -path_delay min -through [get_cells $edited] -group_path_count 8 -endpoint_path_count 1 \
    -format full_clock -fields {slew} -digits 3 > $out/edit_hold.rpt
puts "eco: done in [expr {[clock seconds] - $started}] s"
