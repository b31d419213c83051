# Floorplan: outline, macros, pins and scan flops

source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
    return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

proc steps {value step} {
    return [expr {int(ceil($value / $step - 1e-6))}]
}

# Cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline fixed at the freeze, long edges north and south
initialize_floorplan -site CoreSite -rows $core_rows -sites $core_sites \
    -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks
# The kit's own tracks miss the cells' grid, so the signal layers get the
# site pitch across and the row pitch's ninth along.
make_tracks
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
set_routing_layers -signal $signal_layers

# Macros by master, in the order of their paths (g_copy[0] before g_copy[1])
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

set kernel_banks [macros_of $kernel_master]
set line_buffers [macros_of $line_master]
set height_tiles [macros_of $height_master]
if {[llength $line_buffers] != 4 || [llength $height_tiles] != 4 || [llength $kernel_banks] < 3} {
    error "floorplan: expected 3 or 4 kernel banks, 4 line buffers and 4 height tiles"
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [size_of [lindex $kernel_banks 0]] kernel_width kernel_height
lassign [size_of [lindex $line_buffers 0]] line_width line_height
lassign [size_of [lindex $height_tiles 0]] height_width height_height

# The metrology column: pin gaps in rows N and S and the channel in the spine
set gap_west [expr {$kernel_width + $macro_spacing_x + $height_width}]
set gap_east [snap [expr {$core_width - $kernel_width}] $site_width]
if {$gap_east - $gap_west < $pin_gap_min} {
    error [format "floorplan: pin gap of %.1f um, under %.1f um" [expr {$gap_east - $gap_west}] $pin_gap_min]
}
set spine_middle [snap [expr {$core_height / 2}] $row_height]

# Placement of one macro in core coordinates, on the site and track grid.
# Signal pins lie on the macro's lower edge, so R0 faces south and MX north.
# A macro that abuts a neighbour on its west is rounded east, and one that
# abuts on its east is rounded west, so that macros never overlap.
proc place_at {inst x y orientation {toward east}} {
    global core_margin_x core_margin_y site_width track_y_pitch
    set x [expr {$core_margin_x + $x}]
    if {$toward eq "east"} {
        set x [expr {[steps $x $site_width] * $site_width}]
    } else {
        set x [snap $x $site_width]
    }
    set y [snap [expr {$core_margin_y + $y}] $track_y_pitch]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Row N: kernel banks 2 and 3 and height tile 0, pins down
set row_north [expr {$core_height - $kernel_height}]
place_at [lindex $kernel_banks 2] 0 $row_north R0
place_at [lindex $height_tiles 0] [expr {$kernel_width + $macro_spacing_x}] [expr {$core_height - $height_height}] R0
if {[llength $kernel_banks] == 4} {
    place_at [lindex $kernel_banks 3] $gap_east $row_north R0
}

# Row S: kernel banks 0 and 1 and height tile 1, pins up
place_at [lindex $kernel_banks 0] 0 0 MX
place_at [lindex $height_tiles 1] [expr {$kernel_width + $macro_spacing_x}] 0 MX
place_at [lindex $kernel_banks 1] $gap_east 0 MX

# Spine: line buffers and height tiles back to back, upper half pins up.
# Neighbouring macros stand macro_spacing apart (macro_spacing_x side by
# side): their wells and buried layers reach their edges, and the kit's well
# rules (NW.b1, NBL.c and NBL.d) want up to 3.2 um of p-well between them.
set spine_tile [expr {$gap_west - $height_width}]
set spine_west [expr {$spine_tile - $macro_spacing_x - $line_width}]
place_at [lindex $line_buffers 2] $spine_west $spine_middle MX west
place_at [lindex $line_buffers 0] $spine_west [expr {$spine_middle - $line_height - $macro_spacing}] R0 west
place_at [lindex $height_tiles 2] $spine_tile $spine_middle MX
place_at [lindex $height_tiles 3] $spine_tile [expr {$spine_middle - $height_height - $macro_spacing}] R0
place_at [lindex $line_buffers 3] $gap_east $spine_middle MX
place_at [lindex $line_buffers 1] $gap_east [expr {$spine_middle - $line_height - $macro_spacing}] R0

# Halos: no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc blockage {x0 y0 x1 y1} {
    global dbu
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    [odb::dbBlockage_create [ord::get_db_block] {*}$box] setSoft
}

# The spine channel above and below the metrology unit, and its mouths in
# the bands, where the routes between the bands turn into the channel, hold
# cells at a lower density. The unit's own region stays free of the limit,
# because the detailed placer reads the limit as a blockage for its members.
lassign $metrology_region_size region_width region_height
set channel_south [expr {$core_margin_y + $spine_middle - $line_height - $macro_spacing}]
set channel_north [expr {$core_margin_y + $spine_middle + $line_height}]
set region_south [expr {$core_margin_y + $spine_middle - $region_height / 2}]
set region_north [expr {$core_margin_y + $spine_middle + $region_height / 2}]
foreach {y0 y1} [list [expr {$channel_south - $channel_mouth_depth}] $region_south \
    $region_north [expr {$channel_north + $channel_mouth_depth}]] {
    set mouth [odb::dbBlockage_create $block \
        [expr {round(($core_margin_x + $gap_west - $channel_mouth_depth) * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($core_margin_x + $gap_east + $channel_mouth_depth) * $dbu)}] [expr {round($y1 * $dbu)}]]
    $mouth setMaxDensity $channel_mouth_density
}

# Soft blockages in the mouths of the pin gaps, which must stay open for routes
set gap_x0 [expr {$core_margin_x + $gap_west}]
set gap_x1 [expr {$core_margin_x + $gap_east}]
blockage $gap_x0 $core_margin_y $gap_x1 [expr {$core_margin_y + $kernel_height + $macro_halo}]
blockage $gap_x0 [expr {$core_margin_y + $row_north - $macro_halo}] $gap_x1 [expr {$core_margin_y + $core_height}]

# Pins from the pin-order file
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bit [$bterm getName]
        if {$bit eq $name} { return [list $bit] }
        if {[regexp {^(.*)\[(\d+)\]$} $bit -> bus index] && $bus eq $name} {
            lappend bits [list $index $bit]
        }
    }
    if {![llength $bits]} { error "floorplan: no port $name" }
    return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

