# Plain hand-off constraints of one mode and corner, port budgets as numbers

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
source flow/settings.tcl

# Views of the corner
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [view lef $master.lef]
}
set cell_lib [dict get $corner_cell_libs $corner]
read_liberty [view lib $cell_lib]
foreach master $macro_masters {
    read_liberty [view lib ${master}_[dict get $corner_macro_suffix $corner].lib]
}
read_db $::env(FLOW_INPUT_DB)
read_spef $::env(FLOW_SPEF)

set ::clock_tree_built 1
# FLOW_MODE_SDC names the mode's files where a revision has its own
set mode_files [expr {[info exists ::env(FLOW_MODE_SDC)] ? $::env(FLOW_MODE_SDC) : [dict get $mode_constraints $mode]}]
foreach sdc $mode_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Early and late register clock arrival of each clock
# The block's delays count from its reference register's clock arrival,
# which the derates make early for some checks and late for others, so the
# plain SDC needs both. They are taken over the registers that set the mean
# (rising edge, no macros, no clock gates or dividers), and their midpoint
# must give the mean again.
proc register_arrivals {clock} {
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set drives_clock 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set drives_clock 1 }
        }
        if {$drives_clock} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> min max]} {
            lappend early $min
            lappend late $max
        }
    }
    if {![llength $early]} { error "handoff: no register clock arrival for $clock" }
    list [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

set means {}
set arrivals {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set mean [mean_clock_arrival $clock]
    lassign [register_arrivals $clock] early late
    if {abs(($early + $late) / 2 - $mean) > 1e-4} {
        error [format "handoff: %s early %.4f and late %.4f ns do not centre on the mean %.4f ns" $clock $early $late $mean]
    }
    dict set means $clock $mean
    dict set arrivals $clock [list $early $late]
    puts [format "handoff: %s %s %s mean arrival %.4f ns, early %.4f ns, late %.4f ns" $mode $corner $clock $mean $early $late]
}

set out $::env(FLOW_OUTPUT_DIR)/fdc_${mode}_$corner.sdc
write_sdc -digits 4 $out.raw
set handle [open $out.raw]
set text [read $handle]
close $handle
file delete $out.raw

# Whole commands, continuation lines joined
set commands {}
set pending ""
foreach line [split $text \n] {
    if {$pending eq "" && ([string match #* $line] || [string trim $line] eq "")} continue
    append pending $line \n
    if {[string index $line end] ne "\\"} {
        lappend commands [string trimright $pending \n]
        set pending ""
    }
}

# Port delays: the reference pin becomes a register clock arrival of its
# clock, added to an input delay and taken off an output delay. The block
# launches inputs from the late arrival for setup and the early one for hold,
# and captures outputs on the early arrival for setup and the late one for
# hold, so a delay for both checks is split in two.
set delays 0
set rewritten {}
foreach command $commands {
    if {[regexp {^set_(input|output)_delay (\S+) (.*)$} $command -> kind value rest]} {
        incr delays
        if {[regexp {^(.*?) ?-reference_pin \[get_pins \{[^\}]+\}\](.*)$} $rest -> before after]} {
            if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock] || ![dict exists $arrivals $clock]} {
                error "handoff: no clock arrival for the reference pin in: $command"
            }
            lassign [dict get $arrivals $clock] early late
            set sides [regexp -inline -all -- {-max|-min} $before]
            set split [expr {![llength $sides]}]
            if {$split} { set sides {-max -min} }
            foreach side $sides {
                set shift [expr {($kind eq "input") == ($side eq "-max") ? $late : $early}]
                if {$kind eq "output"} { set shift [expr {-$shift}] }
                set options [expr {$split ? "$before $side" : $before}]
                lappend rewritten "set_${kind}_delay [format %.4f [expr {$value + $shift}]] $options$after"
            }
            continue
        }
    }
    lappend rewritten $command
}
if {!$delays} { error "handoff: write_sdc gave no port delays" }

# Commands that differ only in their port are written as one, in the place
# of the first
proc port_list {head ports} {
    set rows [list "$head \[get_ports \{"]
    foreach port [lsort -dictionary $ports] {
        if {[string length [lindex $rows end]] > 90} {
            lset rows end [string trimright [lindex $rows end]]
            lappend rows "    "
        }
        lset rows end "[lindex $rows end]$port "
    }
    return "[string trimright [join $rows \n]]\}\]"
}
set ports {}
set order {}
foreach command $rewritten {
    if {[regexp {^(set_input_delay|set_output_delay|set_load|set_driving_cell|set_case_analysis) (.*) \[get_ports \{([^\}]+)\}\]$} $command -> name options port]} {
        set head "$name $options"
        if {![dict exists $ports $head]} { lappend order [list group $head] }
        dict lappend ports $head $port
    } else {
        lappend order [list command $command]
    }
}

# Section labels by command
set sections {
    create_clock Clocks create_generated_clock Clocks set_clock_uncertainty Clocks
    set_propagated_clock Clocks set_clock_latency Clocks set_clock_groups Clocks
    set_input_delay {Port delays, against the clock at its port}
    set_output_delay {Port delays, against the clock at its port}
    set_max_delay Exceptions set_min_delay Exceptions set_false_path Exceptions
    set_multicycle_path Exceptions set_disable_timing Exceptions
    set_load {Drivers and loads} set_driving_cell {Drivers and loads}
    set_input_transition {Drivers and loads} set_case_analysis {Case analysis}
    set_timing_derate Derates
}
set lines {}
set section ""
foreach item $order {
    lassign $item kind command
    set name [lindex [split $command] 0]
    set label [expr {[dict exists $sections $name] ? [dict get $sections $name] : "Design rules"}]
    if {$name ne "current_design" && $label ne $section} {
        lappend lines "" "# $label"
        set section $label
    }
    if {$kind eq "group"} {
        lappend lines [port_list $command [dict get $ports $command]]
        continue
    }

    # Derates written without a type cover cell and net delays; both are
    # spelled out for readers that take a bare derate otherwise.
    if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $command -> side value]} {
        lappend lines "set_timing_derate $side -cell_delay $value" "set_timing_derate $side -net_delay $value"
        continue
    }
    if {[regexp {^(set_clock_uncertainty .*) ([A-Za-z_][^\]\s]*)$} $command -> head clock]} {
        lappend lines "$head \[get_clocks \{$clock\}\]"
        continue
    }
    lappend lines $command
}
if {[regexp {(?n)^\s*(source|proc)\s|reference_pin|[\s\{"]/[A-Za-z]} [join $lines \n] found]} {
    error "handoff: the constraints still hold '$found'"
}

# Header: the layout and corner the port figures come from
set layout $::env(FLOW_INPUT_DB)
if {[string first [pwd]/ $layout] == 0} { set layout [string range $layout [string length [pwd]/] end] }
if {[file pathtype $layout] eq "absolute"} { set layout [file tail $layout] }
set handle [open $out w]
puts $handle "# fdc, mode $mode, corner $corner ([file rootname $cell_lib]), port delays from the clock tree of $layout"
puts $handle "# Mean register clock arrival: [join [lmap {clock mean} $means { format {%s %.4f ns} $clock $mean }] {, }]"
puts $handle "# Early and late register clock arrival under the derates: [join [lmap {clock times} $arrivals { format {%s %.4f and %.4f ns} $clock {*}$times }] {, }]"
puts $handle "# Inputs add the late arrival for -max and the early for -min, outputs take off the early for -max and the late for -min"
puts $handle [join $lines \n]
close $handle
puts "handoff: wrote $out, $delays port delays"
