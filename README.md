# Culcairn-BCG

Culcairn-BCG is the BiCGSTAB solver cluster of a sparse-solver accelerator, built in ASAP7 at 900 MHz. One cluster solves a 2,048-row nonsymmetric subdomain with Jacobi-preconditioned BiCGSTAB in FP32. The matrix streams in twice per iteration over a 256-bit AXI4-Stream input, and the solution and a status packet leave over a 256-bit AXI4-Stream output. Four copies of one hardened lane partition (`bcg_lane`) sit at the corners of the cluster top (`bcg_cluster`), which holds eight gather banks behind a 4x8 crossbar in the spine between the lane columns, the dot-product reduction, the FP32 divide and multiply units and the packet sequencer.

<img src="runs/images/cluster.png" width="480" alt="Finished cluster">

The finished cluster with the lanes' layouts merged in (`make images`). Blue: the lanes' vector SRAMs. Orange: the gather banks. Magenta: the crossbar's cells. Light green: the cluster's other cells. Dark green: the lanes' cells. Yellow hatch: SRAM keep-outs. Grey hatch: the channel between the lane rows. The routing is dimmed. The finished lane is in `runs/images/lane.png`.

## Release 1.0

The release run of release 1.0 built commit d97a935. It rebuilt both levels from a clean clone of that commit with an empty build folder and an empty `HOME`, and ran both sign-off runs with `--release` (*Release 1.0 run*):

    SIGNOFF PASS bcg_lane
    SIGNOFF PASS bcg_cluster

The scan shift, four-state, target and flat timing checks, the hand-off set, the views check (with seven listed misses) and the pictures followed and passed, and `make signoff` ended with status 0 after 2 h 49 min. The final netlists and timing views are byte for byte those of the earlier signed-off runs, and the streams and extracted wires differ only in their date stamps. The tag `v1.0` marks the commit that adds this release note. It differs from d97a935 only in the documents and run records and in the hold buffer census (`flow/hold_buffers.tcl` and its make target), on which no build stage depends.

The release contains the RTL (frozen at commit c84bb75), the testbench and reference model, both levels' flow from RTL to GDS with the cluster's routed hold repair, the sign-off configurations with the specification's limits, the project's own checks, and the hand-off set for chip integration (`make handoff`, described in the *Culcairn-BCG integration notes*). Its listed items are under *Open items* below.

## Targets and results

All figures are from the release run of commit d97a935, named in the last column by the check or make target that gave them. Timing is at SS (0.63 V, 100 C) with 5% derates and 33 ps of setup uncertainty, on extracted parasitics, and hold is also at TT and FF. Power and drop rest on typical-only SRAM models with no power of their own, so they are estimates.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Cycles per iteration, 16,384-nonzero system | at most 10,500 | 10,251 | bench `workload`, both sign-off runs |
| Gather latency, farthest bank, no conflicts | at most 8 | 5, and 5 for all 32 lane and bank pairs | bench `workload`; `tests/crossbar` in CI |
| Clock | 1.111 ns, one domain | 1.111 ns | both sign-off runs |
| Lane setup and hold slack, both modes | at least 0 | setup +32.4 ps, hold +3.4 ps | lane sign-off run |
| Cluster setup and hold slack, both modes | at least 0 | setup +6.1 ps; hold +12.9 ps SS, +6.3 ps TT, +3.2 ps FF | cluster sign-off run |
| Flat timing across both levels | reported | setup +5.9 ps; hold +12.9 ps SS, +3.2 ps FF in func | `make flat-timing` |
| Lane outline | at most 23,420 um² | 144.696 x 161.824 um = 23,415 um² | lane sign-off run, goal `die_area_um2` |
| Cluster outline | at most 115,620 um² | 343.926 x 336.150 um = 115,611 um² | cluster sign-off run, goal `die_area_um2` |
| Cluster aspect | at most 1.2 | 1.023 | cluster sign-off run; `make targets` |
| Lane utilization, routed | 53% | 52.3% | `make targets` |
| Channel between lanes | at most 12 um | 11.872 um | `make targets` |
| SLVT share | at most 25% of cells | 0% in both levels | `make targets` |
| Static IR drop | 1% lane, 2% cluster | lane 0.20%; cluster 1.65% VDD, 1.49% VSS | both sign-off runs |
| Workload power at TT | reported | lane 57.3 mW; cluster 273.3 mW with its lanes | both sign-off runs |
| Coverage | 90% lines and branches | 99.2% lines, 99.3% branches | cluster sign-off run |
| Mutants | 26 of 30, 14 of 20 in control | cluster 29 of 30, 18 of 20; lane 28 of 30, 17 of 20 | both sign-off runs |
| Scan shift, routed netlists | every chain | lane 4 chains, 5,593 flops; cluster 20 chains, 27,567 flops | `make scan-final` |
| Four-state reset check | no unknown control output | 6 of 6 known | `make xcheck` |

## Size

`VECTOR_PIPES` is 2, because one vector pipe needs about 11,950 cycles an iteration against the 10,500-cycle limit. The first estimate did not count the FP32 fused multiply-add units at their real size, about 6,600 cells each, and a lane holds three of them. The planned size is twice the first estimate, as the specification's limits state.

