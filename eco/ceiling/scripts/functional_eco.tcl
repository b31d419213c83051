# Release 1.1: the output ceiling, patched into a routed database of release 1.0

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl

# A revision with constraints of its own reads them over the flow's, which
# sets every clock, delay and exception again
if {[info exists ::env(ECO_MODE_SDC_DIR)]} {
    set mode_constraints [dict create \
        func [list $::env(ECO_MODE_SDC_DIR)/func.sdc flow/constraints/crossings.sdc] \
        shift [list $::env(ECO_MODE_SDC_DIR)/shift.sdc flow/constraints/crossings.sdc]]
    read_constraints
}

# Steps of the router in use, where it has its own
proc wiring_faults {} { return 0 }
if {[info exists ::env(ECO_TOOL_HOOKS)]} {
    source $::env(ECO_TOOL_HOOKS)
}

set out $::env(ECO_OUTPUT_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]
source $::env(ECO_PATCH)

# Extracted parasitics for the timer, with each corner's capacitance, as the
# final stage reads them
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

# Timing of the start database
propagate_clocks
file mkdir $out/base
extract_for_timing $out/base/fdc.spef
set eco_out $out
set out $eco_out/base
source flow/scripts/timing_reports.tcl
set out $eco_out

# Cells and connections of the start
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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

remove_fillers
global_route -start_incremental

# Nets of the patch
# Patch gates and their nets get a prefix, since the new netlist's gate and
# net names may already stand in the database for other logic.
# Brackets in a name are part of it, as the database writes them, and not a
# bus index
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc output_net {name} {
    set name [db_name $name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}
proc iterm_net {inst_name pin} {
    set inst [$::block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} { error "eco: the database has no $inst_name" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $inst_name/$pin is on no net" }
    return $net
}
proc port_net {port} {
    set net [[$::block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "A"} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}
proc boundary_net {source} {
    lassign $source kind first second
    switch $kind {
        new { return [output_net ceiling_$first] }
        new_register { return [iterm_net $first $second] }
        reuse { return [iterm_net $first $second] }
        cell { return [iterm_net $first $second] }
        port { return [port_net $first] }
        default { error "eco: boundary $source is not handled" }
    }
}

# New registers, as scan flops, with their output nets named as in the new netlist
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
dict for {name register} $patch_registers {
    set master [dict get $scan_twins [dict get $register master]]
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    [$inst findITerm Q] connect [output_net [lindex [dict get $register pins Q] 1]]
    [$inst findITerm SCE] connect $scan_enable
    lappend new_flops $inst
}

# Patch gates
set new_gates {}
dict for {name gate} $patch_gates {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $gate master]] ceiling_$name]
    dict for {pin source} [dict get $gate pins] {
        if {[lindex $source 0] eq "output"} {
            [$inst findITerm $pin] connect [output_net ceiling_[lindex $source 1]]
        } else {
            [$inst findITerm $pin] connect [boundary_net $source]
        }
    }
    lappend new_gates $inst
}

# Data and reset pins of the new registers
dict for {name register} $patch_registers {
    set inst [$block findInst [db_name $name]]
    dict for {pin source} [dict get $register pins] {
        if {$pin in {Q CLK}} continue
        [$inst findITerm $pin] connect [boundary_net $source]
    }
}

# Changed pins of existing registers; their old cones are swept below
set dead_candidates {}
foreach change $patch_pins {
    lassign $change name pin source
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [boundary_net $source]
    lappend dead_candidates $old
}

