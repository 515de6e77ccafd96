# Cluster back-end settings

# Clock tree
# Clock wires are estimated on M5, where the tree is routed. The four lanes stay on the
# builder's macro tree, balanced by the insertion delay of their timing views.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_cluster_size 20
set clock_cluster_diameter 40

# Clock gates and lanes form the builder's macro tree, in groups of four within 40 um. The
# builder's own diameter for this die is 324 um, which hangs gates from across the die on
# one leaf buffer (1.7 pF, 2.5 ns slew at SS).
set clock_macro_cluster_size 4
set clock_macro_cluster_diameter 40

# Register trunk
# Each trunk buffer adds about 20 ps at SS. The trunk stops within half of that of the lanes'
# registers.
set trunk_buffer BUFx4_ASAP7_75t_L
set trunk_step 20
set trunk_stage_limit 24

# Clock gates early by more than these at both corners, ps, get a delay buffer
set gate_delay_buffer BUFx4_ASAP7_75t_L
set gate_early_limit {10 6}

# Repair margins, ps
# A scan input's hold path read 6.9 ps short at sign-off after a repair to 5 ps. A margin of
# 15 ps on every path needed more hold buffers than repair may add (RSZ-0060, at 6,763), so
# the cluster keeps 8 ps on all paths and 15 ps on the scan inputs, which the functional
# constraints apply in the flow alone.
set setup_margin 10
set hold_margin 8
set scan_input_hold_margin 15

# Hold repair at global route on placement estimates
# On the global-route estimate, the repair routes the nets of each new buffer again through
# the router's congestion iterations. In release 1.2 the cluster had 122 endpoints under the
# margin there and the repair had placed no buffer after 35 minutes. The repair here works on
# placement estimates, and the routed repair closes what routing moves.
set hold_repair_on_placement 1

# Routing
# The router clears what it can by about its 15th iteration, and later ones only repeat.
set route_threads 8
set route_iterations 20

# Fill
# The filler takes each gap's Vt implant from its neighbours, so every flavour in use needs
# its own fillers.
set fill_cells {}
foreach suffix {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}

# Layouts merged into the stream besides the kit's cells
set macro_gds {build/bcg_lane/final.gds}

# Hold at the NoC inputs
# The platform keeps the HB delay cells out of the flow, and the general hold repair built each
# NoC input's delay from three to four buffers (948 in release 1.1). HB4xp67 is released for
# these paths alone, since they need most of the clock tree's insertion delay at every NoC
# input and one delay cell gives that of three buffers: up to two cells an input go in front
# of the input registers, where the setup room is at least the given ps.
set noc_hold_inputs {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}
set noc_hold_buffer HB4xp67_ASAP7_75t_L
set noc_hold_cells 2
set noc_hold_setup_room 150
