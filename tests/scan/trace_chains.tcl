# Scan chains of a netlist, traced from scan_in[i] to scan_out[i]
# usage: tclsh trace_chains.tcl NETLIST OUTPUT_DIR CHAIN_COUNT SYNCHRONIZER...

lassign $argv netlist output_dir chain_count
set synchronizers [lrange $argv 3 end]
if {$chain_count eq "" || [llength $synchronizers] == 0} {
    puts stderr "usage: tclsh trace_chains.tcl NETLIST OUTPUT_DIR CHAIN_COUNT SYNCHRONIZER..."
    exit 2
}

proc fail {message} {
    puts stderr "scan: $message"
    exit 1
}

# Read the netlist's statements
set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text { } text
regsub -all -line {//.*$} $text { } text

# Escaped names may hold any character but white space, a semicolon included,
# so statements are split only on semicolons outside them.
set statements {}
set start 0
set position 0
while {[regexp -start $position -indices {[;\\]} $text found]} {
    set position [lindex $found 0]
    if {[string index $text $position] eq ";"} {
        lappend statements [string range $text $start [expr {$position - 1}]]
        set start [incr position]
    } else {
        regexp -start $position -indices {\\\S*} $text span
        set position [expr {[lindex $span 1] + 1}]
    }
}
lappend statements [string range $text $start end]

# Nets are kept by name, with escaped names stripped of the backslash
proc net_name {token} {
    set token [string trim $token]
    if {[string index $token 0] eq "\\"} { return [string range $token 1 end] }
    return $token
}

set cells {}
set aliases {}
set ports {}
set in_module 0
set cell_pattern {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$}
set pin_pattern {\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)}
foreach statement $statements {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    if {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
        set in_module 0
        set statement [string trim $rest]
        if {$statement eq ""} continue
    }
    if {[regexp {^module\s+(\S+)} $statement -> module]} {
        if {$module ne "fdc"} { fail "netlist holds module $module besides fdc" }
        set in_module 1
        continue
    }
    if {!$in_module} { fail "statement outside module fdc: [string range $statement 0 80]" }
    if {[regexp {^(input|output|inout|wire)\s} $statement]} continue
    if {[regexp {^assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+|1'b[01])\s*$} $statement -> left right]} {
        dict set aliases [net_name $left] [net_name $right]
        continue
    }
    if {![regexp $cell_pattern $statement -> master name body]} {
        fail "unparsed statement: [string range $statement 0 80]"
    }
    set pins {}
    set matched [regexp -all -inline $pin_pattern $body]
    foreach {all pin net} $matched {
        dict set pins $pin [net_name $net]
    }
    if {[regsub -all {\s} $body {}] ne "" && [llength $matched] == 0} {
        fail "unparsed pins of $name: [string range $body 0 80]"
    }
    dict set cells [net_name $name] [list $master $pins]
}
if {[dict size $cells] == 0} { fail "no cells in $netlist" }

# Net aliases from assign statements
proc resolve {net} {
    global aliases
    while {[dict exists $aliases $net]} { set net [dict get $aliases $net] }
    return $net
}

# Roles of the cells that a chain or a clock passes
proc role {master} {
    if {[regexp {^sg13g2_sdf} $master]} { return flop }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} { return buffer }
    if {[regexp {^sg13g2_inv_} $master]} { return inverter }
    if {[regexp {^sg13g2_slgcp} $master]} { return gate }
    return logic
}
set outputs {Q 1 Q_N 1 X 1 Y 1 GCLK 1 L_HI 1 L_LO 1}

set loads {}
set drivers {}
dict for {name cell} $cells {
    lassign $cell master pins
    dict for {pin net} $pins {
        set net [resolve $net]
        if {[dict exists $outputs $pin]} {
            dict set drivers $net [list $name $pin]
        } else {
            dict lappend loads $net [list $name $pin]
        }
    }
}

# Next links of a scan path from a net: flops on SCD and scan_out ports,
# through buffers and inverters, each with the inversion on its way
proc successors {net parity} {
    global cells loads aliases
    set found {}
    set pending [list [list $net $parity]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parity
        if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
            lappend found [list port $index $parity]
        }
        dict for {left right} $aliases {
            if {$right eq $net && [regexp {^scan_out\[(\d+)\]$} $left -> index]} {
                lappend found [list port $index $parity]
            }
        }
        if {![dict exists $loads $net]} continue
        foreach load [dict get $loads $net] {
            lassign $load name pin
            lassign [dict get $cells $name] master pins
            switch [role $master] {
                flop {
                    if {$pin eq "SCD"} { lappend found [list flop $name $parity] }
                }
                buffer {
                    lappend pending [list [resolve [dict get $pins X]] $parity]
                }
                inverter {
                    lappend pending [list [resolve [dict get $pins Y]] [expr {!$parity}]]
                }
            }
        }
    }
    return $found
}