# Places beside the logic served
# A new gate is placed beside the registers that it feeds, at the mean of
# the flops at the end of its fan-out through new gates. A new flop goes to
# the side of its deeper cone: beside the existing cells that feed its input
# logic, or beside the registers at the end of its output logic.
set new_cells [concat $new_flops $new_gates]
set is_new {}
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
proc cell_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && [[$other getMTerm] getName] ni {SCD SCE}} { lappend loads [$other getInst] }
        }
    }
    return $loads
}
proc cell_sources {inst} {
    set sources {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE} || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { lappend sources [$other getInst] }
        }
    }
    return $sources
}
# Gates and end points of one side of a flop's or gate's logic
proc cone {inst direction} {
    set gates {}
    set ends {}
    set todo [expr {$direction eq "out" ? [cell_loads $inst] : [cell_sources $inst]}]
    while {[llength $todo]} {
        set cell [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set name [$cell getName]
        if {[dict exists $gates $name] || [dict exists $ends $name]} continue
        if {[dict exists $::is_new $name] && ![[$cell getMaster] isSequential]} {
            dict set gates $name 1
            lappend todo {*}[expr {$direction eq "out" ? [cell_loads $cell] : [cell_sources $cell]}]
        } else {
            dict set ends $name $cell
        }
    }
    return [list [dict size $gates] [dict values $ends]]
}
proc mean_point {cells} {
    set x 0.0
    set y 0.0
    set count 0
    foreach cell $cells {
        set name [$cell getName]
        if {[dict exists $::position $name]} {
            set point [dict get $::position $name]
        } elseif {[$cell isPlaced] && ![dict exists $::is_new $name]} {
            set point [$cell getLocation]
        } else {
            continue
        }
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr count
    }
    if {!$count} { return {} }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
set position {}
foreach inst $new_flops {
    lassign [cone $inst in] in_gates in_ends
    lassign [cone $inst out] out_gates out_ends
    set out_ends [lmap cell $out_ends { expr {[dict exists $is_new [$cell getName]] ? [continue] : $cell} }]
    set point [mean_point [expr {$in_gates >= $out_gates || ![llength $out_ends] ? $in_ends : $out_ends}]]
    if {![llength $point]} { error "eco: [$inst getName] has no placed cell beside its logic" }
    dict set position [$inst getName] $point
}
# Clocks of the new flops
# A new flop joins the nearest existing leaf net of its own clock that has
# room under the leaf fanout, and is placed among that leaf's sinks, so that
# its clock wire is as short as theirs and the leaf's skew stays. A leaf
# counts only if it clocks scan flops alone: one that feeds clock gates
# arrives a gate delay early. Leaves of a gated clock are those below that
# clock gate's output.
proc clock_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [list port [[lindex $bterms 0] getName]] : {none}}]
        }
        set master [[$driver getMaster] getName]
        if {[string match *lgcp* $master]} { return [list gate [$driver getName]] }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return [list cell [$driver getName]] }
        set net [[$driver findITerm A] getNet]
    }
}
set leaves {}
foreach net [$block getNets] {
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set clock_sinks [lmap iterm $sinks { expr {[[$iterm getMTerm] getName] eq "CLK" && [string match *sdfrbp* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
    if {![llength $clock_sinks] || [llength $clock_sinks] != [llength $sinks]} continue
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    dict set leaves [$net getName] [list [clock_root $net] [llength $sinks] [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}
foreach inst $new_flops {
    set source [lindex [dict get $patch_registers [string map {\\ {}} [$inst getName]] pins CLK] 1]
    lassign [dict get $position [$inst getName]] x y
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf root fanout lx ly
        if {$root ne $source || $fanout >= $clock_leaf_fanout} continue
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no leaf net of $source has room for [$inst getName]" }
    [$inst findITerm CLK] connect [$block findNet $best]
    lassign [dict get $leaves $best] root fanout lx ly
    dict set leaves $best [list $root [expr {$fanout + 1}] $lx $ly]
    dict set position [$inst getName] [list [expr {round($lx)}] [expr {round($ly)}]]
    puts [format "eco: %s on %s, moved %.1f um to its sinks" [$inst getName] $best [expr {$best_distance / double($dbu)}]]
}

foreach inst $new_gates {
    set point [mean_point [lindex [cone $inst out] 1]]
    if {![llength $point]} { error "eco: [$inst getName] feeds no placed register" }
    dict set position [$inst getName] $point
}

# Taps on buffered nets
# A signal that the start carries through buffers is taken from the copy
# nearest the new cell, so that a new gate at the far end of a long route
# reads it there and not at its source.
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend copies [$output getNet] }
            }
        }
    }
    return $copies
}
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}
set retapped 0
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match ceiling_* [$net getName]]} continue
        set best $net
        set best_distance ""
        foreach copy [buffered_copies $net] {
            set point [driver_point $copy]
            if {![llength $point]} continue
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr retapped
        }
    }
}
puts "eco: $retapped new cell inputs moved to a nearer buffered copy of their signal"

