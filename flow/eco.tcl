# Routed hold repair (ECO), first step: choose the cells
#
# Hold is repaired at global route against estimated wires, and routing moved some of the
# shortest paths by up to 11 ps in the cluster and 31 ps in the lane. This step times the routed database on its
# extracted wires and slows each path that is short of hold by moving cells on it to a
# slower Vt flavour of the same footprint (SLVT to LVT, LVT to RVT). No cell moves and no
# pin changes shape, so the routing stays as it is. A first version inserted buffers and
# routed their nets again; the router then started over on every net of the die.
#
# Extraction drops the router's patches from the database in memory, so this step writes
# only the list of cells, and eco_apply.tcl moves them on the routed database as written.

source flow/backend.tcl

# Time as sign-off does, with the scan inputs' own repair margin left out, and the scan
# enable free as in every repair of the flow, so that both modes' hold paths are seen
unset -nocomplain scan_input_hold_margin

read_stage 9_detail_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Hold target on the extracted wires, ps
# The flow's extraction read the routed misses within 0.2 ps of sign-off's.
set eco_hold_target 3
# Setup slack at the slow corner that a path through a swapped cell keeps, ps
set eco_setup_reserve 10
set eco_round_limit 20

# Time the routed wires
extract_routed $build_dir/reports/eco_routed.spef
set clock_tree_built 1
read_sdc constraints/$design.func.sdc
free_scan_enable
report_stage eco_routed

# The slower twin of a cell, with the same pins in the same places, or nothing
proc slower_master {master} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
        return ""
    }
    set twin [$::db findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        return ""
    }
    foreach mterm [$master getMTerms] {
        set other [$twin findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return ""
        }
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set other_boxes {}
        foreach mpin [$other getMPins] {
            foreach box [$mpin getGeometry] {
                lappend other_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $boxes] ne [lsort $other_boxes]} {
            return ""
        }
    }
    return $twin
}

# Worst setup slack of the paths through a cell's outputs at the slow corner, ps
proc setup_through {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach path_end [find_timing_paths -path_delay max -through $pin -scenes [lindex $::corners 0]] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
    }
    return $worst
}

# Endpoints short of the target at any corner, with the cells of their worst path
# A path lists its pins from the endpoint back to the clock source.
# The cells run from the endpoint back to the launching register, which comes last.
proc short_endpoints {} {
    set ends [dict create]
    foreach corner $::corners {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $::eco_hold_target \
                -group_path_count 1000 -endpoint_path_count 1] {
            set end [get_full_name [$path_end pin]]
            set cells {}
            foreach pin [[$path_end path] pins] {
                if {[get_full_name $pin] eq $end} continue
                # A port has no cell, and a cell's name in the database keeps its escapes
                if {[$pin is_top_level_port]} continue
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
                lappend cells $inst
                # The clock tree behind the launching register is never touched
                if {[[$inst getMaster] isSequential]} break
            }
            dict set ends $end $cells
        }
    }
    return $ends
}

# Slow each short path by one cell a round, nearest the endpoint first
set swapped {}
for {set round 1} {$round <= $eco_round_limit} {incr round} {
    set ends [short_endpoints]
    if {![dict size $ends]} break
    set progress 0
    dict for {end cells} $ends {
        foreach inst $cells {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set on_clock 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set on_clock [expr {$on_clock || [$iterm isOutputSignal]}]
                }
            }
            if {$on_clock} continue
            set twin [slower_master $master]
            if {$twin eq ""} continue
            set before [setup_through $inst]
            $inst swapMaster $twin
            set after [setup_through $inst]
            if {$after < $eco_setup_reserve && $after < $before} {
                $inst swapMaster $master
                puts [format "ECO: %s kept for %s, setup through it would fall from %.1f to %.1f ps" \
                    [$inst getName] $end $before $after]
                continue
            }
            lappend swapped [list [$inst getName] [$master getName] [$twin getName] $end]
            puts "ECO: [$inst getName] [$master getName] to [$twin getName] for $end"
            set progress 1
            break
        }
    }
    if {!$progress} break
}
puts "ECO: [llength $swapped] cells moved to a slower flavour"

# Every corner must meet hold, and the target is reported where it was not reached
set short {}
foreach corner $corners {
    set slack [worst_slack -min -scene $corner]
    puts [format "ECO: worst hold slack at %s %.1f ps" $corner $slack]
    if {$slack < 0} {
        lappend short [format "%s %.1f ps" $corner $slack]
    }
}
if {[llength $short]} {
    foreach corner $corners {
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded
    }
    error "ECO: hold still missed after $round rounds: [join $short {, }]"
}
if {[dict size [short_endpoints]]} {
    puts "ECO: WARNING [dict size [short_endpoints]] endpoints meet hold but not the target of $eco_hold_target ps"
}

set cell_list [open $build_dir/10_eco_cells.txt w]
puts $cell_list "# Cells moved to a slower flavour by the routed hold repair, written by flow/eco.tcl"
puts $cell_list "# cell, from, to, endpoint"
foreach row $swapped {
    puts $cell_list [join $row " "]
}
close $cell_list

# Timing with the cells moved, on the wires as routed
report_stage eco
report_design_area
