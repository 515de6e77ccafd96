# Hand-off view check

source flow/platform.tcl
suppress_msg 1212

# Name an input from the environment, or its default, and require the file
proc input_file {name default} {
    set file [expr {[info exists ::env($name)] ? $::env($name) : $default}]
    if {![file isfile $file]} {
        error "views check: $name $file not found"
    }
    puts "Views check: $name $file"
    return $file
}

set side $::env(SIDE)
set corner $::env(CORNER)
if {$side ni {own view} || $corner ni $corners} {
    error "views check: SIDE must be own or view, CORNER one of $corners"
}
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/views_check"}]
puts "Views check: $side side, $corner"

# Set the port groups and their budgets outside the cluster
set period 1111
set groups {noc_input noc_output sideband scan}
set group_ports(noc_input) {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}
set group_ports(noc_output) {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}
set group_ports(sideband) {tc_done tc_brk_irq rst_n}
set group_ports(scan) {scan_en scan_in[*] scan_out[*]}
set budget(noc_input) [expr {0.65 * $period}]
set budget(noc_output) [expr {0.65 * $period}]
set budget(sideband) 500
set budget(scan) [expr {0.30 * $period}]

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

if {$side eq "own"} {
    # Read the routed cluster as its view session did
    # The database is read rather than the netlist, because the sign-off procedure leaves the
    # macros out of the mean clock arrival only when it finds them in a database. From the
    # netlist it would choose another reference register.
    if {[info commands read_db] eq ""} {
        error "views check: the own side reads a database, so run it in openroad"
    }
    read_liberty [macro_lib fakeram7_256x32]
    read_liberty [input_file LANE_VIEW $build_dir/bcg_lane/views/bcg_lane_$corner.lib]
    read_db [input_file CLUSTER_DB $build_dir/bcg_cluster/final.odb]
    read_spef [input_file CLUSTER_SPEF $build_dir/bcg_cluster/final.spef]

    # Read the constraints that the view was written from
    set clock_tree_built 1
    read_sdc [input_file CLUSTER_SDC $build_dir/bcg_cluster/views/bcg_cluster_$corner.sdc]

    # Give the reference register and its clock arrival
    # The maximum delays count from its late arrival and the minimum ones from its early one.
    set chosen [array names ::clock_arrival::chosen]
    if {[llength $chosen] != 1} {
        error "views check: the constraints chose [llength $chosen] reference registers, not one"
    }
    set reference $::clock_arrival::chosen([lindex $chosen 0])
    puts "Views check: budgets count from [get_full_name $reference]"
    puts [format "figure reference_late %.2f" [get_property $reference arrival_max_rise]]
    puts [format "figure reference_early %.2f" [get_property $reference arrival_min_rise]]
} else {
    # Read the reference arrival that the own session of this corner found
    set own_file [input_file OWN_RESULT $work_dir/own_$corner.txt]
    set channel [open $own_file]
    set own_lines [split [read $channel] \n]
    close $channel
    if {"Views check: own side, $corner" ni $own_lines || "Views check: done" ni $own_lines} {
        error "views check: $own_file is not a finished own session at $corner"
    }
    foreach line $own_lines {
        if {[regexp {^figure reference_(late|early) (-?\d+\.\d+)$} $line -> which value]} {
            set arrival($which) $value
        }
    }
    if {![info exists arrival(late)] || ![info exists arrival(early)]} {
        error "views check: $own_file gives no reference arrival"
    }
    set latency_file [input_file LATENCY_FILE $build_dir/bcg_cluster/views/bcg_cluster_$corner.latency]
    set channel [open $latency_file]
    set mean [string trim [read $channel]]
    close $channel
    puts "Views check: reference arrival $arrival(late) ps late, $arrival(early) ps early,\
        mean register arrival of the view $mean ps"

    # Read the view
    set view_file [input_file VIEW_FILE $build_dir/bcg_cluster/views/bcg_cluster_$corner.lib]
    read_liberty $view_file
    set cell [get_lib_cells -quiet */bcg_cluster]
    if {[llength $cell] != 1} {
        error "views check: $view_file holds no single bcg_cluster cell"
    }

    # Wire every port of the view to a top port of the same name
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set name [$port name]
        set range ""
        regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
        lappend names $name
        lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
        lappend connections "    .$name\($name\)"
    }
    $ports finish
    file mkdir $work_dir
    set netlist $work_dir/bcg_cluster_macro_$corner.v
    set channel [open $netlist w]
    puts $channel "module bcg_cluster_macro ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  bcg_cluster u_cluster (\n[join $connections ",\n"]\n  );"
    puts $channel "endmodule"
    close $channel
    read_verilog $netlist
    link_design -no_black_boxes bcg_cluster_macro
    puts "Views check: wrote $netlist with [llength $names] ports"

    # Set the clock, derates and loads of the cluster's constraints
    # The view holds no derate, since write_timing_model sets the derates aside while it
    # times the cluster. Its delay arcs take them here, as they would in the chip. Its setup
    # and hold arcs are checks, which set_timing_derate leaves alone, so the inputs go
    # without the cluster's own derate.
    create_clock -name core_clk -period $period [get_ports clk]
    set_clock_uncertainty -setup 33 [get_clocks core_clk]
    set_clock_uncertainty -hold 8 [get_clocks core_clk]
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_load 3 [all_outputs]

    # Count the budgets from the reference register's clock arrival
    # The cluster's constraints launch its inputs and capture its outputs at that register,
    # late for the maximum delays and early for the minimum ones. Seen from the clock pin of
    # the view, an input is launched that much later and an output captured that much later,
    # so the arrival adds to an input delay and comes off an output delay.
    foreach group $groups {
        set inputs [get_ports -quiet -filter "direction == input" $group_ports($group)]
        set outputs [get_ports -quiet -filter "direction == output" $group_ports($group)]
        if {[llength $inputs]} {
            set_input_delay -clock core_clk -max [expr {$budget($group) + $arrival(late)}] $inputs
            set_input_delay -clock core_clk -min $arrival(early) $inputs
        }
        if {[llength $outputs]} {
            set_output_delay -clock core_clk -max [expr {$budget($group) - $arrival(late)}] $outputs
            set_output_delay -clock core_clk -min [expr {-$arrival(early)}] $outputs
        }
    }
}

