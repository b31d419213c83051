# Broken copies of a netlist, on which the scan shift test must fail
# usage: tclsh break_netlist.tcl NETLIST CHAIN_LISTING OUTPUT_DIR
#   swapped_links.v  two flops of chain 2 take each other's scan input
#   closed_gate.v    the first clock gate loses its test enable
#   copy_bypass.v    the pixel-clock copy of the metrology reset is not
#                    bypassed in scan mode, the failing case of plan review R6

lassign $argv netlist listing output_dir

set channel [open $netlist]
set text [read $channel]
close $channel

# Instance statement of a cell, as start and end offsets
proc instance_span {text name} {
    regsub -all {[][$.\\^*+?(){}|]} $name {\\&} quoted
    if {![regexp -indices "\\s\\\\?$quoted\\s*\\(" $text found]} {
        error "no instance $name in the netlist"
    }
    set start [lindex $found 0]
    set end [string first ";" $text $start]
    return [list $start $end]
}

proc pin_net {text span pin} {
    lassign $span start end
    if {![regexp -start $start -indices "\\.$pin\\(\\s*(\\\\\\S+\\s|\[^()\\s\]+)\\s*\\)" $text all net]} {
        error "no pin $pin"
    }
    if {[lindex $net 0] > $end} { error "no pin $pin in the instance" }
    return $net
}

proc write_case {name text} {
    global output_dir
    file mkdir $output_dir
    set channel [open [file join $output_dir $name.v] w]
    puts -nonewline $channel $text
    close $channel
}

# Chain 2, flops at a third and two thirds of its length
set members {}
set channel [open $listing]
while {[gets $channel line] >= 0} {
    lassign $line chain position parity name
    if {$chain == 2} { lappend members $name }
}
close $channel
if {[llength $members] < 6} { error "chain 2 is too short to break" }
set first [lindex $members [expr {[llength $members] / 3}]]
set second [lindex $members [expr {2 * [llength $members] / 3}]]

# Swap the two scan inputs, the later offset first so the earlier stays valid
set first_net [pin_net $text [instance_span $text $first] SCD]
set second_net [pin_net $text [instance_span $text $second] SCD]
set first_name [string range $text {*}$first_net]
set second_name [string range $text {*}$second_net]
set swapped $text
foreach {range name} [lsort -stride 2 -index {0 0} -decreasing -integer [list $first_net $second_name $second_net $first_name]] {
    set swapped [string replace $swapped {*}$range $name]
}
write_case swapped_links $swapped
puts "swapped_links: scan inputs of $first and $second swapped"

# Tie off the test enable of the first clock gate
if {![regexp -indices {\ssg13g2_slgcp_1\s+(\\\S+|\w+)\s*\(} $text found gate]} {
    error "no clock gate in the netlist"
}
set gate_name [string range $text {*}$gate]
set enable [pin_net $text [instance_span $text [string trimleft $gate_name \\]] SCE]
write_case closed_gate [string replace $text {*}$enable "1'b0"]
puts "closed_gate: SCE of $gate_name tied low"

# Select the synchronizer over the pin in the cross-domain copy's bypass
set bypass u_cmd_reset_sync.u_bypass
set select [pin_net $text [instance_span $text $bypass] S]
write_case copy_bypass [string replace $text {*}$select "1'b0"]
puts "copy_bypass: S of $bypass tied low"
