# Cluster lane and bank placement

# Lane corners and orientations
# One abstract serves all four corners. The south-west copy stands as drawn and the others are
# its mirror images, so each copy turns its inner corner, where its ports are, to the centre.
set lane_corners {
    u_lane0 {west south R0}
    u_lane1 {west north MX}
    u_lane2 {east south MY}
    u_lane3 {east north R180}
}

# List the track positions of a layer across its routing direction
proc track_positions {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [$grid getGridY]
    }
    return [$grid getGridX]
}

# Count the signal pins of an instance that miss a track of their layer
# A pin is on a track when its centre across the layer's direction is a track position.
proc pins_off_track {inst} {
    set off 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        set layer_name [$layer getName]
        if {![info exists ::tracks($layer_name)]} {
            set ::tracks($layer_name) [lsort -integer [track_positions $layer_name]]
        }
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {[lsearch -sorted -integer $::tracks($layer_name) $centre] < 0} {
            incr off
        }
    }
    return $off
}

# Place the lanes in the corners of the core
# Each copy moves inwards to the nearest whole M5 pitch across and M6 pitch up, which keeps
# every pin of every orientation on a track.
set lane_master [[ord::get_db] findMaster bcg_lane]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set core [$block getCoreArea]
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
foreach {name place} $lane_corners {
    lassign $place column row orientation
    if {$column eq "west"} {
        set x [expr {(([$core xMin] + $m5_pitch - 1) / $m5_pitch) * $m5_pitch}]
    } else {
        set x [expr {(([$core xMax] - $lane_width) / $m5_pitch) * $m5_pitch}]
    }
    if {$row eq "south"} {
        set y [expr {(([$core yMin] + $m6_pitch - 1) / $m6_pitch) * $m6_pitch}]
    } else {
        set y [expr {(([$core yMax] - $lane_height) / $m6_pitch) * $m6_pitch}]
    }
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM

    # Stop if a mirrored copy puts a pin between tracks
    set off [pins_off_track $inst]
    if {$off} {
        error "Floorplan: $name has $off pins off the cluster's tracks at $x $y $orientation"
    }
    puts [format "Floorplan: %s at %.3f %.3f %s, every pin on a track" $name $x $y $orientation]
}

# Spine and channel edges
set spine_west [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] xMax]]
set spine_east [ord::dbu_to_microns [[[$block findInst u_lane2] getBBox] xMin]]
set channel_south [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] yMax]]
set channel_north [ord::dbu_to_microns [[[$block findInst u_lane1] getBBox] yMin]]
puts [format "Floorplan: spine %.3f um wide, channel %.3f um high" \
    [expr {$spine_east - $spine_west}] [expr {$channel_north - $channel_south}]]

