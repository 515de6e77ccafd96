# Lane floorplan targets

set check_prefix "Lane check:"

# Listed misses
set listed_misses {}

# Outline sized by the rule and symmetric under mirroring
# The floorplan stage records the area that the sizing rule asks for. The cluster's tracks
# repeat the lane's, so the width must be an odd multiple of half the M5 pitch and the height an
# odd multiple of half the M6 pitch.
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set m5_offset [lindex $m5_tracks 0]
set m6_offset [lindex $m6_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_offset}]
set m6_pitch [expr {[lindex $m6_tracks 1] - $m6_offset}]
set needed [[odb::dbDoubleProperty_find $block outline_needed_um2] getValue]
set drawn [expr {[microns $width] * [microns $height]}]
information "outline um" [format "%.3f x %.3f" [microns $width] [microns $height]]
figure "outline area um2" [format "%.0f" $drawn] [format "at least %.0f" $needed] [expr {$drawn >= $needed}]
figure "width in half M5 pitches" [expr {double($width) / ($m5_pitch / 2)}] "odd" \
    [expr {$width % ($m5_pitch / 2) == 0 && ($width / ($m5_pitch / 2)) % 2 == 1}]
figure "height in half M6 pitches" [expr {double($height) / ($m6_pitch / 2)}] "odd" \
    [expr {$height % ($m6_pitch / 2) == 0 && ($height / ($m6_pitch / 2)) % 2 == 1}]

# Utilization of cells, taps and SRAMs over the core
# Fillers of the finished layout are left out.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The finished lane must read the sizing rule's 53%: at most the target, and at most half a
# point under it. Before routing, the repairs and the tree are still to come.
set finished 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        set finished 1
        break
    }
}
set utilization [expr {$used / $core_area}]
if {$finished} {
    figure "utilization" [format "%.2f%%" [expr {100 * $utilization}]] "52.5% to 53%" \
        [expr {$utilization <= $utilization_target && $utilization >= $utilization_target - 0.005}]
} else {
    figure "utilization" [format "%.2f%%" [expr {100 * $utilization}]] "at most 53%" \
        [expr {$utilization <= $utilization_target}]
}

# SRAMs upright in columns on the west edge, pins facing east
# A fakeram's pins lie on its west edge as drawn, so MY faces them east.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend srams $inst
    }
}
figure "vector SRAMs" [llength $srams] "8" [expr {[llength $srams] == 8}]
set turned 0
set west [$core xMax]
foreach inst $srams {
    if {[$inst getOrient] ne "MY"} {
        incr turned
    }
    set west [expr {min($west, [[$inst getBBox] xMin])}]
}
figure "SRAMs not MY" $turned "0" [expr {$turned == 0}]
figure "west column from core edge um" [microns [expr {$west - [$core xMin]}]] "0" [expr {$west == [$core xMin]}]

# Pin-access keep-out in front of every SRAM
# A blockage must cover the strip east of each SRAM over its full height, at least as wide as
# the flow's gap, and no logic cell may lie inside it. Global placement leaves cells a few nm
# over its edge, which legalization clears. Repair buffers and the tie cells of SRAM inputs
# may stand in it.
set gap [ord::microns_to_dbu $sram_access_gap]
set uncovered 0
set intruders 0
foreach inst $srams {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMax] && [$area xMax] >= [$box xMax] + $gap &&
            [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        incr uncovered
    }
    foreach other [$block getInsts] {
        set master [$other getMaster]
        if {[$master isBlock] || [regexp {^(BUF|INV|HB|TIE|TAPCELL|FILLER)} [$master getName]]} continue
        set cell [$other getBBox]
        if {[$cell xMin] >= [$box xMax] && [$cell xMax] <= [$box xMax] + $gap &&
            [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            puts "$check_prefix [$other getName] ([$master getName]) sits in the keep-out of [$inst getName]"
            incr intruders
        }
    }
}
figure "SRAMs without keep-out" $uncovered "0" [expr {$uncovered == 0}]
figure "logic cells in keep-outs" $intruders "0" [expr {$intruders == 0}]

# Pin sides and layers
# Scan, scan enable and reset sit on M5 on the north edge and every other signal on M6 on the
# east edge. Each pin must lie on its layer's track in all four orientations of the lane.
proc on_track {position offset pitch} {
    return [expr {($position - $offset) % $pitch == 0}]
}
set misplaced 0
set off_track 0
set east_reach 0
set north_reach 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set north [regexp {^(scan_en|scan_in|scan_out|rst_n)} $name]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        puts "$check_prefix $name has [llength $pins] pins"
        incr misplaced
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$north} {
        set right [expr {$layer eq "M5" && [$box yMax] == [$die yMax]}]
        set tracked [expr {[on_track $x $m5_offset $m5_pitch] && [on_track [expr {$width - $x}] $m5_offset $m5_pitch]}]
        set north_reach [expr {max($north_reach, [$die xMax] - $x)}]
    } else {
        set right [expr {$layer eq "M6" && [$box xMax] == [$die xMax]}]
        set tracked [expr {[on_track $y $m6_offset $m6_pitch] && [on_track [expr {$height - $y}] $m6_offset $m6_pitch]}]
        set east_reach [expr {max($east_reach, [$die yMax] - $y)}]
    }
    if {!$right} {
        puts "$check_prefix $name is on $layer at ([microns $x], [microns $y])"
        incr misplaced
    }
    if {!$tracked} {
        puts "$check_prefix $name leaves the track under mirroring"
        incr off_track
    }
}
figure "pins off their side or layer" $misplaced "0" [expr {$misplaced == 0}]
figure "pins off track in any orientation" $off_track "0" [expr {$off_track == 0}]
figure "east pins from corner um" [format "%.1f" [microns $east_reach]] "half the edge" [expr {$east_reach <= $height / 2}]
figure "north pins from corner um" [format "%.1f" [microns $north_reach]] "half the edge" [expr {$north_reach <= $width / 2}]

# Supply wires up to M6
set top_routing_layer M6
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
figure "supply wires above M6" $high_wires "0" [expr {$high_wires == 0}]

# Limits of the common checks
set supply_pin_layer M6
set scan_chain_count 4
set scan_count_name "scan chains"
set own_chain_name "chain"
