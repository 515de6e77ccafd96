# Floorplan and scan check

source flow/load.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# Listed misses
# A level may list a target as a miss by its figure's name. A listed target still prints its
# figure and a miss, and does not fail the check. A listed target that is met fails, so that
# the list is kept up to date.
set listed_misses {}
set listed 0

proc figure {name value limit pass} {
    set state [expr {$pass ? "pass" : "FAIL"}]
    if {[dict exists $::listed_misses $name]} {
        set state [expr {$pass ? "FAIL (listed as a miss, but met: remove it from the list)" : "miss, listed"}]
        set pass [expr {!$pass}]
        incr ::listed
    }
    puts [format "%s %-32s %-22s %-24s %s" $::check_prefix $name $value $limit $state]
    if {!$pass} {
        incr ::failures
    }
}

# Report a figure that has no target
proc information {name value} {
    puts [string trimright [format "%s %-32s %-22s %s" $::check_prefix $name $value "no target"]]
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Check the level's own floorplan
source flow/$design/floorplan_targets.tcl

# Routing and supply pin layers
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
figure "flow signal and clock layers" "$signal_layers $clock_layers" "up to $top_routing_layer" \
    [expr {[string match *$top_routing_layer $signal_layers] && [string match *$top_routing_layer $clock_layers]}]
figure "supply pin layers" $supply_layers $supply_pin_layer [expr {$supply_layers eq $supply_pin_layer}]

# Follow-pin rails clear of the macros
# Rows that a macro overlaps are cut, so the rails that remain end at a macro's side edges and
# run past its lower and upper edges. A rail on M1 or M2 that overlaps a macro's outline, or
# comes within the layer's spacing of it, lies on or beside the macro's own shapes there.
set rail_misses {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getName] ni {M1 M2}} continue
            set spacing [$layer getSpacing]
            foreach inst $macros {
                set outline [$inst getBBox]
                set gap_x [expr {max([$outline xMin] - [$box xMax], [$box xMin] - [$outline xMax])}]
                set gap_y [expr {max([$outline yMin] - [$box yMax], [$box yMin] - [$outline yMax])}]
                if {$gap_x < 0 && $gap_y < $spacing} {
                    lappend rail_misses [format "%s %s at y %.3f beside %s" [$net getName] \
                        [$layer getName] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName]]
                }
            }
        }
    }
}
foreach miss [lrange $rail_misses 0 9] {
    puts "$check_prefix rail $miss"
}
figure "rails on or beside a macro" [llength $rail_misses] "0" [expr {[llength $rail_misses] == 0}]

# Vt mix of the level's own cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
figure "SLVT share of cells" [format "%.1f%%" [expr {100.0 * $slvt / $cells}]] "at most 25%" \
    [expr {$slvt <= 0.25 * $cells}]

# Scan chains
# Each chain of the level's own flops runs from scan_in to scan_out through SI and QN, and
# through any buffers or inverters that repair put between them. Every flop must be on exactly
# one chain. Chains below the level's first own chain run through its partitions, and the level's
# targets check how they are joined.
proc next_on_chain {net chain} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    return end
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend further [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}

# Count flops with and without scan
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[string match SDF* [$master getName]]} {
        incr flops
    } else {
        incr plain
    }
}
figure "flops without scan" $plain "0" [expr {$plain == 0}]

# Walk the own chains
set first_chain [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
set chain_count [llength [get_ports scan_in*]]
set lengths {}
set seen {}
set broken 0
for {set chain $first_chain} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set step ""
    while {$net ne "NULL"} {
        set step [next_on_chain $net $chain]
        if {$step eq "" || $step eq "end" || [dict exists $seen [$step getName]]} break
        dict set seen [$step getName] $chain
        incr length
        set net [[$step findITerm QN] getNet]
    }
    if {$step ne "end"} {
        puts "$check_prefix chain $chain breaks after $length flops"
        incr broken
    }
    lappend lengths $length
}
figure $scan_count_name $chain_count $scan_chain_count [expr {$chain_count == $scan_chain_count}]
figure "broken ${own_chain_name}s" $broken "0" [expr {$broken == 0}]
figure "$own_chain_name lengths" [join $lengths /] "within one" \
    [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
figure "flops on no chain" [expr {$flops - [dict size $seen]}] "0" [expr {$flops == [dict size $seen]}]

# Summary
if {$failures} {
    puts "$check_prefix $failures targets missed"
    exit 1
}
if {$listed} {
    puts "$check_prefix every target met but $listed listed [expr {$listed == 1 ? "miss" : "misses"}]"
} else {
    puts "$check_prefix every target met"
}
