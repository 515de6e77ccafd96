# Global routing

source flow/backend.tcl
read_stage 7_cts.odb
estimate_parasitics -placement
set clock_tree_built 1
read_sdc constraints/$design.func.sdc
free_scan_enable
set block [ord::get_db_block]

# Route with no overflow
# The layers are the level's routing layers. The router stops with an error if congestion is
# left after its iterations.
pin_access
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build_dir/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_first

# Repair slew and capacitance on the routed wires
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_design.rpt

# Repair setup, then hold at both corners
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_repair_on_placement] && $hold_repair_on_placement} {

    # Repair hold on placement estimates and route the whole level again
    # The router's incremental mode knows no net made outside it, and legalizing the new
    # buffers then stopped it with a crash.
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $hold_margin
    buffer_bare_ports
    detailed_placement
    global_route -congestion_iterations 100 -verbose \
        -congestion_report_file $build_dir/reports/global_route_congestion_hold.rpt

    # Repair setup again on the new routes
    # Routed again in full, the cluster read 8.8 ps short of setup at SS where the repair had
    # left it at +4.0 ps.
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_timing.rpt
} else {
    repair_timing -hold -hold_margin $hold_margin
    buffer_bare_ports
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_timing.rpt
}

# Check antennas
# The kit's technology LEF gives no antenna rules and its libraries no diode, so there is
# nothing to repair. The check still runs and stops the flow if it finds a violation.
set antenna_nets [check_antennas -report_file $build_dir/reports/global_route_antennas.txt]
if {$antenna_nets} {
    error "Global route: $antenna_nets nets break the antenna rules and the kit has no diode"
}

global_connect
check_placement -verbose
write_db $build_dir/8_global_route.odb

estimate_parasitics -global_routing
report_stage global_route
report_design_area