set handle [open $out/new_cells.rpt w]
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} { error "eco: [$inst getName] has no placed neighbour" }
    lassign [dict get $position [$inst getName]] x y
    puts $handle [format "%-50s %-18s %8.1f %8.1f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
close $handle

# Far loads on the start's nets
# A start net that now also feeds new cells far from its driver gets a
# buffer beside the driver for those loads, so that the start's own paths
# on that net keep their wire.
set isolated 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [string match ceiling_* [$net getName]] || $net eq $scan_enable} continue
    set driver ""
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[$iterm isInputSignal] && [dict exists $is_new [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "" || ![llength $new_loads] || ![$driver isPlaced]} continue
    lassign [$driver getLocation] dx dy
    set far 0
    foreach iterm $new_loads {
        lassign [dict get $position [[$iterm getInst] getName]] x y
        if {abs($x - $dx) + abs($y - $dy) > 100 * $dbu} { set far 1 }
    }
    if {!$far} continue
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] ceiling_isolation_$isolated]
    set branch [odb::dbNet_create $block ceiling_isolation_net_$isolated]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $branch
    }
    dict set position [$buffer getName] [list $dx $dy]
    dict set is_new [$buffer getName] 1
    lappend new_gates $buffer
    lappend new_cells $buffer
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    incr isolated
}
puts "eco: $isolated start nets given a buffer for their far new loads"

# Dead gates
# A gate is dead when no pin or port loads any of its outputs. Sweeping
# starts at the nets that the changed pins left and goes back through the
# cones, so registers, macros, clock cells and live logic stay.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}
set removed {}
set dead_candidates [lmap net $dead_candidates { $net getName }]
while {[llength $dead_candidates]} {
    set net [$block findNet [lindex $dead_candidates 0]]
    set dead_candidates [lrange $dead_candidates 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0 || [$net isSpecial]} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match *lgcp* [$master getName]]} continue
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
        if {[llength [lmap output $outputs { expr {$output ne "NULL" && [net_loads $output] ? 1 : [continue]} }]]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} { lappend dead_candidates [$input getName] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [dict size $patch_registers] registers and [llength $new_gates] gates added, [llength $removed] dead gates removed"

# Scan chains
# Each new flop goes into the chain of the nearest scan flop on the same
# clock, just ahead of it. Chains 0 to 6 run on pix_clk, so a new pix_clk
# flop never lands in the met_clk chain.
proc clock_root_domain {net} {
    while 1 {
        set root [clock_root $net]
        if {[lindex $root 0] ne "gate"} { return $root }
        set net [[[$::block findInst [lindex $root 1]] findITerm CLK] getNet]
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $is_new [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    lappend scan_flops [list $inst [clock_root_domain $clock]]
}
set stitched {}
foreach inst $new_flops {
    set domain [clock_root_domain [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best ""
    foreach entry $scan_flops {
        lassign $entry flop flop_domain
        if {$flop_domain ne $domain || [dict exists $stitched [$flop getName]]} continue
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no scan flop of $domain for [$inst getName]" }
    set link [$best findITerm SCD]
    set previous [$link getNet]
    $link disconnect
    [$inst findITerm SCD] connect $previous
    $link connect [[$inst findITerm Q] getNet]
    dict set stitched [$best getName] [$inst getName]
    puts "eco: [$inst getName] stitched ahead of [$best getName]"
}

# Only new cells are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] lx ly
    set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts [format "eco: new cells legalized within %.1f um of their start" [expr {$moved / double($dbu)}]]

# Nets whose cells or connections changed lose their wires
proc changed_nets {} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $::base_cells $name] && [dict get $::base_cells $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::base_nets $name] || [dict get $::base_nets $name] ne [terminals_of $net]} {
            dict set changed $name 1
        }
    }
    return [dict keys $changed]
}
set rerouted [changed_nets]
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Repair of what the change breaks
# Each repair runs only where the patch's nets break a limit or its paths
# fail, so that the start's own nets keep their cells.
propagate_clocks
estimate_parasitics -global_routing
set patch_nets [lmap name $rerouted { expr {[$block findNet $name] ne "NULL" ? $name : [continue]} }]
proc patch_violations {nets} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set found 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[get_full_name [get_nets -of_objects $pin]] in $nets} { incr found }
    }
    return $found
}
proc patch_slack {delay} {
    set worst ""
    set cells [get_cells [lmap inst [$::block getInsts] { expr {[dict exists $::is_new [$inst getName]] ? [$inst getName] : [continue]} }]]
    foreach scene [dict keys $::timing_scenes] {
        foreach path [find_timing_paths -path_delay $delay -scene $scene -through $cells -sort_by_slack -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}
# Everything off the patch's nets is held, so that a repair that works on
# the whole design buffers and resizes only there
set patch_net_names {}
foreach name $patch_nets { dict set patch_net_names $name 1 }
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch_net_names [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [$inst isDoNotTouch]} continue
    set on_patch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $patch_net_names [$net getName]]} { set on_patch 1 }
    }
    if {$on_patch} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