set placed_pins {}
set pin_file [open flow/pins/fdc.pins]
while {[gets $pin_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set pins [concat {*}[lmap name [lrange $line 2 end] { port_bits $name }]]
    lassign $line side layer
    set count [llength $pins]
    switch $side {
        north {
            set pitch [expr {min($pin_pitch_max, ($gap_x1 - $gap_x0 - 2 * $macro_halo) / $count)}]
            set pitch [snap $pitch $track_x_pitch]
            set start [snap [expr {($gap_x0 + $gap_x1 - ($count - 1) * $pitch) / 2}] $track_x_pitch]
            set step [list $pitch 0]
            set origin [list $start $die_height]
        }
        west - east {
            set pitch $side_pin_pitch
            set middle [expr {$core_margin_y + $spine_middle}]
            set start [snap [expr {$middle - ($count - 1) * $pitch / 2}] $track_y_pitch]
            set step [list 0 $pitch]
            set origin [list [expr {$side eq "west" ? 0 : $die_width}] $start]
        }
        default { error "floorplan: unknown side $side" }
    }
    set index 0
    foreach pin $pins {
        set x [expr {[lindex $origin 0] + $index * [lindex $step 0]}]
        set y [expr {[lindex $origin 1] + $index * [lindex $step 1]}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        lappend placed_pins $pin
        incr index
    }
}
close $pin_file
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed_pins} {
        error "floorplan: port [$bterm getName] is missing from the pin-order file"
    }
}

# A grade of revision B moves the metrology stream to the south pin gap as
# revision B's ECO does, so that its pins stand where revision B's stand
if {[info exists south_pin_script]} {
    source $south_pin_script
    place_south_pins
}

source flow/scripts/scan_swap.tcl
source flow/scripts/unit_region.tcl

write_db $::env(FLOW_OUTPUT_DB)
write_def $::env(FLOW_OUTPUT_DIR)/fdc.def
