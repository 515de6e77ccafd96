# Detailed routing

source flow/backend.tcl
read_stage 8_global_route.odb
set block [ord::get_db_block]
set_thread_count $route_threads

# Route
set drc_report $build_dir/reports/detail_route_drc.rpt
set route_args [list -droute_end_iter $route_iterations -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]

# Route again once if a pin has no access point (DRT-1231)
# The router can stop so on nets that were not changed. Destroying the wires of the nets it
# names lets the next run find new access for them.
if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set cleared 0
    foreach {whole pin_name} [regexp -all -inline {(\S+/\S+) \(} $message] {
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr cleared
    }
    if {!$cleared} {
        error "Detailed route: DRT-1231 named no net to clear: $message"
    }
    puts "Detailed route: wires of $cleared nets cleared after DRT-1231, routing again"
    detailed_route {*}$route_args
}

# Count the violations left
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "Detailed route: $violations violations left"

# Check antennas
set antenna_nets [check_antennas -report_file $build_dir/reports/detail_route_antennas.txt]
puts "Detailed route: $antenna_nets nets break the antenna rules"

write_db $build_dir/9_detail_route.odb

# Timing on the extracted wires
extract_routed $build_dir/reports/detail_route.spef
set clock_tree_built 1
read_sdc constraints/$design.func.sdc
report_stage detail_route
report_design_area

# Leave the violations to sign-off
# The database is kept so that the finish and sign-off list every open item in one pass.
if {$violations || $antenna_nets} {
    puts "Detailed route: WARNING $violations violations and $antenna_nets antenna nets left, see $drc_report"
}
