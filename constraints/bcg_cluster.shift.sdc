# Cluster constraints, scan shift

# Core clock at the shift rate
set period 10000
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Gather banks have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# NoC streams and sideband, as in the functional mode
set noc_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set noc_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs
set_output_delay {*}$outside -max [expr {0.65 * $period}] $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs
set sideband_outputs [get_ports {tc_done tc_brk_irq}]
set_output_delay {*}$outside -max 500 $sideband_outputs
set_output_delay {*}$outside -min 0 $sideband_outputs
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains and enable, with the functional mode's share of the period outside
# The scan enable is left free, so that its paths into every scan enable and clock gate test
# enable are timed at the shift period. It switches only between a shift and a capture,
# with a whole shift period to settle.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.30 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
