# Clock tree

source flow/backend.tcl
read_stage 6_place.odb
read_sdc constraints/$design.func.sdc
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Take the SRAM and partition clock pins off the tree builder
# The builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers around them, and the hold repair would pay for the difference. They are hung on
# the register tree once it is built. Partitions get a branch of their own after the tree,
# because the builder balances them with delay chains that share nothing with the register
# tree, and the derates on those chains then cost every path between them.
set sram_clock_pins {}
set partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] in $partitions} {
        lappend partition_clock_pins $iterm
    } elseif {[$master isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm [concat $sram_clock_pins $partition_clock_pins] {
    $iterm disconnect
}
puts "Clock tree: [llength $sram_clock_pins] SRAM and [llength $partition_clock_pins] partition clock pins taken off the tree"

# Build the tree
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_macro_cluster_size \
    -macro_clustering_max_diameter $clock_macro_cluster_diameter -repair_clock_nets

# Tell whether a clock net comes from the clock port through buffers alone
proc ungated {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

# Find the leaves of the register tree
# A leaf is a tree buffer that drives register clock pins directly and sits behind no clock
# gate, so an SRAM fed beside it runs whenever the clock does.
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
            [ungated [$iterm getNet]]} {
            dict set leaves [$driver getInst] [lrange [$driver getAvgXY] 1 2]
        }
    }
}
puts "Clock tree: [dict size $leaves] leaf buffers drive registers"

# Give each SRAM a leaf buffer of its own
# The buffer copies the nearest leaf, stands at the SRAM's clock pin and hangs on that leaf's
# branch, so the SRAM is clocked with the registers around it. An SRAM clock pin loads a
# leaf as much as twenty registers do, so sharing a leaf would make it late.
set index 0
foreach iterm $sram_clock_pins {
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set nearest ""
    set best 0
    dict for {leaf place} $leaves {
        lassign $place x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set branch [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s on its own %s from %s, whose leaf is %.1f um away" \
        [[$iterm getInst] getName] [[$nearest getMaster] getName] [$branch getName] \
        [ord::dbu_to_microns $best]]
    incr index
}
# Move stray registers to the nearest leaf of their branch
# The builder's clusters can leave a register far from its leaf buffer (63 um in one run),
# and that wire alone broke the clock slew limit at the typical corner. A register farther
# from its leaf than the cluster diameter moves to the nearest leaf of the free register tree,
# or, behind a clock gate, to the nearest leaf of the same gate. In release 1.2 the cluster's
# NoC lane-data registers, spread along the spine behind one gate, kept one 103 um from its
# leaf once the gather banks had moved, and read 106 ps of clock slew at TT.
proc move_strays {leaves reach} {
    set moved 0
    dict for {leaf place} $leaves {
        lassign $place leaf_x leaf_y
        set net [[$leaf findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isClocked]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            lassign [lrange [$iterm getAvgXY] 1 2] x y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance <= $reach} continue
            set nearest $leaf
            set best $distance
            dict for {other other_place} $leaves {
                lassign $other_place other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $best} {
                    set nearest $other
                    set best $other_distance
                }
            }
            if {$nearest eq $leaf} continue
            $iterm disconnect
            $iterm connect [[$nearest findITerm Y] getNet]
            puts [format "Clock tree: %s moved from %s (%.1f um) to %s (%.1f um)" \
                [[$iterm getInst] getName] [$leaf getName] [ord::dbu_to_microns $distance] \
                [$nearest getName] [ord::dbu_to_microns $best]]
            incr moved
        }
    }
    return $moved
}
set reach [ord::microns_to_dbu $clock_cluster_diameter]
set moved [move_strays $leaves $reach]
puts "Clock tree: $moved stray registers moved to a nearer leaf"

# Find the leaves behind each clock gate
# A gated leaf is a tree buffer that drives register clock pins, below a clock gate's output
# through buffers alone.
proc gate_output {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}
set gated_leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
            ![ungated [$iterm getNet]]} {
            set gate [[gate_output [$iterm getNet]] getName]
            dict set gated_leaves $gate [$driver getInst] [lrange [$driver getAvgXY] 1 2]
        }
    }
}
set moved 0
dict for {gate gate_leaves} $gated_leaves {
    incr moved [move_strays $gate_leaves $reach]
}
puts "Clock tree: $moved stray registers behind [dict size $gated_leaves] clock gates moved to a nearer leaf of their gate"

repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# List the register clock pins that a clock net reaches through buffers
proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend sinks {*}[register_sinks $next]
            }
        } elseif {[$iterm isClocked]} {
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

# Give the mean clock arrival of some pins, slow and fast
proc mean_arrival {pins} {
    set slow 0.0
    set fast 0.0
    foreach pin $pins {
        set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
        set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    }
    return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

# Clock the partitions early and delay the register tree to match them
if {[llength $partition_clock_pins]} {
    source flow/$design/clock_trunk.tcl
}

# Delay the clock gates whose registers are clocked early
# The builder balances the gates against the free registers by whole buffers and can leave a
# gate's branch a buffer early at both corners. A buffer in front of such a gate moves its
# registers back to the others' arrival, which the scan and port hold paths need.
lassign $gate_early_limit slow_limit fast_limit
for {set pass 0} {$pass < 4} {incr pass} {
    lassign [mean_arrival [sta::all_registers -clock_pins]] slow_mean fast_mean
    set delayed 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL" || ![llength [set sinks [register_sinks $gated]]]} continue
        lassign [mean_arrival $sinks] slow fast
        if {$slow_mean - $slow > $slow_limit && $fast_mean - $fast > $fast_limit} {
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $gate_delay_buffer -load_pins [get_pins [$inst getName]/CLK] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clkbuf_gate_${pass}_$delayed -net_name clknet_gate_${pass}_$delayed
            incr delayed
        }
    }
    puts [format "Clock tree: registers at %.1f ps slow, %.1f ps fast, %d gates delayed" \
        $slow_mean $fast_mean $delayed]
    if {!$delayed} break
    estimate_parasitics -placement
}
detailed_placement

# Scan chains in clock-tree order, with the ports buffered again and the cells legalized
source flow/scan_reorder.tcl
buffer_bare_ports
global_connect
detailed_placement

# Read the constraints again against the built tree
# Port budgets count from the registers' mean clock arrival, which exists only now.
estimate_parasitics -placement
set clock_tree_built 1
read_sdc constraints/$design.func.sdc
free_scan_enable
estimate_parasitics -placement
report_stage cts_tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
if {[info exists noc_hold_inputs]} {
    source flow/noc_hold.tcl
}
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports

# Join new cells to the supply nets and legalize
global_connect
detailed_placement
check_placement -verbose

write_db $build_dir/7_cts.odb

estimate_parasitics -placement
report_stage cts
report_design_area
