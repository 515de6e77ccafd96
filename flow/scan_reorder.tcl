# Scan chain order by clock-tree leaf
# Sourced in the clock tree stage, after the tree, the gate-delay buffers and detailed
# placement, and before timing repair, so that hold repair sees the links as they stay.
# Placement stitched the chains along a serpentine through the whole block, and most of its
# links joined registers on different leaf buffers. Such a link is timed with the derates on
# both clock branches below the last cell they share, which cost it a hold buffer even at no
# skew. Here the scan flops are grouped by the cell that drives their clock pin (a leaf
# buffer, or a clock gate that drives registers itself), each group is ordered by location,
# and the groups are joined in location order along the tree: gate by gate and parent by
# parent, so that consecutive groups share as much of the clock path as they can.
# The path is cut into as many chains as before, with lengths within one flop, between the
# same ports. Buffers left driving nothing once the old links are taken off are removed, and
# the caller buffers the ports that this leaves bare.

# Group the scan flops by the driver of their clock net
set groups [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
    if {$driver eq "NULL"} {
        error "Scan order: [$inst getName] has no clock driver"
    }
    dict lappend groups [$driver getInst] $inst
    incr flop_count
}

# Find the cell that clocks a clock-tree cell, or ROOT at the clock port
proc scan_clock_parent {inst} {
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ROOT
    }
    set driver [[$iterm getNet] getFirstOutput]
    return [expr {$driver eq "NULL" ? "ROOT" : [$driver getInst]}]
}

# Build the tree above the groups
# A link between two registers is timed with the derates on the clock path below the last cell
# that the two share, so groups that hang on one parent follow each other.
set children [dict create]
set seen [dict create]
dict for {leaf members} $groups {
    set node $leaf
    while {$node ne "ROOT" && ![dict exists $seen $node]} {
        dict set seen $node 1
        set parent [scan_clock_parent $node]
        dict lappend children $parent $node
        set node $parent
    }
}

# Sum the locations of the flops under each node
proc scan_weigh {node} {
    global children groups weight
    set sum_x 0
    set sum_y 0
    set count 0
    if {[dict exists $groups $node]} {
        foreach inst [dict get $groups $node] {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {[dict exists $children $node]} {
        foreach child [dict get $children $node] {
            lassign [scan_weigh $child] x y n
            incr sum_x $x
            incr sum_y $y
            incr count $n
        }
    }
    dict set weight $node [list $sum_x $sum_y $count]
    return [list $sum_x $sum_y $count]
}
set weight [dict create]
scan_weigh ROOT

# Walk the tree from the clock port, nearest branch first, and each group nearest flop first
# Within a group the walk starts at the flop nearest the last one placed, and a node's branches
# are taken in turn by the distance of their centres from the last flop placed.
proc scan_walk {node} {
    global children groups weight order last_x last_y
    set flops [expr {[dict exists $groups $node] ? [dict get $groups $node] : {}}]
    while {[llength $flops]} {
        set best_index 0
        set best_distance -1
        set index 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best_index $index
            }
            incr index
        }
        set inst [lindex $flops $best_index]
        set flops [lreplace $flops $best_index $best_index]
        lappend order $inst
        lassign [$inst getLocation] last_x last_y
    }
    set branches [expr {[dict exists $children $node] ? [dict get $children $node] : {}}]
    while {[llength $branches]} {
        set best_index 0
        set best_distance -1
        set index 0
        foreach branch $branches {
            lassign [dict get $weight $branch] sum_x sum_y count
            set distance [expr {abs($sum_x / $count - $last_x) + abs($sum_y / $count - $last_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best_index $index
            }
            incr index
        }
        set branch [lindex $branches $best_index]
        set branches [lreplace $branches $best_index $best_index]
        scan_walk $branch
    }
}
set order {}
set last_x 0
set last_y 0
scan_walk ROOT
if {[llength $order] != $flop_count} {
    error "Scan order: [llength $order] flops ordered of $flop_count"
}

# Take every scan input off its old link
foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
        $si disconnect
    }
}

# Remove buffers and inverters that now drive nothing, the ports' own buffers excepted
# A removed cell's input net can lose its last load in turn, so this repeats.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master] || [string match portbuf_* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
        set input [$inst findITerm A]
        set input_net [$input getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr removed
        set again 1
    }
}

# Find the net that a scan input port feeds into the block: behind the port's own buffer if it
# has one, else the port's net
proc scan_head_net {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match portbuf_* [$inst getName]]} {
            set inner [[$inst findITerm Y] getNet]
            if {$inner ne "NULL"} {
                return $inner
            }
        }
    }
    return $net
}

# The pin that a scan output port takes its chain from: the input of the port's own buffer if
# it has one, else the port itself
proc scan_tail_pin {bterm} {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match portbuf_* [[$driver getInst] getName]]} {
            return [[$driver getInst] findITerm A]
        }
    }
    return $bterm
}

# Stitch the chains in the new order
set first_chain [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
set chains [expr {[llength [get_ports scan_in*]] - $first_chain}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $flop_count / $chains}]
    set last [expr {($chain + 1) * $flop_count / $chains - 1}]
    set port [expr {$first_chain + $chain}]
    set previous [scan_head_net $block [$block findBTerm "scan_in\[$port\]"]]
    set crossings 0
    set previous_leaf ""
    foreach inst [lrange $order $first $last] {
        [$inst findITerm SI] connect $previous
        set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr crossings
        }
        set previous_leaf $leaf
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_QN"]
            $qn connect $previous
        }
    }
    set tail [scan_tail_pin [$block findBTerm "scan_out\[$port\]"]]
    set old [$tail getNet]
    if {$old ne $previous} {
        if {$old ne "NULL"} {
            $tail disconnect
        }
        $tail connect $previous
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    lappend lengths [expr {$last - $first + 1}]
    puts "Scan order: chain $port has [expr {$last - $first + 1}] flops, $crossings links between leaves"
}
puts "Scan order: $flop_count flops in [dict size $groups] leaf groups, $removed cells left without loads removed"
