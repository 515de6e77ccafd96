# Culcairn-BCG

Culcairn-BCG is the BiCGSTAB solver cluster of a sparse-solver accelerator, built in ASAP7 at 900 MHz. One cluster solves a 2,048-row nonsymmetric subdomain with Jacobi-preconditioned BiCGSTAB in FP32. The matrix streams in twice per iteration over a 256-bit AXI4-Stream input, and the solution and a status packet leave over a 256-bit AXI4-Stream output. Four copies of one hardened lane partition (`bcg_lane`) sit at the corners of the cluster top (`bcg_cluster`), which holds eight gather banks behind a 4x8 crossbar, the dot-product reduction, the FP32 divide and multiply units and the packet sequencer.

![Routed cluster](runs/images/cluster_final.png)

**Sign-off status.** Both levels are signed off, with an empty pending list: `SIGNOFF PASS bcg_lane` (27 checks, *Lane sign-off run*, fourth run) and `SIGNOFF PASS bcg_cluster` (29 checks, *Cluster routing and sign-off run*, fifth run). The cluster's last ten hold misses of its fourth run (at most 3.2 ps) were closed on the routed database by the flow's routed hold repair stage, which moves cells on the short paths to a slower Vt of the same footprint and changes no wire.

## Targets and results

Figures come from the runs recorded in `runs/`, named in the last column by the record's title or the make target. The lane was built by `make signoff` at commit 686eb18 and signed off at 7d7b2d4 (its build is unchanged by the later flow commits, see *Lane sign-off run*); the cluster was built at 7d7b2d4 up to detailed routing, carried through the routed hold repair and finished at e22484e, and signed off with the empty pending list of 5fc0f3c; flat timing, the scan shift and the target checks ran on those layouts at 5fc0f3c. Timing is at SS (0.63 V, 100 C) with 5% derates and 33 ps of setup uncertainty, on extracted parasitics; hold is also at TT and FF.

| Target | Limit | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Cycles per iteration, 16,384-nonzero system | at most 10,500 | 10,251 | bench `+test=workload` in both sign-off runs | 7d7b2d4, 5fc0f3c |
| Gather latency, farthest bank, no conflicts | at most 8 | 5 (bench probe), 5 for all 32 lane and bank pairs (crossbar bench) | bench `+test=workload`; `tests/crossbar` | 5fc0f3c |
| Clock | 1.111 ns, one domain | 1.111 ns | both sign-off runs | 7d7b2d4, 5fc0f3c |
| Lane setup and hold slack, both modes | at least 0 | +32.4 ps setup, +3.4 ps hold | *Lane sign-off run*, fourth run | 7d7b2d4 |
| Cluster setup and hold slack, both modes | at least 0 | setup +6.1 ps; hold +12.9 ps at SS, +6.3 ps at TT, +3.2 ps at FF | *Cluster routing and sign-off run*, fifth run | 5fc0f3c |
| Flat timing across both levels | reported | setup +5.9 ps; hold +12.9 ps at SS and +3.2 ps at FF in func, +14.3 and +4.9 ps in shift; within 3.2 ps of the lane alone and 4.1 ps of the cluster alone | *Flat timing* | 5fc0f3c |
| Cluster aspect | at most 1.2 | 1.023 (343.926 x 336.150 um) | `make targets` (*Target and scan checks on the finished layouts*) | 5fc0f3c |
| Lane utilization, routed | 53% | 52.3% | *Lane sign-off run*, fourth run; `make targets` | 7d7b2d4, 5fc0f3c |
| Channel between lanes | at most 12 um | 11.872 um | `make targets` | 5fc0f3c |
| SLVT share | at most 25% of cells | lane 0%, cluster 0% (cluster 0.2% RVT, 99.8% LVT) | `make targets`; cluster finish log | 5fc0f3c |
| Static IR drop | 1% lane, 2% cluster | lane 0.20% on VDD and VSS; cluster 1.65% on VDD, 1.49% on VSS | both sign-off runs (cluster: fifth run) | 7d7b2d4, 5fc0f3c |
| Workload power at TT | reported | lane 57.3 mW; cluster 273.3 mW with its four lanes | both sign-off runs (cluster: fifth run) | 7d7b2d4, 5fc0f3c |
| Coverage | 90% lines and branches | 99.2% lines, 99.3% branches (cluster bench); 99.8% and 99.5% in the lane configuration | both sign-off runs | 7d7b2d4, 5fc0f3c |
| Mutants, cluster configuration | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | cluster sign-off runs, CI | 5fc0f3c |
| Mutants, lane configuration | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | *Lane sign-off run* | 7d7b2d4 |
| Scan shift, routed netlists | every chain | lane 4 chains, 5,593 flops; cluster 20 chains, 27,567 flops through the four lanes; both pass | `make scan-final` | 5fc0f3c |
| Four-state reset check | no unknown control output | 6 of 6 known after reset | `make xcheck` in `make signoff` | 5fc0f3c |

