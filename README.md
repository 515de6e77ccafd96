# Culcairn-BCG

Culcairn-BCG is the BiCGSTAB solver cluster of a sparse-solver accelerator, built in ASAP7 at 900 MHz. One cluster solves a 2,048-row nonsymmetric subdomain with Jacobi-preconditioned BiCGSTAB in FP32. The matrix streams in twice per iteration over a 256-bit AXI4-Stream input, and the solution and a status packet leave over a 256-bit AXI4-Stream output. Four copies of one hardened lane partition (`bcg_lane`) sit at the corners of the cluster top (`bcg_cluster`), which holds eight gather banks behind a 4x8 crossbar in the spine between the lane columns, the dot-product reduction, the FP32 divide and multiply units and the packet sequencer.

<img src="runs/images/cluster.png" width="480" alt="Finished cluster">

The finished cluster with the lanes' layouts merged in (`make images`). Blue: the lanes' vector SRAMs. Orange: the gather banks. Magenta: the crossbar's cells. Light green: the cluster's other cells. Dark green: the lanes' cells. Yellow hatch: SRAM keep-outs. Grey hatch: the channel between the lane rows. The routing is dimmed. The finished lane is in `runs/images/lane.png`.

## Since release 1.2: the input port after the stop

The interface requires that, once the stop is decided, MATRIX packets are accepted and discarded again while SOLUTION and STATUS go out (*Culcairn-BCG interface*, *Operation and ordering*). The sign-off testbench compares every output beat and times `s_axis_tready` outside a solve, but not in that window, so a sequencer that never raises `stopped`, which holds the streamed-ahead passes at the port until the STATUS beat has gone out, passed every test. The sign-off testbench stays as it is. A monitor bound into it, `tests/port/stop_drain_check.sv`, requires every MATRIX beat offered between a SOLUTION header and its STATUS beat to find `s_axis_tready` high, and `make ci-port`, part of `make ci`, plays every bench run with it on `rtl/` and on a copy with that fault. On `rtl/` no beat of the 21,150 offered in the window was refused; with the fault the monitor fails 11 of the 12 runs while the bench alone passes all 12 (*Input port after the stop*). The RTL, the constraints and the layouts are unchanged, so the sign-off figures stay those of release 1.2.

## Release 1.2

Release 1.2 recovers area and power from release 1.1 without changing the function, the cycles per iteration (10,251) or the gather latency (5). The sign-off benches are the final benches of release 1.1, unchanged. Its release run built every level from a clean clone with an empty build folder and an empty `HOME`, and ran both sign-off runs with `--release` (*Release 1.2 run*):

    SIGNOFF PASS bcg_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bcg_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The scan shift, four-state, target, hold-buffer, flat timing and views checks, the hand-off set and the pictures followed and passed, and `make signoff` ended with status 0 after 2 h 54 min. The run started on commit 215c042 and was moved forward, while the cluster was being routed, to the release commit 58d4d2b, which changes only the views check's tolerance, a file that no build stage reads (*Release 1.2 run*). The record and this note came in commit a8dce52.

What changed since 1.1:

- One lane input port. Each lane took the same 64-bit slice of the crossbar's bus twice, as `nz_data` and `ld_data`. It now takes it once, as `in_data`, registered once through a clock gate that either strobe opens, and the SpMV pipe and the load path read that register one cycle after the pins, as before. A simulation check stops when both strobes are high in one cycle. The lane has 360 pins, 64 fewer (*One lane input port: benches, survivors and coverage*).
- Scan chains ordered by clock leaf. Inside the clock tree stage, after the tree, the gate-delay buffers and detailed placement and before timing repair, the scan flops are grouped by the cell that clocks them, ordered by location, and the groups joined in location order along the tree, in the same chains as before (`flow/scan_reorder.tcl`).
- Delay cells at the NoC inputs. `HB4xp67_ASAP7_75t_L` is released for the NoC input hold paths alone, up to two cells an input, with no early clock leaf (`flow/noc_hold.tcl`).
- Lane outline at 53%. The sizing rule takes the growth measured on the recovered lane, 1.12 in place of 1.25, and the lane is drawn at 141.576 x 158.496 um so that the routed lane reads 52.68%. The cluster is drawn from the new lanes at 337.716 x 329.400 um.
- Routed repairs. The lane now has the routed hold repair that the cluster has, and the cluster repairs hold at global route on placement estimates and then setup again.
- Floorplan and clock tree. The gather banks keep the edges that face standard-cell rows clear of the follow-pin rails, which a new floorplan check measures at every macro: in the first build of this release two banks stood 9 nm over a rail, two shorts. The clock tree stage now also moves a stray register behind a clock gate to the nearest leaf of the same gate. Once the banks had moved, three registers behind one gate hung 92 to 103 um from their leaf, and the clock slew there read 105.7 ps at TT against 60; in the release it is 46.8 ps at the worst pin.

