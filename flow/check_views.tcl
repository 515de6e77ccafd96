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

set level $::env(LEVEL)
set mode $::env(MODE)
set side $::env(SIDE)
set corner $::env(CORNER)
if {$level ni {bcg_lane bcg_cluster} || $mode ni {func shift} || $side ni {own view} || $corner ni {SS TT FF}} {
    error "views check: LEVEL must be bcg_lane or bcg_cluster, MODE func or shift, SIDE own or view,\
        CORNER SS, TT or FF"
}
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/views_check"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "$build_dir/bcg_lane/views"}]
set level_views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build_dir/$level/views"}]
set session $level.$mode.$corner
file mkdir $work_dir
puts "Views check: $side side, $level, $mode mode, $corner"

# Group the ports by interface
if {$level eq "bcg_lane"} {
    set groups {input_word nonzero load command scalar gather_request gather_response bank_write partial \
        solution status reset scan}
    set group_ports(input_word) {in_data*}
    set group_ports(nonzero) {nz_*}
    set group_ports(load) {ld_*}
    set group_ports(command) {cmd_*}
    set group_ports(scalar) {sc_*}
    set group_ports(gather_request) {gq_*}
    set group_ports(gather_response) {gr_*}
    set group_ports(bank_write) {pw_*}
    set group_ports(partial) {ps_*}
    set group_ports(solution) {xo_*}
    set group_ports(status) {st_*}
    set group_ports(reset) {rst_n}
    set group_ports(scan) {scan_*}
} else {
    set groups {noc_input noc_output sideband scan}
    set group_ports(noc_input) {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}
    set group_ports(noc_output) {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}
    set group_ports(sideband) {tc_done tc_brk_irq rst_n}
    set group_ports(scan) {scan_en scan_in[*] scan_out[*]}
}

# Set the budgets outside the level, as the mode's constraints do
# Every minimum delay is 0 in both modes.
set period [dict get {func 1111 shift 10000} $mode]
foreach group $groups {
    if {$level eq "bcg_lane"} {
        set budget($group) [expr {0.60 * $period}]
    } elseif {$group eq "sideband"} {
        set budget($group) 500.0
    } elseif {$group eq "scan"} {
        set budget($group) [expr {0.30 * $period}]
    } else {
        set budget($group) [expr {0.65 * $period}]
    }
}

