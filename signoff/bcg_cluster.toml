# Culcairn-BCG cluster
include = "signoff/bcg_cluster.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bcg_cluster/1_synth.v"
odb = "build/bcg_cluster/final.odb"
gds = "build/bcg_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcg_cluster.func.sdc"]
vars = { scan_held = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/bcg_cluster.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bcg_lane"
lef = "build/bcg_lane/views/bcg_lane.lef"
gds = "build/bcg_lane/final.gds"
lib = { slow = "build/bcg_lane/views/bcg_lane_SS.lib", typical = "build/bcg_lane/views/bcg_lane_TT.lib", fast = "build/bcg_lane/views/bcg_lane_FF.lib" }

# Scan ports keep 30% of the period outside in both modes
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Shift mode keeps the functional budgets of the other ports
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "tc_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"