# Clock port behind a flop's clock pin, through buffers and clock gates
proc clock_port {net} {
    global drivers cells
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net in {pix_clk met_clk}} { return [list $net $parity] }
        if {![dict exists $drivers $net]} { return [list "" $parity] }
        lassign [dict get $drivers $net] name pin
        lassign [dict get $cells $name] master pins
        switch [role $master] {
            buffer { set net [resolve [dict get $pins A]] }
            inverter { set net [resolve [dict get $pins A]]; set parity [expr {!$parity}] }
            gate { set net [resolve [dict get $pins CLK]] }
            default { return [list "" $parity] }
        }
    }
    return [list "" $parity]
}

# Walk each chain
set chained {}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [resolve "scan_in\[$index\]"]
    set parity 0
    set members {}
    while 1 {
        set next [successors $net $parity]
        if {[llength $next] == 0} { fail "chain $index is broken after [llength $members] flops at net $net" }
        if {[llength $next] > 1} { fail "chain $index branches after [llength $members] flops at net $net: $next" }
        lassign [lindex $next 0] kind name parity
        if {$kind eq "port"} {
            if {$name != $index} { fail "chain $index ends at scan_out\[$name\]" }
            break
        }
        if {[dict exists $chained $name]} { fail "flop $name is on chain $index and chain [dict get $chained $name]" }
        dict set chained $name $index
        lassign [dict get $cells $name] master pins
        lassign [clock_port [resolve [dict get $pins CLK]]] clock clock_parity
        if {$clock eq ""} { fail "flop $name on chain $index has no clock port behind it" }
        if {$clock_parity} { fail "flop $name on chain $index is clocked on the falling edge" }
        lappend members [list $name $parity $clock]
        if {![dict exists $pins Q]} { fail "flop $name on chain $index has nothing on Q" }
        set net [resolve [dict get $pins Q]]
    }
    if {[llength $members] == 0} { fail "chain $index holds no flop" }
    set clocks [lsort -unique [lmap member $members { lindex $member 2 }]]
    if {[llength $clocks] != 1} { fail "chain $index mixes clocks $clocks" }
    lappend chains [list $members $parity [lindex $clocks 0]]
}

# Every scan flop on a chain but the spares, and no further chain beyond the
# count. Spare cells are known by the prefix in the layout settings, read as
# the flow reads them (with a grade's own file), and only where these have
# spares.
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set reader [interp create]
if {[catch {$reader eval [list source $settings]} message]} { fail "settings $settings can't be read: $message" }
set spare_prefix ""
if {[$reader eval {info exists spare_cells}]} { set spare_prefix [$reader eval {set spare_prefix}] }
interp delete $reader
proc is_spare {name} {
    global spare_prefix
    expr {$spare_prefix ne "" && [string first $spare_prefix $name] == 0}
}

set loose {}
set spare_flops 0
set spare_gates 0
set spares_chained 0
dict for {name cell} $cells {
    set flop [expr {[role [lindex $cell 0]] eq "flop"}]
    if {[is_spare $name]} {
        if {!$flop} { incr spare_gates; continue }
        incr spare_flops
        if {[dict exists $chained $name]} { incr spares_chained }
        continue
    }
    if {$flop && ![dict exists $chained $name]} { lappend loose $name }
}
if {[llength $loose]} {
    fail "[llength $loose] scan flops are on no chain, the first [lindex [lsort $loose] 0]"
}
foreach net [concat [dict keys $drivers] [dict keys $loads]] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $net -> kind index] && $index >= $chain_count} {
        fail "scan_$kind\[$index\] is connected, but the chain count is $chain_count"
    }
}

