# Lane back-end settings

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, and not at the platform's
# average of the lower layers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_cluster_size 20
set clock_cluster_diameter 40

# Clock gates form the builder's macro tree, in groups of four within 84 um, which is the
# builder's own choice for the lane's outline.
set clock_macro_cluster_size 4
set clock_macro_cluster_diameter 84

# Clock gates early by more than these at both corners, ps, get a delay buffer
set gate_delay_buffer BUFx4_ASAP7_75t_L
set gate_early_limit {10 6}

# Repair margins, ps
# Hold inside a lane reads a few ps worse in flat timing than in the lane alone, and the
# routed wires take a few more ps than the global-route estimate, so the lane keeps 12 ps.
set setup_margin 10
set hold_margin 12

# Routing
# The router clears what it can by about its 15th iteration, and later ones only repeat. The
# lane routes alone on the machine, so it takes 12 threads.
set route_threads 12
set route_iterations 20

# Fill
# The filler takes each gap's Vt implant from its neighbours, so every flavour in use needs
# its own fillers.
set fill_cells {}
foreach suffix {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}

# Layouts merged into the stream besides the kit's cells
set macro_gds {}
