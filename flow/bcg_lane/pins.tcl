# Lane pin placement

# Port groups from the corner outwards
# Gather requests and responses face the crossbar at the cluster centre, next to the corner.
# Bank writes follow, then scalars, commands, partial sums and status, and the streams from
# and to the NoC ports at the far end of the spine come last.
set east_groups {clk {gq_* gr_*} pw_* {sc_* cmd_* ps_* st_*} {in_* nz_* ld_* xo_*}}
set north_groups {rst_n scan_en scan_in* scan_out*}

# List the free tracks of a pin layer along one edge
# A track is taken only if a pin on it clears every supply strap of that layer by the
# spacing that the strap's width asks for, which is wider than the layer's minimum.
proc free_tracks {layer_name axis low high} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {$axis eq "y"} {
                    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing [$box getDY] [$box getDX]]}]
                    lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                } else {
                    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing [$box getDX] [$box getDY]]}]
                    lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    set grid [$block findTrackGrid $layer]
    set positions [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set tracks {}
    foreach position $positions {
        if {$position < [ord::microns_to_dbu $low] || $position > [ord::microns_to_dbu $high]} continue
        set clear 1
        foreach strap $straps {
            if {$position > [lindex $strap 0] && $position < [lindex $strap 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend tracks $position
        }
    }
    return $tracks
}

# Collect the ports of each group in order
proc group_ports {groups} {
    set ordered {}
    foreach group $groups {
        set names {}
        foreach pattern $group {
            foreach port [get_ports $pattern] {
                lappend names [get_full_name $port]
            }
        }
        lappend ordered {*}[lsort -dictionary -unique $names]
    }
    return $ordered
}
set east_ports [group_ports $east_groups]
set north_ports [group_ports $north_groups]

# Check that every signal port has exactly one place
set all_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend all_ports [$bterm getName]
    }
}
set all_ports [lsort $all_ports]
set placed [lsort [concat $east_ports $north_ports]]
if {$placed ne $all_ports} {
    error "Pins: the groups cover [llength $placed] ports of [llength $all_ports]"
}

# Place the east edge from the corner down
# The clock pin is first and keeps one free track empty on each side.
set tracks [lreverse [free_tracks $east_pin_layer y $core_offset_y [expr {$die_height - $corner_keepout}]]]
set index 0
set x [expr {$die_width - $pin_depth / 2}]
set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $east_pin_layer] getWidth]]
foreach name $east_ports {
    if {$name eq "clk"} {
        incr index $pin_track_step
    }
    set y [ord::dbu_to_microns [lindex $tracks $index]]
    place_pin -pin_name $name -layer $east_pin_layer -location [list $x $y] \
        -pin_size [list $pin_depth $width] -placed_status
    incr index $pin_track_step
    if {$name eq "clk"} {
        incr index $pin_track_step
    }
}
puts [format "Pins: %d on %s on the east edge, from y %.3f down to %.3f" \
    [llength $east_ports] $east_pin_layer [ord::dbu_to_microns [lindex $tracks 0]] $y]

# Place the north edge from the corner west
set tracks [lreverse [free_tracks $north_pin_layer x 0 [expr {$die_width - $corner_keepout}]]]
set index 0
set y [expr {$die_height - $pin_depth / 2}]
set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $north_pin_layer] getWidth]]
foreach name $north_ports {
    set x [ord::dbu_to_microns [lindex $tracks $index]]
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x $y] \
        -pin_size [list $width $pin_depth] -placed_status
    incr index $pin_track_step
}
puts [format "Pins: %d on %s on the north edge, from x %.3f west to %.3f" \
    [llength $north_ports] $north_pin_layer [ord::dbu_to_microns [lindex $tracks 0]] $x]
