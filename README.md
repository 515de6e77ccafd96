# Culcairn-BCG

Culcairn-BCG is the BiCGSTAB solver cluster of a sparse-solver accelerator, built in ASAP7 at 900 MHz. One cluster solves a 2,048-row nonsymmetric subdomain with Jacobi-preconditioned BiCGSTAB in FP32. The matrix streams in twice per iteration over a 256-bit AXI4-Stream input, and the solution and a status packet leave over a 256-bit AXI4-Stream output. Four copies of one hardened lane partition (`bcg_lane`) sit at the corners of the cluster top (`bcg_cluster`), which holds eight gather banks behind a 4x8 crossbar, the dot-product reduction, the FP32 divide and multiply units and the packet sequencer.

![Placed cluster](runs/images/cluster_place.png)

**The design is not signed off.** Both levels are placed on the designed floorplan; routing, GDS and the full sign-off runs are open (see *Status*).

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Cycles per iteration, 16,384-nonzero system | at most 10,500 | 10,251 | bench `+test=workload`, RESULTS_COMMIT |
| Gather latency, farthest bank, no conflicts | at most 8 | 5 (bench probe), 5 for all 32 lane and bank pairs (crossbar bench) | bench `+test=workload`; `tests/crossbar` |
| Clock | 1.111 ns, one domain | 1.111 ns | |
| Lane setup slack at SS, placed | about −55 ps | LANE_PLACE_WNS | runs/lane_place.rst |
| Cluster setup slack at SS, placed | about −55 ps | CLUSTER_PLACE_WNS | runs/cluster_place.rst |
| Cluster aspect | at most 1.2 | 1.02 (343.656 x 336.150 um) | cluster floorplan |
| Lane utilization | 53% routed | LANE_UTIL | |
| Channel between lanes | at most 12 um | 11.872 um | cluster floorplan |
| SLVT share | at most 25% of cells | 0% (LVT cells, RVT clock gates) | placed lane and cluster |
| Static IR drop | 1% lane, 2% cluster | open | |
| Coverage | 90% lines and branches | 98.5% lines, 97.8% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants` |

## Size

`VECTOR_PIPES` is 2. With one vector pipe an iteration needs about 11,950 cycles in the lane alone, which misses the 10,500-cycle limit.

| Level | Estimate | Synthesized cells | Placed cells |
| --- | --- | --- | --- |
| `bcg_lane` | 25,000 | 42,077 (5,593 flops, 90 clock gates) | LANE_PLACED |
| `bcg_cluster`, own logic | 18,000 | 27,988 | CLUSTER_PLACED |
| cluster in all | 118,000 | 196,296 | ALL_PLACED |

Each FP32 fused multiply-add unit synthesizes to about 6,600 cells, and a lane holds three of them, so the lane is 1.7 times the estimate.

## Status

STATUS_TEXT

## Running

The project needs these tools on `PATH`: `signoff` (the sign-off command), `yosys` (with `read_slang`), `openroad` and `sta`, `verilator`, `iverilog`, `python3` and GNU make. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed (`$FLOW_HOME/platforms/asap7`, default `/opt/orfs/flow`).

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/bcg_cluster.toml --only lock,design,bench,mutants`, the crossbar testbench, the lane flow through global placement with its constraint and floorplan checks, and `signoff run --early` on both levels.

| Target | Does |
| --- | --- |
| `make lane-place`, `make cluster-place` | a level through detailed placement |
| `make lane-check` | floorplan and scan targets of the placed lane |
| `make xcheck` | four-state reset simulation of the RTL in Icarus |
| `make scan-lane`, `make scan-cluster` | scan shift through every chain of the placed netlists |
| `make signoff` | every level from a clean checkout, and the sign-off runs |

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog, one module per file |
| `tb/` | the cluster testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | cases, unit benches (FP units, SpMV pipe, lane, crossbar), own checks (scan, four-state reset) |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and OpenROAD stage scripts, per-level settings |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