## Release 1.1

Release 1.1 corrects three faults of release 1.0 and re-closes what they moved. Its release run built commit 9cd5d9d from a clean clone with an empty build folder and an empty `HOME`, and ran both sign-off runs with `--release` (*Release 1.1 run*):

    SIGNOFF PASS bcg_lane
    SIGNOFF PASS bcg_cluster

The scan shift, four-state, target, flat timing and views checks, the hand-off set and the pictures followed and passed, and `make signoff` ended with status 0 after 3 h 13 min. The record and this note came in commit 253c27f.

What changed since 1.0:

- Sign-off benches. Two bench runs were added from the specification. `fp_edges` puts FP32 edge rows into every lane (rounding carries, sticky bits, exact cancellations, multiply-add ties at every leading-zero count, zero products, a NaN at the row adder) and runs quotients that need the divider's exponent bit 8. `control` puts every breakdown threshold at its value and one ulp either side, resets from a random state in a LOAD and in a pass, and holds a STATUS at the port. Each survivor of the second draw of release 1.0 was applied by hand, and the benches caught all but five, which change nothing at the ports (*Mutant tests, FP32 datapath*, *Control and reset survivors of the second mutants draw*). With the release 1.1 benches the mutants check passed at seeds 2 and 3 on both levels and at seed 4 on the lane, and failed at seed 4 on the cluster, 24 of 30 (*Release 1.1 run*).
- Scan enable. The `shift` mode no longer holds `scan_en`. It is timed as a scan input at the 10 ns period into every scan enable and clock-gate test enable, in setup and hold at every corner. The specification now states the capture scheme, launch-on-capture with one shift period for `scan_en` to settle (*Scan enable in the shift mode*).
- Timing views. The views of both levels now carry the derates in their setup and hold arcs, count the port load once, and give the real earliest and latest register arrivals in their clock tree arcs. The cluster was rebuilt and re-closed on the corrected lane views, and its sign-off through the lane's views now lies within 0.2 ps of flat timing or on its pessimistic side. `make views-check` covers both levels, both modes and three corners, port by port (*Timing views with derates, and the cluster rebuilt on them*, *Hand-off views against both levels*).

The lane's layout is unchanged since 1.0. The RTL is unchanged since its freeze at commit c84bb75.

## Since release 1.1: the sign-off benches made final

The benches now have a test for each survivor of release 1.1 that an input at the ports can expose, and the reasoning from the RTL for each that none can (*Survivor tests and the final sign-off benches*). The RTL, the constraints and the flow are unchanged, so the sign-off figures below stay those of release 1.1 (commit 9cd5d9d). The bench, coverage and mutants figures in this section come from the benches of commit 9d8b83e.

- FP32: SpMV addends in the top binade and at infinity, single sticky bits at every leading-zero count from 2 to 48 in every lane, and exact ties of the scalar multiplier (`fp_edges`).
- Comparisons and packets: the tolerance and both breakdown thresholds one bit below their values, each bit once, and LOADs of the wrong length before a refused START (`control`).
- Output port and probe: every SOLUTION held at every occupancy of the lanes' output buffers, the gather latency of every STATUS held to 5 to 8, and `gather_probe`, which gives each lane alone the largest probe reading (`conflicts` and every run).
- Resets: the new run `reset_sweep` puts a reset of the minimum length at each cycle of a lane command's transfer, of the omega divide and multiply, and of a SOLUTION with every credit outstanding, each followed by a header in the first cycle after reset.
- `make survivors` applies each listed survivor by hand to a copy of the RTL and plays every run: 7 are caught and 22 rows, covering 24 survivors, pass every run, as the tables expect.

