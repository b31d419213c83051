# Plain hand-off SDC against the block's own constraints, one mode and corner

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set out $::env(FLOW_OUTPUT_DIR)

# The plain SDC must never be optimistic. Its slack may lie 10 ps above the
# block's, for the few picoseconds between the registers' mean arrival and
# the reference register and the rounding of the written delays to 0.1 ps,
# and as far below it. To outputs it may lie up to 170 ps below, because the
# block credits the clock reconvergence pessimism that the launching register
# shares with the reference register, and a port delay can't carry that. The
# credit is the derate spread of the shared clock path, so it stays under the
# spread at the reference register, 10% of its arrival (165 ps for pix_clk at
# slow). The worst slack and TNS take in the output paths, so they get the
# same floor.
set tolerance 0.010
set output_credit 0.170

# Table of the mode and corner, one row a figure
proc write_table {file rows} {
    global mode corner
    set format "%-6s %-6s %-92s %9s %9s %10s  %s"
    set handle [open $file w]
    puts $handle [format $format mode corner figure block plain difference verdict]
    puts $handle [format $format ------ ------ [string repeat - 92] --------- --------- ---------- -------]
    foreach row $rows {
        lassign $row figure block plain difference outcome
        set numbers [lmap value [list $block $plain $difference] { if {$value eq ""} { string cat - } else { format %.4f $value } }]
        puts $handle [format $format $mode $corner $figure {*}$numbers $outcome]
    }
    close $handle
}

# Timer reports, with the timer's own messages sent back to the log
proc report_lines {command} {
    with_output_to_variable text $command
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\[(?:INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
            puts $line
        } else {
            lappend lines $line
        }
    }
    return $lines
}

proc one_figure {command} {
    set text [string trim [join [report_lines "$command -digits 4"] \n]]
    if {![regexp {^(?:worst slack|tns) (?:max|min) (-?[0-9]+\.[0-9]+)$} $text -> value]} {
        error "no figure in '$text' from $command"
    }
    return $value
}

