# Repair and detailed placement

source flow/load.tcl
read_db $build_dir/5_global_place.odb
prepare_design
read_sdc constraints/$design.func.sdc
set block [ord::get_db_block]

# Give each constant its own tie cell
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_$main_suffix/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_$main_suffix/H

# Buffer the ports that scan stitching and synthesis left bare
buffer_bare_ports

# Repair slew, capacitance and fanout
# The margins cover what the routed wires add to the placement estimate: without them the
# routed slew on long nets was up to 14% over the library limit.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Size the new trees for timing
# The trees that fanout repair builds start from the smallest buffer, and the scan enable
# reaches its flops late through them.
repair_timing -setup -sequence "sizeup,buffer"

# Join new cells to the supply nets
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/6_place.odb

# Timing at the slow corner
estimate_parasitics -placement
set timing_report $build_dir/reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -corner SS -fields {slew cap fanout} \
    -format full_clock_expanded > $timing_report
report_tns -digits 1 >> $timing_report
report_wns -digits 1 >> $timing_report
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Cells by module and flavour
source flow/cell_report.tcl

# Congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/place_congestion.rpt
