# Revision B's pin order and the south pin gap, for the ECO and for the
# trial route of the base placement

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
    return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

# Ports of each side in revision B's pin-order file
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bit [$bterm getName]
        if {$bit eq $name} { return [list $bit] }
        if {[regexp {^(.*)\[(\d+)\]$} $bit -> bus index] && $bus eq $name} {
            lappend bits [list $index $bit]
        }
    }
    if {![llength $bits]} { error "eco: no port $name" }
    return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

set pin_order {}
set pin_file [open eco/pins/fdc.pins]
while {[gets $pin_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line side layer
    lappend pin_order $side $layer [concat {*}[lmap name [lrange $line 2 end] { port_bits $name }]]
}
close $pin_file
set moved_pins [concat {*}[lmap {side layer pins} $pin_order { expr {$side eq "south" ? $pins : {}} }]]

# Macros by master, in the order of their paths, as the floorplan takes them
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# South pin gap: east of kernel bank 0 and height tile 1, west of kernel bank 1
set core [$block getCoreArea]
set kernel_banks [macros_of $kernel_master]
set height_tiles [macros_of $height_master]
set gap_x0 0.0
foreach inst [list [lindex $kernel_banks 0] [lindex $height_tiles 1]] {
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin]} {
        error "eco: [$inst getName] is not on the south edge of the core"
    }
    set gap_x0 [expr {max($gap_x0, [microns [$box xMax]])}]
}
set east_bank [[lindex $kernel_banks 1] getBBox]
if {[$east_bank yMin] != [$core yMin]} {
    error "eco: [[lindex $kernel_banks 1] getName] is not on the south edge of the core"
}
set gap_x1 [microns [$east_bank xMin]]
puts [format "eco: south pin gap %.2f to %.2f um" $gap_x0 $gap_x1]

# Side of a placed pin, by the die edge that its shape touches
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc place_south_pins {} {
    global pin_order block gap_x0 gap_x1 pin_pitch_max macro_halo track_x_pitch
    foreach {side layer pins} $pin_order {
        if {$side ne "south"} {
            # Pins of the other sides stay where the base has them
            foreach pin $pins {
                set found [pin_side [$block findBTerm $pin]]
                if {$found ne $side} { error "eco: $pin lies on the $found edge, the pin order gives $side" }
            }
            continue
        }
        set count [llength $pins]
        set pitch [expr {min($pin_pitch_max, ($gap_x1 - $gap_x0 - 2 * $macro_halo) / $count)}]
        set pitch [snap $pitch $track_x_pitch]
        set start [snap [expr {($gap_x0 + $gap_x1 - ($count - 1) * $pitch) / 2}] $track_x_pitch]
        set index 0
        foreach pin $pins {
            place_pin -pin_name $pin -layer $layer -location [list [expr {$start + $index * $pitch}] 0] -force_to_die_boundary
            incr index
        }
        puts [format "eco: %d pins on %s at %.2f um pitch, %.2f to %.2f um" $count $layer $pitch $start [expr {$start + ($count - 1) * $pitch}]]
    }
}

# Buffers that the flow put between a moved pin and its logic for the pin's
# old place: the chain of buffers from an input pin up to its first load that
# is not a buffer, or back from an output pin to the logic that drives it.
# Left as they are, they would take the new route back to the north edge and
# down again. The buffer on the port itself stays, since every port meets
# its logic through one, and moves beside the new pin; the rest go.
proc is_port_buffer {inst} {
    expr {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc port_buffers {pin} {
    set bterm [[ord::get_db_block] findBTerm $pin]
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set chain {}
    for {set depth 0} {$depth < 16} {incr depth} {
        # Antenna diodes on the net are no loads of the chain
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [string match *antenna* [[[$iterm getInst] getMaster] getName]]} continue
            set iterm
        }]
        set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        if {$input} {
            if {[llength $loads] != 1 || [llength [$net getBTerms]] + [llength $drivers] != 1} break
            set inst [[lindex $loads 0] getInst]
        } else {
            if {[llength $drivers] != 1 || [llength $loads] + [llength [$net getBTerms]] != 1} break
            set inst [[lindex $drivers 0] getInst]
        }
        if {![is_port_buffer $inst]} break
        lappend chain $inst
        set net [[$inst findITerm [expr {$input ? "X" : "A"}]] getNet]
    }
    return $chain
}

proc rebuffer_moved_pins {} {
    global moved_pins
    set block [ord::get_db_block]
    set bottom [[$block getCoreArea] yMin]
    set kept {}
    set removed {}
    foreach pin $moved_pins {
        set chain [port_buffers $pin]
        if {![llength $chain]} continue
        set port_buffer [lindex $chain 0]
        set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
        $port_buffer setLocation [$box xMin] $bottom
        $port_buffer setPlacementStatus PLACED
        lappend kept [$port_buffer getName]
        lappend removed {*}[lmap inst [lrange $chain 1 end] { $inst getName }]
    }
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    puts "eco: [llength $kept] port buffers moved beside the new pins, [llength $removed] buffers of the north route removed"
    return $kept
}
