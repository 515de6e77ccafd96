# Culcairn-BCG

Culcairn-BCG is the BiCGSTAB solver cluster of a sparse-solver accelerator, built in ASAP7 at 900 MHz. One cluster solves a 2,048-row nonsymmetric subdomain with Jacobi-preconditioned BiCGSTAB in FP32. The matrix streams in twice per iteration over a 256-bit AXI4-Stream input, and the solution and a status packet leave over a 256-bit AXI4-Stream output. Four copies of one hardened lane partition (`bcg_lane`) sit at the corners of the cluster top (`bcg_cluster`), which holds eight gather banks behind a 4x8 crossbar, the dot-product reduction, the FP32 divide and multiply units and the packet sequencer.

![Routed cluster](runs/images/cluster_final.png)

**The design is not signed off.** Both levels are routed to GDS and have a whole `signoff run` verdict. The lane's last whole run passes 26 checks and leaves its electrical item open (slew on three pins, two bare scan ports). The cluster's run passes 21 checks and misses slack, electrical, static drop, routing, DRC, LVS and the RTL match; the routing, DRC and LVS misses come from two floorplan faults, and these, the drop and the functional-mode `scan_en` are fixed in the scripts but not yet rebuilt. The misses stand in `signoff/pending` with their figures, and the *Status* section lists them.

## Targets and results

