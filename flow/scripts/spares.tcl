# Spare cells for metal-only fixes, in clusters over the units' regions

if {![info exists spare_cells]} return

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Region cells by name
# Synthesis names only registers and clock gates by unit, so a region is
# found from those. A unit pattern with a wildcard (the lanes) makes one
# region of every unit that it matches, the units of a plain entry share one.
# Brackets in a pattern are taken literally, as in g_lane[*].u_lane.
proc unit_head {name pattern} {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set parts [split $name .]
    for {set count 1} {$count <= [llength $parts]} {incr count} {
        set head [join [lrange $parts 0 [expr {$count - 1}]] .]
        if {[string match $pattern $head]} { return $head }
    }
    return ""
}

set regions {}
foreach {region units clusters} $spare_regions {
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $spare_prefix $name] == 0} continue
        foreach unit $units {
            set head [unit_head $name $unit]
            if {$head eq ""} continue
            dict lappend members [expr {[string match {*[*?]*} $unit] ? $head : ""}] $inst
            break
        }
    }
    if {![dict size $members]} { error "spares: no placed cells in region $region ($units)" }
    set index 0
    foreach head [lsort -dictionary [dict keys $members]] {
        set label [expr {$head eq "" ? $region : "$region$index"}]
        lappend regions $label $clusters [dict get $members $head]
        incr index
    }
}

# Cluster sites
# Each region's cells are cut into as many groups as it has clusters, in
# order along the longer side of their bounding box, and a cluster starts
# at the member cell nearest its group's centroid, which lies on a row.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc cluster_anchors {cells count} {
    set points [lmap inst $cells { list $inst {*}[centre $inst] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set anchors {}
    for {set group 0} {$group < $count} {incr group} {
        set first [expr {$group * [llength $points] / $count}]
        set last [expr {($group + 1) * [llength $points] / $count - 1}]
        set slice [lrange $points $first $last]
        set x 0.0
        set y 0.0
        foreach point $slice {
            set x [expr {$x + [lindex $point 1] / [llength $slice]}]
            set y [expr {$y + [lindex $point 2] / [llength $slice]}]
        }
        set nearest [lindex [lsort -real -index 1 [lmap point $slice {
            list [lindex $point 0] [expr {hypot([lindex $point 1] - $x, [lindex $point 2] - $y)}]
        }]] 0 0]
        lappend anchors $nearest
    }
    return $anchors
}

# Clusters
# The flop takes a tie-low of its own for CLK, D, SCD and SCE and a tie-high
# for its reset. The gates share tie-lows, at most the constraints' fanout
# limit of 8 inputs each, so that repair finds nothing to buffer.
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set tie_fanout 8

proc signal_inputs {master} {
    lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        $mterm getName
    }
}

proc add_tie {name master} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
    return [list $inst $net]
}

set spares {}
set held_nets {}
set flops 0
set gates 0
set ties 0
foreach {region clusters cells} $regions {
    set cluster 0
    foreach anchor [cluster_anchors $cells $clusters] {
        set name $spare_prefix${region}_$cluster
        set members {}
        set low_net NULL
        set low_loads $tie_fanout
        set tie_count 0
        set cell_count 0
        foreach {master_name count} $spare_cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            set inputs [signal_inputs $master]
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master ${name}_u$cell_count]
                incr cell_count
                lappend members $inst
                if {[$master isSequential]} {
                    lassign [add_tie ${name}_tie$tie_count $tie_low] tie flop_low
                    lappend members $tie
                    incr tie_count
                    lassign [add_tie ${name}_tie$tie_count $tie_high] tie flop_high
                    lappend members $tie
                    incr tie_count
                    foreach input $inputs {
                        [$inst findITerm $input] connect [expr {$input in {RESET_B SET_B} ? $flop_high : $flop_low}]
                    }
                    incr flops
                    continue
                }
                if {$low_loads + [llength $inputs] > $tie_fanout} {
                    lassign [add_tie ${name}_tie$tie_count $tie_low] tie low_net
                    lappend members $tie
                    lappend held_nets $low_net
                    incr tie_count
                    set low_loads 0
                }
                foreach input $inputs {
                    [$inst findITerm $input] connect $low_net
                }
                incr low_loads [llength $inputs]
                incr gates
            }
        }
        incr ties $tie_count

        # Four cells a row on the anchor's row and the rows beside it, for
        # the legalizer to spread. Spare flops are left without dont_touch,
        # which would stop the tree builder. With the clock tied low they are
        # no sink of any tree and lie on no timing path, so repair finds
        # nothing to size on them.
        set start [[$anchor getBBox] xMin]
        set base_y [[$anchor getBBox] yMin]
        set row [expr {round($row_height * $dbu)}]
        set position 0
        foreach inst $members {
            set offset [lindex {0 1 -1 2 -2} [expr {$position / 4 % 5}]]
            if {$position % 4 == 0} { set x $start }
            set orient [$anchor getOrient]
            if {$offset % 2} { set orient [dict get {R0 MX MX R0 MY R180 R180 MY} $orient] }
            $inst setOrient $orient
            $inst setLocation $x [expr {$base_y + $offset * $row}]
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
            if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
            incr position
        }
        lappend spares {*}$members
        puts [format "spares: %s at %.2f %.2f um, %d cells" $name \
            [expr {double($start) / $dbu}] [expr {double($base_y) / $dbu}] [llength $members]]
        incr cluster
    }
}

foreach net $held_nets {
    $net setDoNotTouch 1
}
global_connect
puts "spares: [llength $spares] cells under $spare_prefix, $flops flops and [expr {$gates + $ties}] gates ($ties of them tie cells)"
