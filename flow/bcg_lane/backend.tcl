# Lane back-end settings

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, and not at the platform's
# average of the lower layers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_cluster_size 20
set clock_cluster_diameter 40

# Repair margins, ps
# Hold inside a lane reads a few ps worse in flat timing than in the lane alone, so the lane
# keeps a hold margin above the cluster's.
set setup_margin 10
set hold_margin 8

# Routing
set bottom_routing_layer M2
set top_routing_layer M6
set route_threads 8
set route_iterations 64

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Layouts merged into the stream besides the kit's cells
set macro_gds {}
