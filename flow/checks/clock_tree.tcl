# Clock insertion, skew, SRAM advance and clock slew of a layout, one mode and corner
#
# FLOW_DEF is the layout, FLOW_MODE func or shift, FLOW_CORNER slow or fast,
# FLOW_SPEF its extracted parasitics (without it, wires are estimated from
# the placement and the result is marked so). Limits come from
# flow/settings.tcl and FLOW_SETTINGS may name a file that overrides them.

source flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) }
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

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
read_def $::env(FLOW_DEF)

set ::clock_tree_built 1
foreach sdc [dict get $mode_constraints $mode] { read_sdc $sdc }
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
    set wires extracted
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires estimated
}

set failures 0
proc verdict {failed} {
    global failures
    if {$failed} { incr failures; return FAIL }
    return ok
}

# Rising-edge arrival at a pin, midway between early and late, and the late one
proc arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [list $clock [expr {($early + $late) / 2}] $late]
        }
    }
    return {}
}

# Sinks: register and macro clock pins, clock gates left out
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_*lgcp* [get_property $cell ref_name]]} continue
    set found [arrival $pin]
    if {![llength $found]} continue
    lassign $found clock middle late
    dict set sinks [get_full_name $pin] [list $clock $middle $late [get_full_name $cell]]
}

# Every sink's arrival, where FLOW_SINKS names a file for them
if {[info exists ::env(FLOW_SINKS)]} {
    set listing [open $::env(FLOW_SINKS) w]
    dict for {pin sink} $sinks {
        puts $listing [format "%s %.4f %.4f %s" [lindex $sink 0] [lindex $sink 1] [lindex $sink 2] $pin]
    }
    close $listing
}

# Insertion delay and skew by clock
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set middles {}
    set lates {}
    set macro_pins 0
    set first ""
    set last ""
    dict for {pin sink} $sinks {
        lassign $sink sink_clock middle late cell
        if {$sink_clock ne $clock} continue
        if {![llength $middles] || $middle < [tcl::mathfunc::min {*}$middles]} { set first $pin }
        if {![llength $middles] || $middle > [tcl::mathfunc::max {*}$middles]} { set last $pin }
        lappend middles $middle
        lappend lates $late
        if {[string match RM_* [get_property [get_cells $cell] ref_name]]} { incr macro_pins }
    }
    if {![llength $middles]} {
        puts "clock: $mode $corner $clock has no sinks [verdict 1]"
        continue
    }
    set insertion [tcl::mathfunc::max {*}$lates]
    set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    puts [format "clock: %s %s %s, %d sinks (%d macro pins), insertion %.3f ns (limit %.2f) %s, skew %.3f ns (limit %.2f) %s" \
        $mode $corner $clock [llength $middles] $macro_pins \
        $insertion $clock_insertion_max [verdict [expr {$insertion > $clock_insertion_max}]] \
        $skew $clock_skew_max [verdict [expr {$skew > $clock_skew_max}]]]
    puts "clock: $mode $corner $clock, earliest sink $first, latest $last"
}

# Register spread of pix_clk, where a grade gives the tree builder's share of
# the skew budget: every register but those that the clock step holds back
# behind their SRAM's read, which it names *_capture_pad_*
proc held_back {pin} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} { return 0 }
        set cell [get_cells -of_objects $drivers]
        if {[string match *_capture_pad_* [get_full_name $cell]]} { return 1 }
        set pin [get_pins -of_objects $cell -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"]
        if {[llength $pin] != 1} { return 0 }
    }
    return 0
}

if {[info exists clock_register_spread_max]} {
    set arrivals {}
    set held 0
    dict for {pin sink} $sinks {
        lassign $sink sink_clock middle late cell
        if {$sink_clock ne "pix_clk" || [string match RM_* [get_property [get_cells $cell] ref_name]]} continue
        if {[held_back [get_pins $pin]]} { incr held; continue }
        lappend arrivals $middle
    }
    if {![llength $arrivals]} {
        puts "spread: $mode $corner pix_clk has no registers [verdict 1]"
    } else {
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "spread: %s %s pix_clk, %d registers from %.3f to %.3f ns, spread %.3f ns (limit %.2f) %s, %d capture registers held back apart" \
            $mode $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            $spread $clock_register_spread_max [verdict [expr {$spread > $clock_register_spread_max}]] $held]
    }
}

# Each macro clock pin against the registers that launch into the macro
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_*"] {
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[dict exists $sinks [get_full_name $pin]]} {
            lappend clock_pins [get_full_name $pin]
        } else {
            lappend data_pins $pin
        }
    }
    foreach clock_pin $clock_pins {
        lassign [dict get $sinks $clock_pin] clock macro_arrival
        set earliest ""
        set launchers 0
        foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells -flat] {
            foreach pin [get_pins -of_objects $cell] {
                set name [get_full_name $pin]
                if {![dict exists $sinks $name] || [lindex [dict get $sinks $name] 0] ne $clock} continue
                if {[string match RM_* [get_property $cell ref_name]]} continue
                set launch [lindex [dict get $sinks $name] 1]
                if {$earliest eq "" || $launch < $earliest} { set earliest $launch }
                incr launchers
            }
        }
        if {$earliest eq ""} {
            puts "macro: $mode $corner $clock_pin has no launching register on $clock [verdict 1]"
            continue
        }
        set advance [expr {$earliest - $macro_arrival}]
        set note ""
        if {$advance < [lindex $macro_advance_preferred 0] || $advance > [lindex $macro_advance_preferred 1]} {
            set note ", outside the preferred advance"
        }
        puts [format "macro: %s %s %s arrives %.3f ns, %d launching registers from %.3f ns, advance %.3f ns %s%s" \
            $mode $corner $clock_pin $macro_arrival $launchers $earliest $advance \
            [verdict [expr {$advance < 0.0}]] $note]
    }
}

# Slew at every pin of the clock network, where the constraints limit it
set slew_limit ""
foreach sdc [dict get $mode_constraints $mode] {
    set file [open $sdc]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]
            && [regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value]} {
            set slew_limit $value
        }
    }
    close $file
}
if {$slew_limit eq ""} {
    puts "slew: $mode $corner, the constraints set no clock-path slew limit"
} else {
    set worst 0.0
    set worst_pin ""
    set over 0
    set counted 0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        incr counted
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        if {$slew > $slew_limit} { incr over }
    }
    puts [format "slew: %s %s, %d clock pins, worst %.3f ns at %s (limit %.3f), %d over %s" \
        $mode $corner $counted $worst $worst_pin $slew_limit $over [verdict [expr {$over > 0}]]]
}

puts "clock check: $mode $corner on $wires wires, $failures failures"
if {$failures} { exit 1 }