| Mutants, final benches | Default | Seed 2 | Seed 3 | Seed 4 | Seed 5 (once) |
| --- | --- | --- | --- | --- | --- |
| `bcg_lane`, of 30 and of 20 in control | 28, 17 | 29, 19 | 29, 19 | 29, 19 | 26, 19 |
| `bcg_cluster`, of 30 and of 20 in control | 29, 18 | 27, 19 | 30, 19 | 27, 18 | 28, 17 |

Every draw passes both bars (26 of 30, 14 of 20). The twelve bench runs take 26.1 s together, against 12.4 s before. Coverage is 99.35% of lines and 99.53% of branches on the cluster, and 99.78% and 99.54% on the lane. The final benches pass gate-level simulation on the release 1.1 netlists of both levels (`--only gatesim`). `make ci` took 9 min 43 s on a clean clone of commit 6d792d7.

## Targets and results

All figures are from the release 1.2 release run (commit 58d4d2b), named in the last column by the check or make target that gave them: both sign-off runs with `--release`, the own checks of `make signoff`, and, for mutants at seeds 2 to 4, the draws on its RTL (*Release 1.2 run*). Timing is at SS (0.63 V, 100 C) with 5% derates and 33 ps of setup uncertainty, on extracted parasitics, and hold is also at TT and FF. Power and drop rest on typical-only SRAM models with no power of their own, so they are estimates.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Cycles per iteration, 16,384-nonzero system | at most 10,500 | 10,251 | bench `workload`, both sign-off runs |
| Gather latency, farthest bank, no conflicts | at most 8 | 5, and 5 for all 32 lane and bank pairs | bench `workload`; `tests/crossbar` in CI |
| Clock | 1.111 ns, one domain | 1.111 ns | both sign-off runs |
| NoC port register clock arrival | within 30 ps of the mean (sign-off allows 55.6 ps) | 16.5 ps SS, 12.8 ps TT, 10.9 ps FF (33.8 ps at SS in the first build) | cluster sign-off run, `clocks` |
| Lane slack, both modes | setup at least +10 ps, hold at least +3 ps (flow targets) | setup +24.5 ps SS, +218.0 ps TT, +264.9 ps FF; hold +6.1 ps SS, +6.2 ps TT, +3.5 ps FF | lane sign-off run |
| Cluster slack, both modes | setup at least +10 ps, hold at least +3 ps (flow targets) | setup +13.0 ps SS, +108.3 ps TT, +154.5 ps FF; hold +7.6 ps SS, +11.3 ps TT, +3.0 ps FF | cluster sign-off run |
| Flat timing across both levels | no violation: worst slack at least 0 and no violating endpoint, setup and hold, both modes, SS and FF, flat and each level alone | no violation in any session; setup +11.2 ps; hold +5.9 ps SS, +3.0 ps FF in func; within 3.2 ps of the lane alone and 0.6 ps of the cluster alone | `make flat-timing` on the release 1.2 layouts built again at commit 70a6ae9 (*Flat timing held to no violation*) |
| Views against each level | no port optimistic beyond 21 ps SS, 16 ps TT, 12 ps FF | largest: lane +17.3 ps, cluster +19.8 ps (output hold, SS) | `make views-check` |
| Lane outline | at most 23,420 um² | 141.576 x 158.496 um = 22,439 um² | lane sign-off run, goal `die_area_um2` |
| Cluster outline | at most 115,620 um² | 337.716 x 329.400 um = 111,244 um² | cluster sign-off run, goal `die_area_um2` |
| Cluster aspect | at most 1.2 | 1.025 | cluster sign-off run; `make targets` |
| Lane utilization, routed | 53% | 52.68%, with the rule's growth of 1.12 | `make targets` |
| Channel between lanes | at most 12 um | 11.808 um | `make targets` |
| SLVT share | at most 25% of cells | 0% in both levels | `make targets` |
| Hold buffers on scan links | a tenth of release 1.1's | lane 79 (limit 405), cluster 23 (limit 280) | `make hold-buffers` |
| Hold cells at a NoC input | at most 2 | 2 at most, 320 at 258 inputs | `make hold-buffers` |
| Static IR drop | 1% lane, 2% cluster | lane 0.20%; cluster 1.45% VDD, 1.63% VSS | both sign-off runs |
| Workload power at TT | reported | lane 57.06 mW; cluster 271.9 mW with its lanes | both sign-off runs |
| Coverage | 90% lines and branches | cluster 99.36% lines, 99.53% branches; lane 99.78% lines, 99.54% branches | both sign-off runs |
| Mutants | 26 of 30, 14 of 20 in control | cluster 29 of 30, 18 of 20; lane 28 of 30, 17 of 20; every draw at seeds 2 to 4 on the new RTL passes | both sign-off runs; `--only mutants --seed N` on the RTL of commit 57201df |
| Gate-level benches | every run on the routed netlists | lane 24 of 24; cluster 24 of 24 | both sign-off runs, `gatesim` |
| Scan shift, routed netlists | every chain | lane 4 chains, 5,548 flops; cluster 20 chains, 27,387 flops | `make scan-final` |
| Four-state reset check | no unknown control output | 6 of 6 known | `make xcheck` |