# Require every signal port in one group
set grouped {}
foreach group $groups {
    foreach port [get_ports $group_ports($group)] {
        lappend grouped [get_full_name $port]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {clk VDD VSS} && [lsearch -exact $grouped $name] < 0} {
        error "views check: port $name is in no group"
    }
}

# Report the worst setup and hold slack of each group
# A group's inputs or outputs without a timed path fail, since they were not checked. Each
# search frees the paths of the one before, so the figures are read at once.
foreach group $groups {
    set inputs [get_ports -quiet -filter "direction == input" $group_ports($group)]
    set outputs [get_ports -quiet -filter "direction == output" $group_ports($group)]
    foreach {check path_side} {setup max hold min} {
        set found {}
        foreach {option ports} [list -from $inputs -to $outputs] {
            if {![llength $ports]} {
                continue
            }
            set ends [find_timing_paths $option $ports -path_delay $path_side -group_path_count 1 \
                -sort_by_slack]
            if {![llength $ends]} {
                error "views check: no $check path $option the $group ports"
            }
            set end [lindex $ends 0]
            lappend found [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
        lassign [lindex [lsort -real -index 0 $found] 0] slack start finish
        puts [format "Views check: worst %s of %s %.1f ps, from %s to %s" $check $group $slack $start $finish]
        puts [format "figure %s_%s %.2f" $check $group $slack]
    }
}

# Require a setup and a hold check at every signal port of the view
# A port without arcs in the view would drop out of its group unseen.
if {$side eq "view"} {
    foreach {check path_side} {setup max hold min} {
        set timed {}
        foreach end [find_timing_paths -path_delay $path_side -group_path_count 100000 -endpoint_path_count 1] {
            lappend timed [get_full_name [get_property $end endpoint]]
        }
        foreach name $grouped {
            if {"u_cluster/$name" ni $timed && $name ni $timed} {
                error "views check: the view times no $check path at $name"
            }
        }
    }
    puts "Views check: every signal port of the view has setup and hold paths"
}
puts "Views check: done"