# Reset synchronizer flops, both stages of each
set holds {}
foreach synchronizer $synchronizers {
    foreach stage {meta held} {
        set found 0
        set index 0
        foreach chain $chains {
            set position 0
            foreach member [lindex $chain 0] {
                incr position
                if {[string match "$synchronizer.$stage\[\$\]*" [lindex $member 0]] ||
                    [string match "$synchronizer.$stage" [lindex $member 0]]} {
                    lappend holds [list $index $position [lindex $member 1] [lindex $member 0] [expr {$stage eq "held"}]]
                    incr found
                }
            }
            incr index
        }
        if {$found != 1} { fail "$found flops of $synchronizer.$stage on the chains, 1 expected" }
    }
}

# Chain data for the testbench, and a listing
file mkdir $output_dir
set include [open [file join $output_dir chains.svh] w]
puts $include "// Written by tests/scan/trace_chains.tcl from $netlist"
puts $include "localparam int CHAIN_COUNT = $chain_count;"
set lengths [lmap chain $chains { llength [lindex $chain 0] }]
set inverts [lmap chain $chains { lindex $chain 1 }]
puts $include "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $include "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inverts {, }]};"
puts $include "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
puts $include "localparam int HOLD_COUNT = [llength $holds];"
foreach field {chain position inverts second} column {0 1 2 4} type {int int bit bit} {
    set values [lmap hold $holds { lindex $hold $column }]
    puts $include "localparam $type HOLD_[string toupper $field] \[HOLD_COUNT\] = '{[join $values {, }]};"
}

# Memories are cleared before the capture test, so that an unknown there can
# only come from the synchronizer flops
proc escaped {name} {
    if {[regexp {^[A-Za-z_][\w$]*$} $name]} { return $name }
    return "\\$name "
}
puts $include "task automatic clear_memories();"
set memories 0
dict for {name cell} $cells {
    lassign $cell master pins
    if {![regexp {^RM_IHPSG13_(1P|2P)_(\d+)x\d+_} $master -> ports depth]} continue
    set model "dut.[escaped $name].i_SRAM_${ports}_behavioral_bm_bist"
    if {$ports eq "1P"} {
        set array memory
        set outputs {dr_r}
    } else {
        set array mem_arr
        set outputs {dr_a_r dr_b_r}
    }
    puts $include "  for (int address = 0; address < $depth; address++) $model.$array\[address\] = '0;"
    foreach output $outputs { puts $include "  $model.$output = '0;" }
    incr memories
}
puts $include "endtask"
puts $include "localparam int MEMORY_COUNT = $memories;"
close $include

set listing [open [file join $output_dir chains.rpt] w]
set index 0
foreach chain $chains {
    lassign $chain members parity clock
    puts "scan: chain $index on $clock, [llength $members] flops[expr {$parity ? ", inverting" : ""}]"
    set position 0
    foreach member $members {
        incr position
        puts $listing "$index $position [lindex $member 1] [lindex $member 0]"
    }
    incr index
}
close $listing

# The chain file of a hand-off: each chain's scan ports, clock, length and
# flops from scan_in to scan_out, as this trace found them
set chain_file [open [file join $output_dir fdc.chains] w]
puts $chain_file "# Scan chains of fdc, written by tests/scan/trace_chains.tcl from [file tail $netlist]:"
puts $chain_file "# each chain from scan_in to scan_out, one flop per line with its position (1 is"
puts $chain_file "# next to scan_in) and whether the data reaches it inverted"
set index 0
foreach chain $chains {
    lassign $chain members parity clock
    puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] clock $clock flops [llength $members] inverting $parity"
    set position 0
    foreach member $members {
        puts $chain_file "  [incr position] [lindex $member 0] [lindex $member 1]"
    }
    incr index
}
close $chain_file
foreach hold $holds {
    lassign $hold chain position parity name
    puts "scan: $name is flop $position of chain $chain"
}
puts "scan: $spare_flops spare flops and $spare_gates spare gates[expr {$spare_prefix ne "" ? " under $spare_prefix" : ""}], $spares_chained of the flops on a chain"
