# Culcairn-BCG lane partition
include = "signoff/bcg_lane.limits.toml"
design = "designs/bcg_lane.json"

[files]
synth = "build/bcg_lane/1_synth.v"
odb = "build/bcg_lane/final.odb"
gds = "build/bcg_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcg_lane.func.sdc"]
vars = { scan_held = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/bcg_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# The bench runs the lane inside the cluster, whose gather banks are kit SRAMs
[[macro]]
name = "fakeram7_256x32"

# Lane port budgets, one set for all four placements
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"
