# Cluster pin placement

# NoC pin order, west to east
# This is the router's bit order. The input stream fills the west half of the spine and the
# output stream the east half, and the clock pin stands between them at the centre.
set west_ports {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend west_ports "s_axis_tdata\[$bit\]"
}
lappend west_ports s_axis_tlast s_axis_tvalid s_axis_tready
set east_ports {m_axis_tready m_axis_tvalid m_axis_tlast}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend east_ports "m_axis_tdata\[$bit\]"
}

# Sideband and scan pin order, south to north
# Each lane row's chains face that row, and the reset, sideband and the cluster's own chains
# take the middle of the channel.
proc chain_ports {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}
set channel_ports [concat [chain_ports 0 3] [chain_ports 8 11] \
    rst_n scan_en tc_done tc_brk_irq [chain_ports 16 19] \
    [chain_ports 12 15] [chain_ports 4 7]]

# Check that every signal port has exactly one place
set all_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend all_ports [$bterm getName]
    }
}
set placed [concat $west_ports clk $east_ports $channel_ports]
if {[lsort $placed] ne [lsort $all_ports]} {
    error "Pins: the lists cover [llength $placed] ports of [llength $all_ports]"
}

# List the free tracks of a pin layer between two positions
# A track is taken only if a pin on it clears every supply strap of that layer.
proc free_tracks {layer_name low high} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set half_width [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    lappend straps [list [$box yMin] [$box yMax]]
                } else {
                    lappend straps [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set grid [$block findTrackGrid $layer]
    set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set tracks {}
    foreach position $positions {
        if {$position < [ord::microns_to_dbu $low] || $position > [ord::microns_to_dbu $high]} continue
        set clear 1
        foreach strap $straps {
            if {$position + $half_width > [lindex $strap 0] && $position - $half_width < [lindex $strap 1]} {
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

# Spine and channel edges from the lanes
set die [$block getDieArea]
set spine_west 0
set spine_east [$die xMax]
set channel_south 0
set channel_north [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMax] / 2} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
    }
    if {[$box yMin] < [$die yMax] / 2} {
        set channel_south [expr {max($channel_south, [$box yMax])}]
    } else {
        set channel_north [expr {min($channel_north, [$box yMin])}]
    }
}
set spine_west [ord::dbu_to_microns $spine_west]
set spine_east [ord::dbu_to_microns $spine_east]
set channel_south [ord::dbu_to_microns $channel_south]
set channel_north [ord::dbu_to_microns $channel_north]

# Place the NoC row outwards from the clock pin
# The clock pin takes the free track nearest the spine's centre line and keeps one free track
# empty on each side.
set tracks [free_tracks $south_pin_layer $spine_west $spine_east]
set centre [ord::microns_to_dbu [expr {($spine_west + $spine_east) / 2}]]
set clock_index 0
foreach position $tracks {
    if {abs($position - $centre) < abs([lindex $tracks $clock_index] - $centre)} {
        set clock_index [lsearch -exact $tracks $position]
    }
}
set west_needed [expr {1 + [llength $west_ports] * $pin_track_step}]
set east_needed [expr {1 + [llength $east_ports] * $pin_track_step}]
if {$clock_index < $west_needed || [llength $tracks] - 1 - $clock_index < $east_needed} {
    error "Pins: [llength $tracks] free $south_pin_layer tracks in the spine, $clock_index west of\
        the centre, for [llength $west_ports] and [llength $east_ports] pins each side"
}
proc place_south {name position} {
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $::south_pin_layer] getWidth]]
    place_pin -pin_name $name -layer $::south_pin_layer \
        -location [list [ord::dbu_to_microns $position] [expr {$::pin_depth / 2}]] \
        -pin_size [list $width $::pin_depth] -placed_status
}
place_south clk [lindex $tracks $clock_index]
set index [expr {$clock_index - 1 - $pin_track_step}]
foreach name [lreverse $west_ports] {
    place_south $name [lindex $tracks $index]
    incr index -$pin_track_step
}
set west_end [lindex $tracks [expr {$index + $pin_track_step}]]
set index [expr {$clock_index + 1 + $pin_track_step}]
foreach name $east_ports {
    place_south $name [lindex $tracks $index]
    incr index $pin_track_step
}
set east_end [lindex $tracks [expr {$index - $pin_track_step}]]
puts [format "Pins: %d NoC pins and clk on %s on the south edge, x %.3f to %.3f, clk at %.3f" \
    [expr {[llength $west_ports] + [llength $east_ports]}] $south_pin_layer \
    [ord::dbu_to_microns $west_end] [ord::dbu_to_microns $east_end] \
    [ord::dbu_to_microns [lindex $tracks $clock_index]]]
puts [format "Pins: %d free %s tracks in the spine, %d left over" [llength $tracks] \
    $south_pin_layer [expr {[llength $tracks] - 3 - ($west_needed + $east_needed - 2)}]]

# Place the sideband and scan pins in the middle of the channel
set tracks [free_tracks $west_pin_layer $channel_south $channel_north]
set needed [expr {([llength $channel_ports] - 1) * $pin_track_step + 1}]
if {[llength $tracks] < $needed} {
    error "Pins: [llength $tracks] free $west_pin_layer tracks in the channel for $needed"
}
set index [expr {([llength $tracks] - $needed) / 2}]
set layer [[ord::get_db_tech] findLayer $west_pin_layer]
set width [ord::dbu_to_microns [$layer getWidth]]
set x [expr {$pin_depth / 2}]
foreach name $channel_ports {
    set y [ord::dbu_to_microns [lindex $tracks $index]]
    place_pin -pin_name $name -layer $west_pin_layer -location [list $x $y] \
        -pin_size [list $pin_depth $width] -placed_status
    incr index $pin_track_step
}
puts [format "Pins: %d sideband and scan pins on %s on the west edge, y up to %.3f" \
    [llength $channel_ports] $west_pin_layer $y]