## Outlines

| Level | Outline | Area |
| --- | --- | --- |
| `bcg_lane` | 144.696 x 161.824 um | 23,415 um² |
| `bcg_cluster` | 343.926 x 336.150 um | 115,610 um² |

## Size

`VECTOR_PIPES` is 2. With one vector pipe an iteration needs about 11,950 cycles in the lane alone, which misses the 10,500-cycle limit.

| Level | Estimate | Synthesized cells | Routed cells |
| --- | --- | --- | --- |
| `bcg_lane` | 25,000 | 43,289 (5,593 flops, 90 clock gates) | 49,505 |
| `bcg_cluster`, own logic | 18,000 | 28,323 | 34,469 |
| cluster in all | 118,000 | 201,479 | 232,489 |

Counts are from the last sign-off run of each level: synthesized cells as the `size` check counts them, and placed cells of the final layout, with clock and repair buffers, ties, taps and port buffers, but without fill. Naming each flop after its register in synthesis added 1,220 cells to the lane (42,069 before).

Each FP32 fused multiply-add unit synthesizes to about 6,600 cells, and a lane holds three of them, so the lane is 1.7 times the estimate. Both levels stay within the sign-off bar of 1.5 times their planned cells.

## RTL freeze

The RTL is frozen at commit c84bb75. The last changes before the freeze came from the cluster's clock tree runs (review row A4): the NoC output stage opens its clock gates on registered state, and `m_axis_tready` selects the data. A later RTL change needs a reason from a report, a review row or a failing test.

## Status

Closed: the specification and interface (`doc/`), the design review table with a covering run for every row, the reference model and its cases, the full RTL, the cluster testbench (nine runs, both figures; in the CI run of commit f6179a9 the nine Verilator runs took 12.3 s together, compilation not counted), coverage and the mutants of both configurations, the crossbar testbench, the four-state reset check, both levels' floorplans, power grids, clock trees, routing and GDS, both levels' hand-off views and the hand-off set, the cluster's routed hold repair, the scan shift check on the routed netlists, the own target checks and the flat timing script. Both levels are signed off, and `signoff/pending` is empty.

Open or listed:

- The lane outline is 1.3% under the floorplan's sizing rule since synthesis names its flops (see *Target and scan checks on the finished layouts*); the floorplan check lists it as a miss, and the routed lane uses 52.3% of its core against the 53% target.
- The cluster's hold repair runs after detailed routing only in the cluster. The lane keeps its 12 ps margin through routing and has no such stage.
- With `scan_en` free, as the flow times it, the paths from `scan_en` to the clock gates' test enables miss setup by up to 144 ps at SS in the flow's own final report. Each mode holds `scan_en` constant, so sign-off does not time them, and the flow marks them false for setup while it repairs; a scan test that switches `scan_en` at speed would need them closed.

