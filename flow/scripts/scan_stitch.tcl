# Scan chains by location: chains 0 to 6 on pix_clk, chain 7 on met_clk

set block [ord::get_db_block]

proc is_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Clock port behind a net, through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Flops that a net reaches through logic, up to a few levels
proc flops_behind {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D" && $inst ni $found} { lappend found $inst }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Units of one flop, or of a synchronizer's first stage and the flop it feeds,
# which must stay next to each other so that no chain ends on a first stage
set follower {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || ![string match {*meta*} [$inst getName]]} continue
    set next [flops_behind [[$inst findITerm Q] getNet]]
    if {[llength $next] != 1} {
        error "scan: synchronizer stage [$inst getName] feeds [llength $next] flops"
    }
    dict set follower $inst [lindex $next 0]
}
set followers [dict values $follower]

set units [dict create pix_clk {} met_clk {}]
foreach inst [$block getInsts] {
    if {![is_flop $inst] || $inst in $followers} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $units $clock]} {
        error "scan: [$inst getName] has no clock port behind it"
    }
    set members [list $inst]
    if {[dict exists $follower $inst]} {
        set partner [dict get $follower $inst]
        if {[clock_port [[$partner findITerm CLK] getNet]] ne $clock} {
            error "scan: [$inst getName] and [$partner getName] are on different clocks"
        }
        lappend members $partner
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y $members]
}

# Order within a slice: down the west half, back up the east half, so that
# both ends of a chain lie near the north pin gap
proc order_slice {slice} {
    set xs [lsort -integer [lmap unit $slice { lindex $unit 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set down {}
    set up {}
    foreach unit $slice {
        if {[lindex $unit 0] < $middle} { lappend down $unit } else { lappend up $unit }
    }
    return [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -index 1 $up]]
}

proc unit_count {unit} { llength [lindex $unit 2] }

# Split a domain into slices from west to east, balanced by flop count
proc slices_of {units count} {
    set total [tcl::mathop::+ 0 {*}[lmap unit $units { unit_count $unit }]]
    set slices {}
    set slice {}
    set filled 0
    foreach unit [lsort -integer -index 0 $units] {
        lappend slice $unit
        incr filled [unit_count $unit]
        if {[llength $slices] < $count - 1 && $filled >= $total * ([llength $slices] + 1) / $count} {
            lappend slices $slice
            set slice {}
        }
    }
    lappend slices $slice
    return $slices
}

set chains {}
foreach slice [slices_of [dict get $units pix_clk] $pixel_chains] {
    lappend chains [concat {*}[lmap unit [order_slice $slice] { lindex $unit 2 }]]
}
lappend chains [concat {*}[lmap unit [order_slice [dict get $units met_clk]] { lindex $unit 2 }]]

# Output net of a flop, made if nothing reads it yet
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$q getNet]
}

# Stitch scan_in[i] -> chain i -> scan_out[i]
set index 0
foreach chain $chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set previous [$port getNet]
    foreach inst $chain {
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The synthesized scan_out drives a constant; hang it on the chain instead
    set port [$block findBTerm "scan_out\[$index\]"]
    set driver NULL
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $previous
    } else {
        if {$driver ne "NULL"} { odb::dbInst_destroy $driver }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect [$port getNet]
    }
    puts "scan: chain $index on [expr {$index < $pixel_chains ? "pix_clk" : "met_clk"}], [llength $chain] flops"
    incr index
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match {sg13g2_tie*} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            break
        }
    }
}
