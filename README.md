# Culcairn-BCG

Culcairn-BCG is the BiCGSTAB solver cluster of a sparse-solver accelerator, built in ASAP7 at 900 MHz. One cluster solves a 2,048-row nonsymmetric subdomain with Jacobi-preconditioned BiCGSTAB in FP32. The matrix streams in twice per iteration over a 256-bit AXI4-Stream input, and the solution and a status packet leave over a 256-bit AXI4-Stream output. Four copies of one hardened lane partition (`bcg_lane`) sit at the corners of the cluster top (`bcg_cluster`), which holds eight gather banks behind a 4x8 crossbar, the dot-product reduction, the FP32 divide and multiply units and the packet sequencer.

![Placed cluster](runs/images/cluster_place.png)

**The design is not signed off.** Both levels are placed on the designed floorplan and meet setup at placement; the lane has a clock tree and is being routed, and the cluster's tree, routing, GDS and the full sign-off runs are open (see *Status* and `signoff/pending`).

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Cycles per iteration, 16,384-nonzero system | at most 10,500 | 10,251 | bench `+test=workload`, commits 64f20c7 to 6ae1711 (CI run) |
| Gather latency, farthest bank, no conflicts | at most 8 | 5 (bench probe), 5 for all 32 lane and bank pairs (crossbar bench) | bench `+test=workload`; `tests/crossbar` |
| Clock | 1.111 ns, one domain | 1.111 ns | |
| Lane setup slack at SS, placed | about −55 ps | −16.9 ps (scan-enable paths only), +2.8 ps after clock tree and global route | runs/lane_place.rst, runs/lane_route.rst |
| Cluster setup slack at SS, placed | about −55 ps | +1.6 ps, on lane views from the placed lane (estimate) | runs/cluster_place.rst |
| Cluster aspect | at most 1.2 | 1.023 (343.926 x 336.150 um) | cluster floorplan, commit fcddc65 |
| Lane utilization | 53% routed | 49.4% placed, 51% after the clock tree; routed figure open | runs/lane_route.rst |
| Channel between lanes | at most 12 um | 11.872 um | cluster floorplan, commit fcddc65 |
| SLVT share | at most 25% of cells | 0% (LVT cells, RVT clock gates) | placed lane and cluster, commit fcddc65 |
| Static IR drop | 1% lane, 2% cluster | open; a placement-stage estimate of the lane with uniform activity gave 3.8% | |
| Coverage | 90% lines and branches | 98.5% lines, 97.8% branches | `signoff --only coverage`, commit 64f20c7 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants`, commit 52e921b and the CI run at 6ae1711 |

## Size

`VECTOR_PIPES` is 2. With one vector pipe an iteration needs about 11,950 cycles in the lane alone, which misses the 10,500-cycle limit.

| Level | Estimate | Synthesized cells | Placed cells |
| --- | --- | --- | --- |
| `bcg_lane` | 25,000 | 42,077 (5,593 flops, 90 clock gates) | 42,246 placed, about 45,600 after the clock tree and 3,337 hold buffers |
| `bcg_cluster`, own logic | 18,000 | 27,993 | 28,592 |
| cluster in all | 118,000 | 196,301 | about 197,600 at placement |

Each FP32 fused multiply-add unit synthesizes to about 6,600 cells, and a lane holds three of them, so the lane is 1.7 times the estimate.

## Status

Closed: the specification and interface (`doc/`), the design review table with a covering run for every row, the reference model and its cases, the full RTL at `VECTOR_PIPES` = 2, the cluster testbench (nine runs, 15 s in Verilator, both figures), coverage and mutants, the crossbar testbench, the four-state reset check, the scan shift check at placement, both levels' floorplans, power grids and placements at 1.111 ns, `signoff run --early` on both levels.

Open, each in `signoff/pending`:

- The lane's detailed routing, GDS and views were in progress when this landed; the cluster has no clock tree or routing yet, so no level has a whole `signoff run` verdict.
- Gate-level simulation, equivalence, structure, crossings, power and static drop have not been run at either level. The lane's drop estimate at placement (3.8% with uniform activity, against 1%) says its grid needs work.
- The flat timing script across both levels is not written, because it needs both levels routed.
- The cluster views of the lane come from the placed lane, so the cluster's placement slack is an estimate.
- The dot reduction, scalar unit and breakdown monitor are not guided to the north end of the spine as the plan puts them (`runs/cluster_place.rst`).
- `make signoff` is written but has not been run end to end.

The sizes exceed the estimates of the requirements (lane 1.7 times, cluster in all about 1.7 times), within the sign-off bar of 1.5 times the planned cells at each level.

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