if {$side eq "own"} {
    # Read the finished level at one corner, the cluster through the lane's views
    # The database is read rather than the netlist, because the sign-off procedure leaves the
    # macros out of the mean clock arrival only when it finds them in a database. From the
    # netlist it would choose another reference register.
    if {[info commands read_db] eq ""} {
        error "views check: the own side reads a database, so run it in openroad"
    }
    set ::env(LANE_VIEW_DIR) $lane_views
    source flow/$level/settings.tcl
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
    foreach macro $macros {
        read_liberty [input_file VIEW_$macro [macro_lib $macro $corner]]
    }
    read_db [input_file DB $build_dir/$level/final.odb]
    read_spef [input_file SPEF $build_dir/$level/final.spef]

    # Read the mode's constraints without port drivers
    # The views are written without a driving cell, and the view session sets none, so both
    # sides time the inputs from a zero transition. The 3 fF port load stays, and the view
    # session sets the same.
    set source [input_file SDC constraints/$level.$mode.sdc]
    set channel [open $source]
    set constraints [read $channel]
    close $channel
    set sdc_file $work_dir/$session.sdc
    set channel [open $sdc_file w]
    puts -nonewline $channel [regsub -all -line {^\s*set_driving_cell\M.*$} $constraints ""]
    close $channel
    set clock_tree_built 1
    read_sdc $sdc_file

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

    # Measure the outputs' early-late spread
    # The view holds one clock-to-output table a transition, the underated late delay, and
    # the chip's 5% derates make its early and late delays from that. Hold at an output
    # through the view then reads better than here by 0.95/1.05 of the late delay less the
    # early delay, the gap that the summary's tolerance allows for.
    set widest 0.0
    set widest_gap 0.0
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set pin [sta::find_pin $name]
        foreach edge {rise fall} {
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {abs($late) > 1e6 || abs($early) > 1e6} {
                continue
            }
            set spread [expr {$late - $early}]
            set gap [expr {$late * 0.95 / 1.05 - $early}]
            if {$spread > $widest} {
                set widest $spread
                set widest_port $name
            }
            if {$gap > $widest_gap} {
                set widest_gap $gap
                set gap_port $name
            }
        }
    }
    puts [format "Views check: widest output spread %.1f ps at %s" $widest $widest_port]
    puts [format "Views check: widest gap %.1f ps at %s" $widest_gap $gap_port]
    puts [format "figure output_spread %.2f" $widest]
    puts [format "figure output_gap %.2f" $widest_gap]
} else {
    # Read the reference arrival that the own session found
    set own_file [input_file OWN_RESULT $work_dir/$session.own.txt]
    set channel [open $own_file]
    set own_lines [split [read $channel] \n]
    close $channel
    if {"Views check: own side, $level, $mode mode, $corner" ni $own_lines || "Views check: done" ni $own_lines} {
        error "views check: $own_file is not a finished own session of $session"
    }
    foreach line $own_lines {
        if {[regexp {^figure reference_(late|early) (-?\d+\.\d+)$} $line -> which value]} {
            set arrival($which) $value
        }
    }
    if {![info exists arrival(late)] || ![info exists arrival(early)]} {
        error "views check: $own_file gives no reference arrival"
    }
    puts "Views check: reference arrival $arrival(late) ps late, $arrival(early) ps early"

    # Read the view
    set view_file [input_file VIEW_FILE $level_views/${level}_$corner.lib]
    read_liberty $view_file
    set cell [get_lib_cells -quiet */$level]
    if {[llength $cell] != 1} {
        error "views check: $view_file holds no single $level cell"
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
    set netlist $work_dir/$session.macro.v
    set channel [open $netlist w]
    puts $channel "module ${level}_macro ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $level u_view (\n[join $connections ",\n"]\n  );"
    puts $channel "endmodule"
    close $channel
    read_verilog $netlist
    link_design -no_black_boxes ${level}_macro
    puts "Views check: wrote $netlist with [llength $names] ports"

    # Set the clock, derates and loads of the level's constraints
    # The chip's derates change the view's delay arcs but not its setup and hold arcs, which
    # carry the level's own derates.
    create_clock -name core_clk -period $period [get_ports clk]
    set_clock_uncertainty -setup 33 [get_clocks core_clk]
    set_clock_uncertainty -hold 8 [get_clocks core_clk]
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_load 3 [all_outputs]

    # Count the budgets from the reference register's clock arrival
    # The level's constraints launch its inputs and capture its outputs at that register,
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
    foreach port [get_ports -quiet $group_ports($group)] {
        set name [get_full_name $port]
        if {[info exists port_group($name)]} {
            error "views check: port $name is in groups $port_group($name) and $group"
        }
        set port_group($name) $group
        lappend grouped $port
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {clk VDD VSS} && ![info exists port_group($name)]} {
        error "views check: port $name is in no group"
    }
}

# Report the worst setup and hold slack of every signal port and group
# A port without a timed path fails, since it was not checked, unless it drives nothing in
# the layout.
foreach group $groups {
    set worst($group,setup) 1e30
    set worst($group,hold) 1e30
}
set unused 0
foreach port $grouped {
    set name [get_full_name $port]
    set group $port_group($name)
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {abs($setup) > 1e6 && abs($hold) > 1e6} {
        if {$side eq "view"} {
            puts "port $group $name untimed"
            incr unused
            continue
        }
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]]} {
            error "views check: no timed path at $name"
        }
        puts "port $group $name unused"
        incr unused
        continue
    }
    if {abs($setup) > 1e6 || abs($hold) > 1e6} {
        error "views check: $name has only one of a setup and a hold path"
    }
    puts [format "port %s %s %.2f %.2f" $group $name $setup $hold]
    foreach check {setup hold} {
        if {[set $check] < $worst($group,$check)} {
            set worst($group,$check) [set $check]
            set worst_port($group,$check) $name
        }
    }
}
foreach group $groups {
    foreach check {setup hold} {
        puts [format "Views check: worst %s of %s %.1f ps at %s" $check $group $worst($group,$check) \
            $worst_port($group,$check)]
    }
}
puts [format "Views check: %d signal ports, %d of them without a path" [llength $grouped] $unused]
puts "Views check: done"