| Level | First estimate | Planned | Synthesized | Routed |
| --- | --- | --- | --- | --- |
| `bcg_lane` | 25,000 | 50,000 | 43,289 | 49,505 |
| `bcg_cluster`, own logic | 18,000 | 36,000 | 28,323 | 34,469 |
| cluster in all | 118,000 | 236,000 | 201,479 | 232,489 |

## Sign-off status

Closed: both levels are signed off with an empty `signoff/pending` in the release run, and every review row has a test or run (*Design review*). The own checks pass: scan shift, four-state reset, floorplan and scan targets, flat timing and the hand-off set. The release run, the views check, the second draw of DRC windows and mutants and the hold buffer census are recorded in *Release 1.0 run*, and the earlier runs in `runs/`.

### Open items

None of these is fixed in release 1.0.

- The cluster's timing views promise up to 41.2 ps more slack at SS than the cluster has (`make views-check` of the release, seven listed misses; the check now fails on these views). The view writer sets the 5% derates aside, the view session counts the 3 fF output load twice, and a single view holds one clock-to-output delay a transition. The views' `max_clock_tree_path` values are also wrong. The *Culcairn-BCG integration notes* give the margins to keep and say how to sign off the chip from the netlist and extracted wires.
- On a second draw (`--seed 2`) on the release layouts, the benches catch 23 of 30 mutants in each configuration, against the 85% bar, and pass the control draw. Most survivors sit in FP32 rounding and cancellation logic, which the project's FP32 unit bench (`tests/fp`) catches but which is not a sign-off bench, and the rest in reset values and rare comparisons (*Release 1.0 run*).
- Each lane takes the same 64-bit slice of the crossbar's bus twice, as `nz_data` and as `ld_data`, and never reads `nz_data[61:43]`. About 64 pins a lane, and their port registers, carry nothing that the other port does not.
- The cluster holds 3,927 hold buffers, 11.4% of its own cells: 2,746 on scan links between neighbouring registers and 1,102 between the NoC inputs and their registers (`make hold-buffers`). An earlier record placed most of them on the SRAM inputs, which the census does not bear out.
- The cluster's static drop holds its 2% only while every M9 strap is fed along its length. Point feeds read 2.27% at 110 bumps a rail and 3.30% at 36 (*Hand-off views and power-feed trials*).
- The paths from `scan_en` to the clock gates' test enables are not closed at speed (−144 ps at SS in the flow's report). Both sign-off modes hold `scan_en` constant.
- The lane outline is 1.3% under the floorplan's sizing rule, a listed miss of the floorplan check. The routed lane uses 52.3% of its core.
- Margins are thin: cluster setup +6.1 ps and FF hold +3.2 ps.

## Building and testing

The project needs these tools on `PATH`: `signoff` (the sign-off command), `yosys` (with `read_slang`), `openroad` and `sta`, `verilator`, `iverilog`, `python3` with the `klayout` module, `tclsh` and GNU make. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed (`$FLOW_HOME/platforms/asap7`, default `/opt/orfs/flow`).

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/bcg_cluster.toml --only lock,design,bench,coverage,mutants`, the crossbar testbench, the lane flow through global placement with its constraint and floorplan checks, and `signoff run --early` on both levels.

`make signoff` builds every level from a clean checkout, runs both sign-off runs and the own checks, and writes the hand-off set and the pictures. It takes about three hours. A release runs it as `make signoff signoff_flags=--release`. Stages rerun when the content of their inputs changes, not their dates.

| Target | Does |
| --- | --- |
| `make lane-place`, `make cluster-place` | a level through detailed placement |
| `make lane-backend`, `make cluster-backend` | clock tree, routing, GDS, the cluster's routed hold repair, and each level's abstract, timing views and netlist |
| `make lane-check`, `make targets` | floorplan and scan targets of the placed lane, or of both finished layouts |
| `make xcheck`, `make scan-final` | four-state reset simulation; scan shift through both routed netlists |
| `make flat-timing` | both levels timed flat, and each level alone |
| `make handoff`, `make views-check` | the hand-off set in `build/handoff`; both levels' views against their own timing, port by port |
| `make images`, `make hold-buffers` | the layout pictures; the hold buffer census |

Build the lane before the cluster, which reads the lane's views and GDS. The cluster's placement takes the lane's views from `cluster_lane_db`, by default the placed lane; `make signoff` passes the routed lane.

## Hand-off

`make handoff` collects each level's GDS, abstract, timing views at SS, TT and FF, netlist, extracted wires and constraints of both modes at each corner, with the flat timing summary and a checksum list. The *Culcairn-BCG integration notes* (`doc/integration.rst`) give the pins, supplies, clock insertion delays, budgets, the views' limits and the known limits for placing the cluster.

| Folder | Contents |
| --- | --- |
| `rtl/`, `tb/`, `model/`, `tests/` | Verilog, the cluster testbench, the reference model, unit benches and own checks |
| `constraints/`, `flow/`, `signoff/` | SDC by level and mode, the flow scripts with per-level settings, the sign-off configurations |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and pictures |
