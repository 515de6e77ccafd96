# Cluster constraints, functional mode

# Core clock
set period 1111
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# Functional mode holds scan_en low. The flow leaves it free, so that placement and repair
# also see the shift paths through the scan-enable pins; sign-off's functional mode sets
# scan_held and times the cluster with scan off.
if {[info exists scan_held]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# NoC streams
# The router launches after its arbiter and captures through its input mux, so it keeps 65%
# of the period on each side.
set noc_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set noc_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs
set_output_delay {*}$outside -max [expr {0.65 * $period}] $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs

# Tile-controller sideband
set sideband_outputs [get_ports {tc_done tc_brk_irq}]
set_output_delay {*}$outside -max 500 $sideband_outputs
set_output_delay {*}$outside -min 0 $sideband_outputs
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
# Scan enable and the chains keep 30% of the period outside. The rest of the cycle is for the
# scan enable tree to every scan flop of the cluster and on through each lane's own tree.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.30 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The flow repairs the scan inputs' hold with a margin of their own. Their wires run from the
# west edge into the crossbar and the banks, and the routed wires left one of them 12 ps
# shorter of hold than the global-route estimate. Sign-off never sets the margin and reads
# the minimum input delay as 0.
if {[info exists ::scan_input_hold_margin]} {
    set_input_delay {*}$outside -min [expr {-$::scan_input_hold_margin}] $scan_inputs
}
