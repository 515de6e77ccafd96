# Flat timing across both levels

source flow/platform.tcl
suppress_msg 1212

# Name an input from the environment, or its default, and require the file
proc input_file {name default} {
    set file [expr {[info exists ::env($name)] ? $::env($name) : $default}]
    if {![file isfile $file]} {
        error "flat timing: $name $file not found"
    }
    puts "Flat timing: $name $file"
    return $file
}

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$level ni {flat lane cluster} || $mode ni {func shift} || $corner ni $corners} {
    error "flat timing: LEVEL must be flat, lane or cluster, MODE func or shift, CORNER one of $corners"
}
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
if {[info exists ::env(LANE_INSTANCES)]} {
    set lane_instances $::env(LANE_INSTANCES)
}
puts "Flat timing: $level, $mode mode, $corner"

# Read the cells of one corner
foreach flavour $flavours {
    foreach file [cell_libraries $corner $flavour] {
        read_liberty $file
    }
}
foreach file [cell_libraries $corner RVT] {
    if {[regexp {_(INVBUF|SEQ)_} $file]} {
        read_liberty $file
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_liberty [macro_lib $macro $corner]
}

# Read the netlists and link
# Black boxes are refused, so a lane netlist without the bcg_lane module stops the link.
if {$level eq "lane"} {
    read_verilog [input_file LANE_NETLIST build/bcg_lane/final.v]
    link_design -no_black_boxes bcg_lane
} else {
    if {$level eq "flat"} {
        read_verilog [input_file LANE_NETLIST build/bcg_lane/final.v]
    } else {
        set lane_view_dir [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "build/bcg_lane/views"}]
        read_liberty [input_file LANE_VIEW $lane_view_dir/bcg_lane_$corner.lib]
    }
    read_verilog [input_file CLUSTER_NETLIST build/bcg_cluster/final.v]
    link_design -no_black_boxes bcg_cluster
}

# Check the lane instances
if {$level ne "lane"} {
    set found [get_cells -filter "ref_name == bcg_lane" *]
    if {[llength $found] != [llength $lane_instances]} {
        error "flat timing: the cluster holds [llength $found] bcg_lane instances, not [llength $lane_instances]"
    }
    foreach lane $lane_instances {
        set cell [get_cells -quiet $lane]
        if {$cell eq "" || [get_property $cell ref_name] ne "bcg_lane"} {
            error "flat timing: $lane is not a bcg_lane instance of the cluster"
        }
        if {$level eq "flat" && ![get_property $cell is_hierarchical]} {
            error "flat timing: $lane is not expanded from the lane netlist"
        }
    }
    puts "Flat timing: lanes [join $lane_instances {, }]"
}

# Read the extracted parasitics
if {$level eq "lane"} {
    read_spef [input_file LANE_SPEF build/bcg_lane/final.spef]
} else {
    read_spef [input_file CLUSTER_SPEF build/bcg_cluster/final.spef]
}
if {$level eq "flat"} {
    set lane_spef [input_file LANE_SPEF build/bcg_lane/final.spef]
    foreach lane $lane_instances {
        read_spef -path $lane $lane_spef
    }
}

# Read the constraints of the mode
# The port budgets count from the registers' clock arrival on the built tree. Each level's
# functional mode holds scan_en low, as sign-off does.
set clock_tree_built 1
if {$mode eq "func"} {
    set scan_held 1
}
if {$level eq "lane"} {
    read_sdc [input_file LANE_SDC constraints/bcg_lane.$mode.sdc]
} elseif {$level eq "cluster"} {
    read_sdc [input_file CLUSTER_SDC constraints/bcg_cluster.$mode.sdc]
} else {
    # Hide the lanes' registers while the budgets find the mean clock arrival
    # The cluster is signed off with the lanes as macros, so its budgets count from its own
    # registers. The lanes' registers are clocked later and would move that mean.
    rename ::sta::all_registers ::sta::all_registers_with_lanes
    proc ::sta::all_registers {args} {
        set own {}
        foreach object [::sta::all_registers_with_lanes {*}$args] {
            if {[lindex [split [get_full_name $object] /] 0] ni $::lane_instances} {
                lappend own $object
            }
        }
        return $own
    }
    set failed [catch {read_sdc [input_file CLUSTER_SDC constraints/bcg_cluster.$mode.sdc]} message]
    rename ::sta::all_registers {}
    rename ::sta::all_registers_with_lanes ::sta::all_registers
    if {$failed} {
        error $message
    }

    # Derate the lane SRAMs as the lane's constraints do
    # The cluster's constraints name only the gather banks, since the lanes are macros there.
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
}
foreach key [array names ::clock_arrival::chosen] {
    regexp {^[^,]*,(.*)$} $key -> reference
    puts "Flat timing: budgets count from $reference"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Require every loaded net annotated
# A net without parasitics would be timed as an ideal wire. Extraction writes nothing for a
# net without loads, so such drivers are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated 0
set partial 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "flat timing: driver $name of the annotation report not found"
        }
        set loads 0
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
        if {$loads} {
            incr $section
            if {[set $section] <= 10} {
                set missing [dict get {unannotated "all its" partial "some of its"} $section]
                puts "Flat timing: $name lacks parasitics to $missing $loads loads"
            }
        }
    } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
        # A load that the partly annotated driver above misses
    } elseif {[string trim $line] ne ""} {
        error "flat timing: annotation report line not understood: $line"
    }
}
if {$section ne "partial"} {
    error "flat timing: parasitic annotation report not understood"
}
puts "figure unannotated_drivers $unannotated"
puts "figure partial_drivers $partial"
if {$unannotated || $partial} {
    error "flat timing: $unannotated loaded drivers without parasitics and $partial with some loads missing"
}