# Find the gather banks
# Bank b belongs to lane b div 2 and stands in that lane's quadrant of the spine. The even bank
# of a pair sits next to the channel.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        if {![regexp {^u_bank(\d+)/} [$inst getName] -> bank]} {
            error "Floorplan: gather SRAM [$inst getName] is outside a u_bank instance"
        }
        dict set banks $bank $inst
    }
}
if {[dict size $banks] != 8} {
    error "Floorplan: found [dict size $banks] gather banks for 8 places"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Stand each bank against its lane with its pins toward the spine's centre line
# The west column is mirrored so that its pins, which are drawn on the west edge, face east.
# A first placement shows where the clock pin lands. The bank then moves away from the channel
# and towards the centre line by the least amount that puts the pin on an M4 track and under
# an M5 track, so that the router can reach every pin from either layer.
set m4_tracks [track_positions M4]
set m5_tracks [track_positions M5]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set m4_origin [expr {[lindex $m4_tracks 0] % $m4_pitch}]
set m5_origin [expr {[lindex $m5_tracks 0] % $m5_pitch}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rail_clearance [ord::microns_to_dbu [expr {$rail_width / 2 + $rail_spacing}]]
set pair_shift {}
foreach lane_name [dict keys $lane_corners] {
    dict set pair_shift $lane_name 0
}
foreach bank [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $bank]
    set lane_name u_lane[expr {$bank / 2}]
    lassign [dict get $lane_corners $lane_name] column row
    set place [expr {$bank % 2}]
    if {$column eq "west"} {
        set orientation MY
        set x $spine_west
    } else {
        set orientation R0
        set x [expr {$spine_east - $bank_width}]
    }
    set stack_gap [expr {$place * $bank_stack_gap}]
    if {$row eq "south"} {
        set y [expr {$channel_south - ($place + 1) * $bank_height - $stack_gap}]
    } else {
        set y [expr {$channel_north + $place * $bank_height + $stack_gap}]
    }
    set name [$inst getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact \
        -allow_overlap

    # Shift onto the tracks
    set box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set shift_x [expr {($m5_origin - $pin_x) % $m5_pitch}]
    if {$column eq "east" && $shift_x} {
        set shift_x [expr {$shift_x - $m5_pitch}]
    }
    set shift_y [expr {($m4_origin - $pin_y) % $m4_pitch}]
    if {$row eq "south" && $shift_y} {
        set shift_y [expr {$shift_y - $m4_pitch}]
    }

    # Keep the edges that face standard-cell rows clear of the follow-pin rails
    # The rails run on M1 and M2 along the row boundaries, and a bank's obstructions reach its
    # edge on both layers. Rows stand against the channel-side edge of the inner bank and the
    # outer edge of the other, and none in the gap between the two. A row that a bank overlaps
    # is cut, so the rail that remains is that of the first boundary outside the bank's edge,
    # and it must keep its half-width plus the layer spacing from the edge. Otherwise the bank
    # moves one more M4 track away from the channel, which takes the edge clear of that rail or
    # over it, and an inner bank takes its partner with it.
    set shift_y [expr {$shift_y + [dict get $pair_shift $lane_name]}]
    set edge_box [$inst getBBox]
    if {($row eq "south") == ($place == 0)} {
        set offset [expr {([$edge_box yMax] + $shift_y - [$core yMin]) % $row_height}]
        set distance [expr {($row_height - $offset) % $row_height}]
    } else {
        set offset [expr {([$edge_box yMin] + $shift_y - [$core yMin]) % $row_height}]
        set distance $offset
    }
    set away [expr {$row eq "south" ? -$m4_pitch : $m4_pitch}]
    if {$distance < $rail_clearance} {
        puts [format "Floorplan: bank %d edge %.3f um from a rail, moved one M4 track" $bank \
            [ord::dbu_to_microns $distance]]
        set shift_y [expr {$shift_y + $away}]
        if {$place == 0} {
            dict set pair_shift $lane_name $away
        }
    }
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$origin_x + $shift_x}] [expr {$origin_y + $shift_y}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [ord::dbu_to_microns $shift_x]}]
    set y [expr {$y + [ord::dbu_to_microns $shift_y]}]
    puts [format "Floorplan: bank %d for %s at %.3f %.3f %s" $bank $lane_name $x $y $orientation]

    # Keep logic out of the pin-access gap in front of the bank
    # The blockage is soft, so repair can still put buffers on the bank pins there.
    set bank_box [$inst getBBox]
    set x_low [ord::dbu_to_microns [$bank_box xMin]]
    set x_high [ord::dbu_to_microns [$bank_box xMax]]
    if {$column eq "west"} {
        set gap [list $x_high [expr {$x_high + $bank_access_gap}]]
    } else {
        set gap [list [expr {$x_low - $bank_access_gap}] $x_low]
    }
    create_blockage -soft -region [list [lindex $gap 0] [ord::dbu_to_microns [$bank_box yMin]] \
        [lindex $gap 1] [ord::dbu_to_microns [$bank_box yMax]]]
}

# Check that no two macros overlap after the shifts
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend boxes [list [$inst getName] [$inst getBBox]]
    }
}
foreach first $boxes {
    foreach second $boxes {
        lassign $first first_name first_box
        lassign $second second_name second_box
        if {$first_name >= $second_name} continue
        if {[$first_box xMin] < [$second_box xMax] && [$second_box xMin] < [$first_box xMax] &&
            [$first_box yMin] < [$second_box yMax] && [$second_box yMin] < [$first_box yMax]} {
            error "Floorplan: $first_name overlaps $second_name"
        }
    }
}

# Unit placement guidance
source flow/bcg_cluster/regions.tcl