puts "eco: [llength $held] nets and cells held during the repair"

global_route -start_incremental
set violations [patch_violations $patch_nets]
puts "eco: $violations slew, load and fanout violations on the patch's nets"
if {$violations > 0} {
    repair_design {*}$design_repair_options
}
report_checks -path_delay max -through [get_cells [dict keys $is_new]] -group_path_count 5 -format full_clock -fields {capacitance slew fanout} -digits 3 > $out/patch_setup_groute.rpt
set setup_slack [patch_slack max]
puts [format "eco: worst setup slack through new cells %.3f ns on global routes" $setup_slack]
if {$setup_slack < -1.0} {
    error "eco: the patch misses setup by more than 1 ns, see patch_setup_groute.rpt"
}
if {$setup_slack < $setup_margin_routed} {
    repair_timing -setup -setup_margin $setup_margin_routed
}
set hold_slack [patch_slack min]
puts [format "eco: worst hold slack through new cells %.3f ns on global routes" $hold_slack]
if {$hold_slack < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
foreach object $held {
    $object setDoNotTouch 0
}
set repaired {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $base_cells [$inst getName]] && ![dict exists $is_new [$inst getName]]} {
        lappend repaired $inst
    }
}
puts "eco: [llength $repaired] cells added by repair"

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $is_new $name] || $inst in $repaired || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $base_cells $name] && [lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted [changed_nets]
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: [llength $rerouted] nets rerouted"
set handle [open $out/rerouted_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle

# Detailed route and fill
detailed_route -output_drc $out/drc.rpt -verbose 1
puts "eco: [check_antennas -report_file $out/antenna.rpt] antenna violations"
set wiring_faults [wiring_faults]
puts "eco: $wiring_faults wiring faults, $base_wiring_faults in the start"
if {$wiring_faults > $base_wiring_faults} {
    error "eco: the detailed route left wiring faults that the start did not have"
}
filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/scripts/check_supply.tcl

# Database, DEF and netlist of the edited layout, written ahead of the extraction
write_db $::env(ECO_OUTPUT_DB)
write_def $out/fdc.def
write_verilog -remove_cells $fill_cells $out/fdc.v

# Extraction and timing
extract_for_timing $out/fdc.spef
source flow/scripts/timing_reports.tcl
puts "eco: done in [expr {[clock seconds] - $started}] s"