# Worst slack of each endpoint, from a report with one line per endpoint
set path_limit 100000
proc endpoint_slacks {options} {
    global path_limit
    set lines [report_lines "report_checks $options -format end -group_path_count $path_limit\
        -endpoint_path_count 1 -digits 4 -no_line_splits"]
    set slacks {}
    set count 0
    foreach line $lines {
        if {[regexp {^\s*$|^-+$|^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^No paths found\.$} $line]} continue
        if {[regexp {^\S+ group } $line]} {
            set count 0
            continue
        }
        if {![regexp {^(\S+)(?: \(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)$} $line -> endpoint slack]} {
            error "unparsed line '$line' from report_checks $options"
        }
        if {[incr count] >= $path_limit} { error "$path_limit endpoints or more in a group of report_checks $options" }
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
    return $slacks
}

# Figures of the constraints in force
proc figures {} {
    set found {}
    foreach {check side} {setup max hold min} {
        dict set found [list $check worst] [one_figure "report_worst_slack -$side"]
        dict set found [list $check TNS] [one_figure "report_tns -$side"]
        foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
            set slacks [endpoint_slacks "-from \[all_registers\] -to \[all_registers -clock $clock\] -path_delay $side"]
            dict set found [list $check "register to register, $clock"] \
                [expr {[dict size $slacks] ? [tcl::mathfunc::min {*}[dict values $slacks]] : ""}]
        }
        dict set found [list $check inputs] [endpoint_slacks "-from \[all_inputs\] -path_delay $side"]
        dict set found [list $check outputs] [endpoint_slacks "-to \[all_outputs\] -path_delay $side"]
    }
    return $found
}

if {[catch {
    source flow/settings.tcl
    if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

    # Views of the corner
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [view lef $master.lef]
    }
    read_liberty [view lib [dict get $corner_cell_libs $corner]]
    foreach master $macro_masters {
        read_liberty [view lib ${master}_[dict get $corner_macro_suffix $corner].lib]
    }
    read_db $::env(FLOW_INPUT_DB)
    read_spef $::env(FLOW_SPEF)
    set ::clock_tree_built 1

    # The plain SDC is timed first. The first set_mode drops every constraint
    # read before it, and input delays with a reference pin must never be
    # deleted, because the timer can crash some time after that.
    read_sdc $::env(FLOW_PLAIN_SDC)
    set_propagated_clock [all_clocks]
    set plain [figures]

    set_mode block
    if {[llength [all_clocks]]} { error "the plain SDC's clocks are still defined in mode block" }
    foreach sdc $::env(FLOW_MODE_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    set block [figures]
} message]} {
    set reason [lindex [split $message \n] 0]
    write_table $out/${mode}_$corner.rpt [list [list "could not complete: $reason" "" "" "" error]]
    puts "handoff sdc check: $mode $corner could not complete: $message"
    exit 2
}

# Comparison, plain SDC less block constraints
proc verdict {block plain floor} {
    global tolerance
    if {$block eq "" || $plain eq ""} { return [list "" missing] }
    set difference [expr {$plain - $block}]
    if {$difference > $tolerance + 1e-6} { return [list $difference "FAIL, optimistic"] }
    if {$difference < -$floor - 1e-6} { return [list $difference "FAIL, pessimistic"] }
    return [list $difference ok]
}

proc value {figures key} {
    expr {[dict exists $figures $key] ? [dict get $figures $key] : ""}
}

set rows {}
set listing {}
set failed 0
set missing 0
set keys [dict keys $block]
foreach key [dict keys $plain] {
    if {$key ni $keys} { lappend keys $key }
}
foreach key $keys {
    lassign $key check figure
    set ours [value $block $key]
    set theirs [value $plain $key]

    if {$figure ni {inputs outputs}} {
        set floor [expr {$figure in {worst TNS} ? $output_credit : $tolerance}]
        lassign [verdict $ours $theirs $floor] difference outcome
        lappend rows [list "$check $figure" $ours $theirs $difference $outcome]
        if {[string match FAIL* $outcome]} { incr failed }
        if {$outcome eq "missing"} { incr missing }
        continue
    }

    # Endpoints of the port paths: the highest and the lowest difference stand
    # in the table, and every endpoint in the listing
    set label [expr {$figure eq "inputs" ? "$check from inputs" : "$check to outputs"}]
    set floor [expr {$figure eq "outputs" ? $output_credit : $tolerance}]
    set endpoints [lsort -dictionary -unique [concat [dict keys $ours] [dict keys $theirs]]]
    set optimistic 0
    set pessimistic 0
    set absent 0
    set highest {}
    set lowest {}
    foreach endpoint $endpoints {
        set one [value $ours $endpoint]
        set other [value $theirs $endpoint]
        lassign [verdict $one $other $floor] difference outcome
        lappend listing [list "$label, $endpoint" $one $other $difference $outcome]
        switch -- $outcome {
            missing { incr absent; continue }
            "FAIL, optimistic" { incr optimistic }
            "FAIL, pessimistic" { incr pessimistic }
        }
        if {![llength $highest] || $difference > [lindex $highest 3]} {
            set highest [list $endpoint $one $other $difference]
        }
        if {![llength $lowest] || $difference < [lindex $lowest 3]} {
            set lowest [list $endpoint $one $other $difference]
        }
    }
    set count [llength $endpoints]
    if {![llength $highest]} {
        lappend rows [list "$label, no endpoint" "" "" "" missing]
        incr missing
        continue
    }
    foreach {end item over} [list highest $highest $optimistic lowest $lowest $pessimistic] {
        set outcome [expr {$over ? "FAIL ($over of $count)" : "ok"}]
        if {$absent} { set outcome "missing ($absent of $count)" }
        lappend rows [list "$label ($count), $end [lindex $item 0]" {*}[lrange $item 1 3] $outcome]
    }
    incr failed [expr {$optimistic + $pessimistic}]
    incr missing $absent
}

write_table $out/${mode}_$corner.rpt $rows
write_table $out/${mode}_${corner}_endpoints.rpt $listing
puts [format "handoff sdc check: limits: the plain SDC's slack at most %.0f ps above the block's, at most %.0f ps below it to outputs (and in worst slack and TNS) and %.0f ps elsewhere" \
    [expr {$tolerance * 1000}] [expr {$output_credit * 1000}] [expr {$tolerance * 1000}]]
puts "handoff sdc check: $mode $corner, [llength $rows] figures, [llength $listing] endpoint slacks, $failed beyond the limits, $missing missing"
if {$missing} { exit 2 }
exit [expr {$failed ? 1 : 0}]