## Size

`VECTOR_PIPES` is 2, because one vector pipe needs about 11,950 cycles an iteration against the 10,500-cycle limit. The first estimate did not count the FP32 fused multiply-add units at their real size, about 6,600 cells each, and a lane holds three of them. The planned size is twice the first estimate, as the specification's limits state.

| Level | First estimate | Planned | Synthesized | Routed, 1.1 | Routed, 1.2 |
| --- | --- | --- | --- | --- | --- |
| `bcg_lane` | 25,000 | 50,000 | 42,643 | 49,505 | 44,276 |
| `bcg_cluster`, own logic | 18,000 | 36,000 | 28,323 | 34,224 | 30,898 |
| cluster in all | 118,000 | 236,000 | 198,895 | 232,244 | 207,002 |

## Sign-off status

Signed off. In the release 1.2 release run both levels end SIGNOFF PASS under the release bars, and the own checks pass: scan shift, four-state reset, floorplan and scan targets, the hold-buffer census, flat timing, the views check and the hand-off set. Every review row has a test or run (*Design review*, rows P1 to P5 for this release). Release 1.2 is recorded in *Release 1.2 run*, release 1.1 in *Release 1.1 run*, the final benches in *Survivor tests and the final sign-off benches*, release 1.0 in *Release 1.0 run*, and the earlier runs in `runs/`. Release 1.1 stays buildable from commit 9cd5d9d. The flat timing check fails on a violation from commit 70a6ae9 on, and on the release 1.2 layouts, built again by `make signoff signoff_flags=--release` with both levels ending SIGNOFF PASS, it passed (*Flat timing held to no violation*).

### Open items

These are known and not fixed.