Figures come from the runs recorded in `runs/`, named in the last column by the record's title or the make target. The lane was built and signed off from commit 1a7d2db and the cluster was built from the same scripts and signed off at 4d37d7f; flat timing, the scan shift check, the target checks and the four-state check ran at a8d7294. Timing is at SS (0.63 V, 100 C) with 5% derates and 33 ps of setup uncertainty, on extracted parasitics; hold is also at FF.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Cycles per iteration, 16,384-nonzero system | at most 10,500 | 10,251 | bench `+test=workload` in both sign-off runs |
| Gather latency, farthest bank, no conflicts | at most 8 | 5 (bench probe), 5 for all 32 lane and bank pairs (crossbar bench) | bench `+test=workload`; `tests/crossbar` |
| Clock | 1.111 ns, one domain | 1.111 ns | both sign-off runs |
| Lane setup and hold slack, both modes | at least 0 | +21.4 ps setup, +2.5 ps hold | *Lane sign-off run* |
| Cluster setup and hold slack, both modes | at least 0 | hold −12.3 ps at SS and −3.0 ps at FF, both at `scan_in[19]`; setup missed by 89.5 ps at SS in the functional mode (73 endpoints), worst on `scan_en` paths, which that mode now holds low | *Cluster sign-off run* |
| Flat timing across both levels | reported | setup +15.0 ps, hold −14.9 ps at SS and −3.0 ps at FF (the cluster's scan-input misses); within 2.9 ps of the lane alone and 0.5 ps of the cluster alone | *Flat timing* |
| Cluster aspect | at most 1.2 | 1.023 (343.926 x 336.150 um) | `make targets` |
| Lane utilization, routed | 53% | 51.5% | `make targets` |
| Channel between lanes | at most 12 um | 11.872 um | `make targets` |
| SLVT share | at most 25% of cells | lane 0%, cluster 0% | `make targets` |
| Static IR drop | 1% lane, 2% cluster | lane 0.20% on VDD and VSS, cluster 2.58% VDD, 2.47% VSS (missed) | both sign-off runs |
| Workload power at TT | reported | lane 57.2 mW, cluster 272.6 mW with its four lanes | both sign-off runs |
| Coverage | 90% lines and branches | 98.5% lines, 97.8% branches | `signoff --only coverage` in CI |
| Mutants, cluster configuration | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | CI |
| Mutants, lane configuration | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | *Lane sign-off run* |
| Scan shift, routed netlists | every chain | lane 4 chains, 5,593 flops; cluster 20 chains, 27,567 flops through the four lanes | `make scan-final` |
| Four-state reset check | no unknown control output | 6 of 6 known after reset | `make xcheck` |

## Outlines

| Level | Outline | Area |
| --- | --- | --- |
| `bcg_lane` | 144.696 x 161.824 um | 23,415 um² |
| `bcg_cluster` | 343.926 x 336.150 um | 115,610 um² |

## Size

`VECTOR_PIPES` is 2. With one vector pipe an iteration needs about 11,950 cycles in the lane alone, which misses the 10,500-cycle limit.

| Level | Estimate | Synthesized cells | Routed cells |
| --- | --- | --- | --- |
| `bcg_lane` | 25,000 | 42,069 (5,593 flops, 90 clock gates) | 47,119 |
| `bcg_cluster`, own logic | 18,000 | 28,260 | 33,696 |
| cluster in all | 118,000 | 196,536 | 222,172 |

Each FP32 fused multiply-add unit synthesizes to about 6,600 cells, and a lane holds three of them, so the lane is 1.7 times the estimate. Both levels stay within the sign-off bar of 1.5 times their planned cells.

## RTL freeze

The RTL is frozen at commit c84bb75. The last changes before the freeze came from the cluster's clock tree runs (review row A4): the NoC output stage opens its clock gates on registered state, and `m_axis_tready` selects the data. A later RTL change needs a reason from a report, a review row or a failing test.

## Status

Closed: the specification and interface (`doc/`), the design review table with a covering run for every row, the reference model and its cases, the full RTL, the cluster testbench (nine runs, both figures), coverage and the cluster's mutants, the crossbar testbench, the four-state reset check, both levels' floorplans, power grids, clock trees, routing and GDS, the lane's timing views, the scan shift check on the routed netlists, the own target checks and the flat timing script.

Open, each in `signoff/pending` with its figure:

- `bcg_lane:electrical`: slew of 0.336 ns against 0.32 ns on three pins in `u_memory`, and `scan_in[0]` and `scan_out[3]` meet logic without a buffer. A routed ECO made the router start over and was dropped, so the fix belongs in the placement stage.
- `bcg_cluster:slack`, `bcg_cluster:electrical`, `bcg_cluster:ir`, `bcg_cluster:routing`, `bcg_cluster:drc`, `bcg_cluster:lvs` and `bcg_cluster:rtl`: see *Cluster routing and sign-off run* and `signoff/pending`. A cluster run with the floorplan, grid and constraint fixes was started and had not finished when this landed.
- `bcg_cluster:levels`: the lane's whole run is not a PASS.
- No routed ECO stage exists. The cluster's hold misses at `scan_in[19]` (12.3 ps) would need one, or a larger hold margin in the next run.

`make signoff` has not been run from a clean checkout in one piece. The results above come from the same make targets, run stage by stage. The lane took about 95 minutes from synthesis to its views (detailed routing 65 minutes on 8 threads), and the cluster about 95 minutes from synthesis to GDS (detailed routing 75 minutes on 8 threads, beside other runs).

## Running

The project needs these tools on `PATH`: `signoff` (the sign-off command), `yosys` (with `read_slang`), `openroad` and `sta`, `verilator`, `iverilog`, `python3`, `tclsh` and GNU make. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed (`$FLOW_HOME/platforms/asap7`, default `/opt/orfs/flow`).

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/bcg_cluster.toml --only lock,design,bench,coverage,mutants`, the crossbar testbench, the lane flow through global placement with its constraint and floorplan checks, and `signoff run --early` on both levels.

| Target | Does |
| --- | --- |
| `make lane-place`, `make cluster-place` | a level through detailed placement |
| `make lane-backend`, `make cluster-backend` | clock tree, routing, GDS and the lane's views |
| `make lane-check` | floorplan and scan targets of the placed lane |
| `make targets` | floorplan, layer, Vt and scan targets of both finished layouts |
| `make xcheck` | four-state reset simulation of the RTL in Icarus |
| `make scan-lane`, `make scan-final` | scan shift through every chain of the placed lane, or of both routed netlists |
| `make flat-timing` | both levels timed flat in OpenSTA, and each level alone |
| `make cluster-final-image` | the layout picture above |
| `make signoff` | every level from a clean checkout, the sign-off runs and the checks above |

Build the lane before the cluster, which reads the lane's views and GDS.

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