# Require endpoints
set endpoints [sta::endpoint_count]
puts "figure endpoints $endpoints"
if {$endpoints == 0} {
    error "flat timing: no timing endpoints"
}

# Report the level's worst slack, total negative slack and violating endpoints
foreach {check side} {setup max hold min} {
    puts [format "figure %s_all_worst %.1f" $check [worst_slack -$side]]
    puts [format "figure %s_all_total %.1f" $check [total_negative_slack -$side]]
    puts "figure ${check}_all_violating [sta::endpoint_violation_count $side]"
}

# Report the worst path of a group, and give its slack, startpoint and endpoint
# A group without paths fails, since the part of the design that it names was not timed. The
# paths found are reported as they are, since report_checks would search for them again.
proc report_group {check side group args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        error "flat timing: no $check path $group"
    }
    set worst [lindex $ends 0]
    set result [list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
    puts "Flat timing: worst $check path $group"
    set options {-format full_clock_expanded}
    sta::parse_report_path_options report_checks options full 0
    sta::report_path_ends [list $worst]
    return $result
}

# Collect the registers and SRAMs of one lane, of all lanes, or of the whole level
proc sequential_cells {{where all}} {
    set cells {}
    foreach cell [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]] {
        set top [lindex [split [get_full_name $cell] /] 0]
        if {$where eq "all" || $where eq $top || ($where eq "lanes" && $top in $::lane_instances)} {
            lappend cells $cell
        }
    }
    return $cells
}

# Collect the endpoints of one lane, of all lanes, of the cluster outside them, or of cells
# Clock gate enables are endpoints too, so the endpoints are taken from the timer and not from
# the registers.
proc endpoint_pins {where} {
    set pins {}
    foreach pin [sta::endpoints] {
        set name [get_full_name $pin]
        set top [lindex [split $name /] 0]
        switch $where {
            cells {set keep [string match */* $name]}
            lanes {set keep [expr {$top in $::lane_instances}]}
            cluster {set keep [expr {$top ni $::lane_instances}]}
            default {set keep [expr {$top eq $where}]}
        }
        if {$keep} {
            lappend pins $pin
        }
    }
    return $pins
}

# Time the path groups
# Inside a lane means from its registers and SRAMs to its own endpoints. A path into or out of
# a lane crosses its ports, which in the lane alone are its inputs and outputs.
foreach {check side} {setup max hold min} {
    if {$level eq "lane"} {
        set inside [lindex [report_group $check $side "inside the lane" -from [sequential_cells] \
            -to [endpoint_pins cells]] 0]
        set into [lindex [report_group $check $side "into the lane" -from [all_inputs]] 0]
        set out [lindex [report_group $check $side "out of the lane" -to [all_outputs]] 0]
    } else {
        set inputs {}
        set outputs {}
        foreach lane $lane_instances {
            lappend inputs {*}[get_pins -filter "direction == input" $lane/*]
            lappend outputs {*}[get_pins -filter "direction == output" $lane/*]
        }
        if {$level eq "flat"} {
            # Search all lanes at once, and each alone if the worst path joins two of them
            lassign [report_group $check $side "inside the lanes" -from [sequential_cells lanes] \
                -to [endpoint_pins lanes]] inside start end
            if {[lindex [split $start /] 0] ne [lindex [split $end /] 0]} {
                set inside {}
                foreach lane $lane_instances {
                    lappend inside [lindex [report_group $check $side "inside $lane" \
                        -from [sequential_cells $lane] -to [endpoint_pins $lane]] 0]
                }
                set inside [tcl::mathfunc::min {*}$inside]
            }
            set into [lindex [report_group $check $side "into a lane" -through $inputs] 0]
            set out [lindex [report_group $check $side "out of a lane" -through $outputs] 0]
        } else {
            set into [lindex [report_group $check $side "into a lane" -to $inputs] 0]
            set out [lindex [report_group $check $side "out of a lane" -through $outputs] 0]
        }
    }
    if {$level ne "cluster"} {
        puts [format "figure %s_inside_worst %.1f" $check $inside]
    }
    puts [format "figure %s_into_worst %.1f" $check $into]
    set into_worst($check) $into
    puts [format "figure %s_out_worst %.1f" $check $out]
}

# Time the cluster's own paths in the flat netlist
# Every path that ends outside the lanes, with those that enter a lane, is what the cluster
# alone times through the lane views.
if {$level eq "flat"} {
    set cluster_ends [endpoint_pins cluster]
    foreach {check side} {setup max hold min} {
        set worst [lindex [report_group $check $side "ending in the cluster" -to $cluster_ends] 0]
        set worst [expr {min($worst, $into_worst($check))}]
        puts [format "figure %s_cluster_worst %.1f" $check $worst]
    }
}
puts "Flat timing: done"