`make signoff` ran three times with both levels' build folders empty. The third run, in a clean clone of commit 5c9648b with an empty `HOME`, also built the cluster's hand-off views and the hand-off set. Both levels gave `SIGNOFF PASS`, the scan shift, the four-state check, the target checks and flat timing passed, and the whole target ended with status 0 after 2 h 42 min. The lane took 3,953 s to its three timing views (detailed routing 2,770 s on 8 threads), the lane's sign-off run 1,013 s, the cluster 3,186 s to GDS and its views (detailed routing 1,885 s) and the cluster's sign-off run 1,886 s. Both final netlists, the repair's cell list, the lane's views and the cluster's views and flat timing summary equal those of the signed-off layouts.

The second run, in a clean clone, signed both levels off: `SIGNOFF PASS bcg_lane` and `SIGNOFF PASS bcg_cluster`, with the scan shift, the four-state check, the target checks and flat timing passing after them. The clone started at commit 44fa866 and was brought to e22484e while its lane routed and to 5fc0f3c before the cluster's sign-off run; no file that a lane stage reads changed in those steps. The lane took 4,735 s from synthesis to its three timing views (detailed routing 3,325 s on 12 threads, beside other runs), the lane's sign-off run 1,141 s beside the cluster's build, the cluster 3,633 s from synthesis to GDS (detailed routing 2,221 s on 8 threads, the routed hold repair 57 s) and the cluster's sign-off run 2,029 s. Both final netlists, the repair's list of 27 cells and the flat timing figures equal those of the signed-off layouts above.

The first run, from commit 686eb18, took 3,870 s for the lane, 988 s for the lane's sign-off run, 3,115 s for the cluster and 1,880 s for the cluster's sign-off run. That cluster had a netlist loop at eight scan outputs, and the target's last step rebuilt the cluster on the placed lane's views, since it did not pass the routed lane's database; both faults are fixed (commit 7d7b2d4). The record is in *Cluster routing and sign-off run*.

## Hand-off

`make handoff` collects each level's GDS, abstract (LEF), timing views at SS, TT and FF (Liberty), netlist, extracted wires (SPEF) and constraints of both modes, with the flat timing summary and a checksum list. The timing views are written in a session of one corner each, without a port driving cell, and the constraints as sign-off reads them on the finished layout. The *Culcairn-BCG integration notes* give the pins, supplies, clock insertion delays, budgets and known limits for placing the cluster.

## Running

The project needs these tools on `PATH`: `signoff` (the sign-off command), `yosys` (with `read_slang`), `openroad` and `sta`, `verilator`, `iverilog`, `python3`, `tclsh` and GNU make. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed (`$FLOW_HOME/platforms/asap7`, default `/opt/orfs/flow`).

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/bcg_cluster.toml --only lock,design,bench,coverage,mutants`, the crossbar testbench, the lane flow through global placement with its constraint and floorplan checks, and `signoff run --early` on both levels.

| Target | Does |
| --- | --- |
| `make lane-place`, `make cluster-place` | a level through detailed placement |
| `make lane-backend`, `make cluster-backend` | clock tree, routing, GDS and each level's abstract, timing views and netlist; the cluster's routed hold repair (`make cluster-eco`) runs between its detailed routing and finish |
| `make lane-check` | floorplan and scan targets of the placed lane |
| `make targets` | floorplan, layer, Vt and scan targets of both finished layouts |
| `make xcheck` | four-state reset simulation of the RTL in Icarus |
| `make scan-lane`, `make scan-final` | scan shift through every chain of the placed lane, or of both routed netlists |
| `make flat-timing` | both levels timed flat in OpenSTA, and each level alone |
| `make cluster-final-image` | the layout picture above |
| `make handoff` | the hand-off set of both levels in `build/handoff`, from the finished layouts |
| `make signoff` | every level from a clean checkout, the sign-off runs, the checks above and the hand-off set |

Build the lane before the cluster, which reads the lane's views and GDS. The cluster's placement takes the lane's abstract and timing views from `cluster_lane_db`, by default the placed lane (`build/bcg_lane/6_place.odb`); give `cluster_lane_db=build/bcg_lane/final.odb` to build on the routed lane, as `make signoff` does. Stages rerun when the content of their inputs changes, not their dates.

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