- 25 mutants of the default draw and of seeds 2 to 4 survive the final benches, 24 from release 1.1 and one new one of the lane's seed-3 draw on the release 1.2 RTL, which holds the input word register's gate open in every cycle. For each, the RTL shows why no input at the ports exposes it, or, for five, that it moves only the cycles per iteration, which the specification bounds at 10,500 and does not fix. None was proved equivalent. The seed-5 draw of release 1.1 was not drawn again (*Survivor tests and the final sign-off benches*, *Release 1.2 run*).
- No register behind a clock gate is reset in the present RTL, so the gate wrapper's reset term, which the specification asks for, guards none yet. Its mutants stay listed.
- `reset_sweep` sweeps each cycle of a lane command's transfer, not of the command's whole execution, and the omega step's divide and multiply, not beta's. The single-bit comparisons clear a bit in the limit only, not in the compared value. The hold sweep releases a buffer at occupancy 0 only in some runs.
- A view holds one clock-to-output table a transition and takes the chip's load at the level's last driver, so hold at the outputs reads better through the views than on the level, by up to 17.3 ps on the lane and 19.8 ps on the cluster at SS. The views check's tolerance covers it, and the integration notes give the margins to keep.
- The input port after the stop is checked by an own monitor beside the sign-off testbench, not by sign-off: the sign-off runs' `mutants` and `gatesim` checks play the testbench alone, and the monitor has not been run on the gate-level netlists. The `control` run offers no MATRIX beat in that window (*Input port after the stop*).
- The paths from `scan_en` are timed at the 10 ns shift period only, so the capture scheme must stay launch-on-capture.
- The cluster's static drop holds its 2% only while every M9 strap is fed along its length (*Hand-off views and power-feed trials*, on the release 1.0 layout).
- Hold margins stay near the flow's target of +3 ps: lane +3.5 ps and cluster +3.0 ps at FF.
- The recovery took hold cells off the scan links and the NoC inputs. The lane's other input ports still hold 541 hold buffers, most of them between its pins and the SpMV pipe's registers, and the cluster's paths between registers and its lanes or banks took 77 against 10. Workload power fell by 0.24 mW on the lane (0.4%) and by 1.23 mW (0.45%) on the cluster with its lanes, since the removed buffers sat mostly on scan links, which switch little in the workload.
- The cluster's global-route stage repairs hold on placement estimates, because on the router's estimate the repair did not finish; the routed repair then closes what routing moves (two cells in the cluster and one in the lane in this release).

## Building and testing

The project needs these tools on `PATH`: `signoff` (the sign-off command), `yosys` (with `read_slang`), `openroad` and `sta`, `verilator`, `iverilog`, `python3` with the `klayout` module, `tclsh` and GNU make. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed (`$FLOW_HOME/platforms/asap7`, default `/opt/orfs/flow`).

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/bcg_cluster.toml --only lock,design,bench,coverage,mutants`, the crossbar testbench, the input port checks (`make ci-port`), the lane flow through global placement with its constraint and floorplan checks, and `signoff run --early` on both levels.

`make signoff` builds every level from a clean checkout, runs both sign-off runs and the own checks, and writes the hand-off set and the pictures. It takes about three hours. A release runs it as `make signoff signoff_flags=--release`. Stages rerun when the content of their inputs changes, not their dates.

| Target | Does |
| --- | --- |
| `make lane-place`, `make cluster-place` | a level through detailed placement |
| `make lane-backend`, `make cluster-backend` | clock tree with the scan chains ordered by clock leaf, routing, the routed hold repair, GDS, and each level's abstract, timing views and netlist |
| `make lane-check`, `make targets` | floorplan and scan targets of the placed lane, or of both finished layouts |
| `make xcheck`, `make scan-final` | four-state reset simulation; scan shift through both routed netlists |
| `make ci-port` | the input port monitors bound into the sign-off testbench, played through every bench run on `rtl/` and on each listed fault, which must fail them (about a minute) |
| `make survivors` | each listed mutant survivor applied by hand to a copy of the RTL and played through every bench run (about 12 minutes) |
| `make flat-timing` | both levels timed flat, and each level alone, failing on any violation |
| `make handoff`, `make views-check` | the hand-off set in `build/handoff`; both levels' views against their own timing, port by port |
| `make images`, `make hold-buffers` | the layout pictures; the hold buffer census by class, held to its targets |

Build the lane before the cluster, which reads the lane's views and GDS. The cluster's placement takes the lane's views from `cluster_lane_db`, by default the placed lane; `make signoff` passes the routed lane.

## Hand-off

`make handoff` collects each level's GDS, abstract, timing views at SS, TT and FF, netlist, extracted wires and constraints of both modes at each corner, with the flat timing summary and a checksum list. The *Culcairn-BCG integration notes* give the pins, supplies, clock insertion delays, budgets, the views' limits and the known limits for placing the cluster.

| Folder | Contents |
| --- | --- |
| `rtl/`, `tb/`, `model/`, `tests/` | Verilog, the cluster testbench, the reference model, unit benches and own checks |
| `constraints/`, `flow/`, `signoff/` | SDC by level and mode, the flow scripts with per-level settings, the sign-off configurations |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and pictures |
