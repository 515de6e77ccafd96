# Cluster floorplan targets

set check_prefix "Cluster check:"

# Outline and aspect
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width / $height, $height / $width)}]
information "outline um" [format "%.3f x %.3f" $width $height]
figure "aspect" [format "%.3f" $aspect] "at most 1.2" [expr {$aspect <= 1.2}]

# Lanes in the corners, mirrored copies of one abstract
# The spine is the gap between the lane columns and the channel the gap between the lane rows.
set lane_corners {u_lane0 {west south R0} u_lane1 {west north MX} u_lane2 {east south MY} u_lane3 {east north R180}}
set wrong 0
foreach {name place} $lane_corners {
    lassign $place column row orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "bcg_lane"} {
        puts "$check_prefix $name is not a bcg_lane"
        incr wrong
        continue
    }
    set box [$inst getBBox]
    set west [expr {[$box xMin] < [$die xMax] - [$box xMax]}]
    set south [expr {[$box yMin] < [$die yMax] - [$box yMax]}]
    if {[$inst getOrient] ne $orientation || $west != ($column eq "west") || $south != ($row eq "south")} {
        puts "$check_prefix $name stands [$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]])"
        incr wrong
    }
}
figure "lanes off their corner" $wrong "0" [expr {$wrong == 0}]
set west_lane [[$block findInst u_lane0] getBBox]
set east_lane [[$block findInst u_lane2] getBBox]
set north_lane [[$block findInst u_lane1] getBBox]
set spine [microns [expr {[$east_lane xMin] - [$west_lane xMax]}]]
set channel [microns [expr {[$north_lane yMin] - [$west_lane yMax]}]]
figure "spine width um" [format "%.3f" $spine] "about 54" [expr {abs($spine - 54.0) <= 2.0}]
figure "channel height um" [format "%.3f" $channel] "at most 12" [expr {$channel <= 12.0}]

# Lane pins on the cluster's tracks
# A pin is on a track when its centre across the layer's direction is a track position.
set off 0
foreach {name place} $lane_corners {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set position [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [$grid getGridY]
        } else {
            set position [expr {([$box xMin] + [$box xMax]) / 2}]
            set tracks [$grid getGridX]
        }
        set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        if {($position - [lindex $tracks 0]) % $step} {
            incr off
        }
    }
}
figure "lane pins off track" $off "0" [expr {$off == 0}]

# Gather banks beside the crossbar, pins facing the spine's centre line
# Bank b stands in the quadrant of lane b div 2, west column MY and east column R0.
set centre [expr {([$west_lane xMax] + [$east_lane xMin]) / 2}]
set middle [expr {([$west_lane yMax] + [$north_lane yMin]) / 2}]
set banks 0
set wrong 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    incr banks
    regexp {^u_bank(\d+)/} [$inst getName] -> bank
    lassign [dict get $lane_corners u_lane[expr {$bank / 2}]] column row
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= $centre}]
    set south [expr {[$box yMax] <= $middle}]
    set orientation [expr {$west ? "MY" : "R0"}]
    set clock [[$inst findITerm clk] getBBox]
    set facing [expr {$west ? [$clock xMax] == [$box xMax] : [$clock xMin] == [$box xMin]}]
    if {$west != ($column eq "west") || $south != ($row eq "south") || [$inst getOrient] ne $orientation || !$facing} {
        puts "$check_prefix [$inst getName] stands [$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]])"
        incr wrong
    }
}
figure "gather banks" $banks "8" [expr {$banks == 8}]
figure "banks off their quadrant or side" $wrong "0" [expr {$wrong == 0}]

# Pin sides
# The NoC pins run west to east in the router's bit order on the south edge of the spine, with
# the clock between the two streams. The sideband and scan pins sit on the west edge in the
# channel.
set order {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend order "s_axis_tdata\[$bit\]"
}
lappend order s_axis_tlast s_axis_tvalid s_axis_tready clk m_axis_tready m_axis_tvalid m_axis_tlast
for {set bit 0} {$bit < 256} {incr bit} {
    lappend order "m_axis_tdata\[$bit\]"
}
set previous -1
set misplaced 0
foreach name $order {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] != [$die yMin] || $x <= $previous || $x < [$west_lane xMax] || $x > [$east_lane xMin]} {
        puts "$check_prefix $name is out of the south row at ([microns $x], [microns [$box yMin]])"
        incr misplaced
    }
    set previous $x
}
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_offset [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $centre)}]]
figure "NoC pins out of order or side" $misplaced "0" [expr {$misplaced == 0}]
figure "clk from spine centre um" [format "%.3f" $clock_offset] "at most 1" [expr {$clock_offset <= 1.0}]
set misplaced 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(tc_|rst_n|scan_)} [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] != [$die xMin] || [$box yMin] < [$west_lane yMax] || [$box yMax] > [$north_lane yMin]} {
        puts "$check_prefix [$bterm getName] is off the west edge of the channel"
        incr misplaced
    }
}
figure "sideband and scan pins off side" $misplaced "0" [expr {$misplaced == 0}]

# Lane chains joined to the cluster's scan ports
# Chains 0 to 15 run through the lanes, four each, and the cluster's own chains follow them.

# List the loads of a net, seen through any repair buffers, as instance/pin and port names
proc loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                lappend found [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend further [$output getNet]
                        }
                    }
                } else {
                    lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set nets $further
    }
    return $found
}

set unjoined 0
for {set chain 0} {$chain < $scan_first_chain} {incr chain} {
    set lane u_lane[expr {$chain / 4}]
    set lane_chain [expr {$chain % 4}]
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set output [[[$block findInst $lane] findITerm "scan_out\[$lane_chain\]"] getNet]
    if {$input eq "NULL" || $output eq "NULL" ||
        "$lane/scan_in\[$lane_chain\]" ni [loads $input] || "scan_out\[$chain\]" ni [loads $output]} {
        puts "$check_prefix chain $chain does not run through $lane chain $lane_chain"
        incr unjoined
    }
}
figure "lane chains not joined" $unjoined "0" [expr {$unjoined == 0}]

# Limits of the common checks
# Signals route up to M7, and the supply pins are the M9 straps of the mesh.
set top_routing_layer M7
set supply_pin_layer M9
set scan_chain_count 20
set scan_count_name "scan ports"
set own_chain_name "cluster chain"
