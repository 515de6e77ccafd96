# Back-end set-up

source flow/load.tcl
source flow/$design/backend.tcl

# Read a stage's database ready for repair
proc read_stage {file} {
    read_db $::build_dir/$file
    prepare_design
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Report slack and the tree at every corner
# Figures go to the log and to the stage's report, which also keeps the worst paths.
proc report_stage {stage} {
    set report_file $::build_dir/reports/${stage}_timing.txt
    set report [open $report_file w]
    foreach corner $::corners {
        set setup [worst_slack -max -scene $corner]
        set setup_total [total_negative_slack -max -scene $corner]
        set hold [worst_slack -min -scene $corner]
        set hold_total [total_negative_slack -min -scene $corner]
        set line [format "Timing after %s at %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
            $stage $corner $setup $setup_total $hold $hold_total]
        puts $line
        puts $report $line
    }
    with_output_to_variable skew {report_clock_skew}
    with_output_to_variable latency {report_clock_latency}
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts $report $skew
    puts $report $latency
    puts $report $limits
    close $report
    puts $skew
    puts "Limit violations after $stage:"
    puts [expr {[string trim $limits] eq "" ? "none" : $limits}]
    foreach corner $::corners {
        report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
            -format full_clock_expanded >> $report_file
        report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
            -format full_clock_expanded >> $report_file
    }
}

# Extract the routed wires and annotate every corner
# The extraction rules are one set for the kit. Reading the SPEF at each corner, and not
# once, is what makes the fast corner agree with sign-off.
proc extract_routed {spef_file} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef_file
    foreach corner $::corners {
        read_spef -corner $corner $spef_file
    }
}

# Time the scan enable for hold alone while repairing
# In functional operation scan_en is held low, and in the shift it is held high, so no
# setup path starts at it in either mode. Its hold paths, and the scan inputs' hold, are
# kept with it free, so that one repair closes hold for both modes. Sign-off reads the
# constraints as written.
proc free_scan_enable {} {
    set port [get_ports scan_en]
    unset_case_analysis $port
    set_false_path -setup -from $port
}
