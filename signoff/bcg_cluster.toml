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
lib = { slow = "build/bcg_lane/views/bcg_lane_SS.lib", fast = "build/bcg_lane/views/bcg_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"
