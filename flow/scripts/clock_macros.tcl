# SRAM branches of pix_clk, grown from the trunk's centre once the register
# trees stand
#
# The SRAM inputs need up to 1.16 ns of hold at the slow corner, so each SRAM
# clock must arrive macro_advance_target ahead of the earliest register that
# launches into it. A branch buffer for each macro row and a buffer beside
# each SRAM give fewer levels than the register tree, so the SRAMs start
# early, and each SRAM buffer is padded with buffers in front until its
# advance falls within macro_advance_window of the target, and its lead on the
# latest register leaves the skew within macro_skew_max. Routing takes up to
# 0.1 ns of the advance at the fast corner, where the long wires of the SRAM
# branches count for more than in the register tree, so padding stops before
# the fast corner's advance on estimated wires falls under
# macro_advance_fast_min.

set row_places [list \
    north [expr {$north_bottom - $macro_halo - $clock_branch_gap}] \
    spine $centre_y \
    south [expr {$south_top + $macro_halo + $clock_branch_gap}]]
set macro_buffers {}
foreach {row row_y} $row_places {
    set branch [clock_buffer clock_macros_$row $clock_macro_branch_buffer clock_macros_${row}_net $column_x $row_y]
    [$branch findITerm A] connect $centre_net
    set_dont_touch [get_cells [$branch getName]]
    set row_net [[$branch findITerm X] getNet]
    foreach inst [dict get $macro_rows $row] {
        set clock_iterms [lmap iterm $macro_clock_pins { if {[$iterm getInst] ne $inst} continue; set iterm }]
        if {![llength $clock_iterms]} continue
        set xs [lmap iterm $clock_iterms { [[$iterm getMTerm] getBBox] xCenter }]
        lassign [box_of $inst] x0 y0 x1 y1
        # Signal pins lie on the master's lower edge, so an MX macro has them on top
        set flipped [expr {[$inst getOrient] eq "MX"}]
        set x [expr {$x0 + [tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
        set y [expr {$flipped ? $y1 + $macro_halo + $clock_branch_gap : $y0 - $macro_halo - $clock_branch_gap - $row_height}]
        set index [llength $macro_buffers]

        # Repeaters on the way from the row's branch, first along the
        # column and then along the macro row, at most clock_repeater_spacing
        # apart, so that the branch has cells rather than long wires in it
        # and follows the corners as the register tree does
        set feed $row_net
        set length [expr {abs($y - $row_y) + abs($x - $column_x)}]
        set repeaters [expr {int(ceil($length / $clock_repeater_spacing)) - 1}]
        for {set step 1} {$step <= $repeaters} {incr step} {
            set along [expr {$step * $length / ($repeaters + 1)}]
            if {$along <= abs($y - $row_y)} {
                set place [list $column_x [expr {$row_y + ($y > $row_y ? $along : -$along)}]]
            } else {
                set across [expr {$along - abs($y - $row_y)}]
                set place [list [expr {$column_x + ($x > $column_x ? $across : -$across)}] $y]
            }
            set repeater [clock_buffer macro_clock_repeater_${index}_$step $clock_macro_buffer \
                macro_clock_repeater_${index}_${step}_net {*}$place]
            [$repeater findITerm A] connect $feed
            set_dont_touch [get_cells [$repeater getName]]
            set feed [[$repeater findITerm X] getNet]
        }
        set buffer [clock_buffer macro_clock_buffer_$index $clock_macro_buffer macro_clock_buffer_${index}_net $x $y]
        [$buffer findITerm A] connect $feed
        foreach iterm $clock_iterms {
            $iterm connect [[$buffer findITerm X] getNet]
        }
        set_dont_touch [get_cells [$buffer getName]]
        lappend macro_buffers [list $buffer $inst [lindex $clock_iterms 0]]
    }
}
foreach iterm $macro_clock_pins {
    if {[$iterm getNet] eq "NULL"} {
        error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left without a clock"
    }
}
propagate_clocks
estimate_parasitics -placement

# Rising clock edge at a pin, midway between early and late, at the slow corner
proc clock_arrival {pin {scene ""}} {
    if {$scene eq ""} { set scene $::main_scene }
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc earliest_launch {inst {scene ""}} {
    set data_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set earliest ""
    foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells -flat] {
        if {[string match RM_* [get_property $cell ref_name]]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            set time [clock_arrival $pin $scene]
            if {$time ne "" && ($earliest eq "" || $time < $earliest)} { set earliest $time }
        }
    }
    return $earliest
}

# The latest register of pix_clk, against which the skew limit counts
set fast_scene func_[lindex $timing_corners end]
set latest_register 0.0
foreach pin [all_registers -clock pix_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set time [clock_arrival $pin]
    if {$time ne "" && $time > $latest_register} { set latest_register $time }
}

foreach entry $macro_buffers {
    lassign $entry buffer macro_pin iterm
    set pin [get_pins [$macro_pin getName]/[[$iterm getMTerm] getName]]
    set earliest [earliest_launch $macro_pin]
    set earliest_fast [earliest_launch $macro_pin $fast_scene]
    set pads 0
    while {$pads < $clock_pad_limit} {
        set advance [expr {$earliest - [clock_arrival $pin]}]
        set advance_fast [expr {$earliest_fast - [clock_arrival $pin $fast_scene]}]
        set spread [expr {$latest_register - [clock_arrival $pin]}]
        if {$advance <= $macro_advance_target + $macro_advance_window / 2 && $spread <= $macro_skew_max} break
        if {$advance_fast - $clock_pad_delay_fast < $macro_advance_fast_min} break
        unset_dont_touch [get_cells [$buffer getName]]
        set pad [insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins [$buffer getName]/A] \
            -buffer_name [$buffer getName]_pad_$pads -net_name [$buffer getName]_pad_${pads}_net]
        set_dont_touch [get_cells [$buffer getName]]
        set_dont_touch $pad
        incr pads
        estimate_parasitics -placement
    }
    puts [format "cts: %s arrives %.3f ns, registers from %.3f to %.3f ns, advance %.3f ns (%.3f ns at the fast corner), %d pads" \
        [$macro_pin getName] [clock_arrival $pin] $earliest $latest_register [expr {$earliest - [clock_arrival $pin]}] \
        [expr {$earliest_fast - [clock_arrival $pin $fast_scene]}] $pads]
}

# Capture gates behind each SRAM's read, where a grade asks for a lead on
# them. At 6.25 ns the line buffers' read needs the whole period, and their
# slot registers sit behind gates whose trees have a level fewer than the
# rest, so that some arrived before their SRAM. Each gate of an SRAM's
# capture registers gets pads in front of its clock pin until its earliest
# register trails the SRAM by macro_capture_lead at the slow corner, the
# register's early arrival against the SRAM's late one, as the read path
# sees them under the derates.
proc clock_edge {pin edge} {
    with_output_to_variable text { report_arrival -scene $::main_scene -digits 4 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {$edge eq "early" ? $early : $late}]
    }
    error "cts: no clock arrival at [get_full_name $pin]"
}

proc read_captures {inst} {
    set captures {}
    set nets [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                set master [$cell getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {[[$load getMTerm] getName] eq "D"} { dict set captures [$cell getName] $cell }
                    continue
                }
                # Repair's buffers and inverters between the read pin and its flops
                set outputs [lmap iterm [$cell getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
                if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                    lappend next [[lindex $outputs 0] getNet]
                }
            }
        }
        set nets $next
    }
    return [dict values $captures]
}

proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {[$cell findITerm GCLK] ne "NULL"} { return $cell }
        set input [$cell findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

if {[info exists macro_capture_lead]} {
    foreach entry $macro_buffers {
        lassign $entry buffer macro_pin iterm
        set pin [get_pins [$macro_pin getName]/[[$iterm getMTerm] getName]]
        set gates {}
        set ungated 0
        foreach capture [read_captures $macro_pin] {
            set gate [clock_gate_of $capture]
            if {$gate eq ""} { incr ungated; continue }
            dict lappend gates [$gate getName] [get_pins [$capture getName]/CLK]
        }
        dict for {gate pins} $gates {
            # Pad names from the gate's path, with its brackets and dots as underscores
            set tag [string trim [regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} $gate] _] _]
            set pads 0
            while 1 {
                set earliest [tcl::mathfunc::min {*}[lmap clock_pin $pins { clock_edge $clock_pin early }]]
                set lead [expr {$earliest - [clock_edge $pin late]}]
                if {$lead >= $macro_capture_lead || $pads >= $clock_pad_limit} break
                set pad [insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins $gate/CLK] \
                    -buffer_name ${tag}_capture_pad_$pads -net_name ${tag}_capture_pad_${pads}_net]
                set_dont_touch $pad
                incr pads
                estimate_parasitics -placement
            }
            puts [format "cts: %s captures %d registers of %s, lead %.3f ns, %d pads" \
                $gate [llength $pins] [$macro_pin getName] $lead $pads]
        }
        if {$ungated} {
            puts "cts: [$macro_pin getName] has $ungated capture registers on no clock gate, left as built"
        }
    }
}
