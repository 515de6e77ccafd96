Cluster routing and sign-off run
================================

The cluster was built on the routed lane's views, with the lane branch and register trunk of *Cluster clock tree*, routed on 8 threads and run through ``signoff run signoff/bcg_cluster.toml`` in both modes at SS, TT and FF.

.. code-block:: text

   Clock tree: registers at 447.4 ps slow, 231.8 ps fast, lane registers at 434.3 and 258.1, 3 trunk buffers
   [INFO RSZ-0032] Inserted 3537 hold buffers.
   Timing after cts at SS: setup WNS 10.1 ps TNS 0.0 ps, hold WNS 12.2 ps TNS 0.0 ps
   Timing after global_route at SS: setup WNS 9.7 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
   Timing after global_route at FF: setup WNS 160.2 ps TNS 0.0 ps, hold WNS 4.7 ps TNS 0.0 ps
   Detailed route: WARNING 10 violations and 0 antenna nets left
   Finish: Vt L 33646 cells, 99.9%

Global routing had no overflow. Detailed routing converged to 12 markers by its seventh iteration and ended with 10 after twenty.

Passed: clocks (every port register within 30 ps of the mean arrival, which covers review row A1), constraints, exceptions, SDC, corners, parasitics, placement, macros, grid, power, gate-level simulation of the bench on both netlists, bench and coverage.

Missed, each with its figure in the pending list:

.. code-block:: text

   fail setup/func/SS: -0.089486 ns (at least 0), scan_en to u_noc_rx/u_pin_gate.u_icg/SE; 73 of 16805 endpoints miss, by 0.7633 ns in all
   fail hold/func/SS: -0.012255 ns (at least 0), scan_in[19] to u_sequencer/_4052_/SI; 1 of 16805 endpoints miss
   fail hold/func/FF: -0.002999 ns (at least 0), scan_in[19] to u_sequencer/_4052_/SI; 11 of 16805 endpoints miss
   fail slew/func/SS: 3 pins over; worst u_noc_rx/_4434_/Y 0.3631 ns (at most 0.32)
   fail port_buffers: 19 ports meet logic with no buffer or pad between: m_axis_tready, s_axis_tvalid, scan_in[0], ...
   fail drop/VDD: 2.5796 % (at most 2), 18.1 mV at u_lane3 (271.467, 254.546)
   fail drop/VSS: 2.4677 % (at most 2), 17.3 mV at u_lane2 (271.467, 81.23)
   fail shorts: 4 shorts: VSS to scan_in[3] on M4 at 0.188 166.581 um, ...
   fail registers: 1340 of 4206 registers' next states differ from the RTL
   note: 1125 registers of the RTL have no partner: u_crossbar.g_station[3].read_pointer[0], ...

The shift mode met setup with about 3.1 ns to spare, and its only hold miss is the same ``scan_in[19]`` path. The RTL match could not pair 1,125 RTL registers with the final netlist's, among them the crossbar stations' FIFO pointers, and the cause was not found in this session. The bench passes on the synthesized and final netlists from random and all-ones starts, and the cluster's mutants pass. Equivalence of the final netlist with the synthesized one, structure, crossings, size and the outline goals passed. DRC, on the deck's sample of 238 of 1,190 windows, found 8 markers of two rules that stock blocks do not break, all at the west-edge scan pins:

.. code-block:: text

   fail rule/M4.AUX.3: 4 of 'M4 may not bend' at (0.12, 168.22) in bcg_cluster, ...
   fail rule/M4.S.1: 4 of 'Min. vertical spacing between M4 : 24nm' at (0.15, 169.27) in bcg_cluster, ...
   figures: power_mw=272.59 setup_slack_ns=-0.089486 hold_slack_ns=-0.012255 die_aspect_width=1.0231
   SIGNOFF FAIL bcg_cluster (not signed off): 21 passed; failed: rtl, routing, ir, drc, lvs, slack, electrical; open: levels

Fixes in the flow since this run
--------------------------------

The ten router markers are two faults of the floorplan, both now changed in the scripts:

- Six west-edge scan and sideband pins on M4 touch or crowd the M4 landing of the vias under the first M5 strap, which stood 0.17 um from the die edge (four of them are shorts, which LVS also reports). The first M5 strap now keeps 1 um from the west edge.
- Four gather banks stand on their neighbour, and the lowest output pin's wire lies inside the neighbour's spacing, as in the lane. The two banks of a lane now stand two M4 tracks apart.

The static drop, 2.58% on VDD and 2.47% on VSS against 2%, peaks inside the north-east and south-east lanes, where the lanes draw their 57.2 mW each through the cluster's M7 straps from the M8 and M9 mesh. The mesh pitch is halved to 10.752 um.

In the functional mode sign-off timed ``scan_en`` as a live input, and its paths to the clock gates' test enables missed by 89.5 ps at SS. Functional operation holds ``scan_en`` low, so the cluster's functional mode now sets ``scan_held``, as the lane's does, and the flow still leaves the pin free so that hold repair sees the shift paths.

Second run: floorplan, grid and constraint fixes
-------------------------------------------------

The cluster rebuilt with those changes (commit 78adf7c's scripts) routed with no marker, and DRC (238 of 1,190 windows), LVS by tracing, routing and the static drop (1.39% on VDD, 0.95% on VSS) passed; their pending rows had become stale, which the run reports as a failure of its own. Setup met at +13.4 ps.

.. code-block:: text

   fail hold/func/SS: -0.006872 ns (at least 0), scan_in[19] to u_crossbar/_5205_/SI; 1 of 11556 endpoints miss
   fail slew/func/TT: 71.988 ps (at most 60), u_sequencer/_3609_/CLK; 1 of 5195 pins over
   fail slew/func/SS: 3 pins over; worst u_sequencer/_2169_/Y 0.3646 ns (at most 0.32), u_sequencer/_1848_/Y 0.34 ns (at most 0.32)
   fail port_buffers: 19 ports meet logic with no buffer or pad between: m_axis_tready, s_axis_tvalid, scan_in[0], ...
   fail registers: 1340 of 4283 registers' next states differ from the RTL
   note: 1118 registers of the final netlist have no partner: u_bank0._086_, u_bank1._086_, ...
   SIGNOFF FAIL bcg_cluster (not signed off): 20 passed; failed: routing, ir, drc, lvs, clocks; open: rtl, slack, electrical, levels

The workload power read 43.9 mW in this run against 272.6 mW in the first: the lane's own run, whose power the cluster's run adds for each lane, was not a finished PASS run of the same GDS when it ran, so only the cluster's own cells were counted. The clock-pin slew came from one register that the tree builder hung on a leaf 63 um away, and the RTL match failed because synthesis gave about 1,100 flops generated names.

Fixes after the second run
--------------------------

- Every port that meets logic gets a buffer after scan stitching and after each repair (``buffer_bare_ports`` in the flow's set-up).
- Repair works to a slew margin of 20% (30% in the cluster, whose broadcast nets to the lanes cross the die).
- Synthesis names each flop after the register it holds (``rename -wire -move-to-cell`` before flop mapping).
- The clock tree stage moves a register that lies farther from its leaf than the cluster diameter (40 um) to the nearest leaf of the free register tree.
- Hold repair in the cluster keeps 8 ps on every path and 15 ps on the scan inputs. A margin of 15 ps everywhere needed more hold buffers than repair may add (RSZ-0060 at 6,763, in a trial clock-tree stage), and the split margin met hold with 4,424.

Third run: ``make signoff`` at commit 1dfc3d2
---------------------------------------------

The third run came from ``make signoff``, the lane and the cluster rebuilt from synthesis. Timing, clocks, routing, DRC, LVS and the drop's grid passed; setup met at +0.6 ps at SS and hold at +0.6 ps at FF, the clock slew peaked at 35.1 ps and the RTL match was down to 47 registers. The port buffers brought a fault of their own: the eight scan outputs that a lane pin drives had kept an inner net named after the port, and the written netlist joined the two through the buffer:

.. code-block:: text

   fail loop: 8 combinational loops not listed under [[allow]] what = "loop": (portbuf_scan_out_0_), ...
   error final/build: the bench does not build: ... Wire inputs its own output, creating circular logic (wire x=x)
   fail slew/func/SS: 1 pins over; worst u_noc_rx/_4464_/Y 0.3363 ns (at most 0.32)
   fail registers: 47 of 5137 registers' next states differ from the RTL: u_bank0.read_lane[0], ...
   SIGNOFF FAIL bcg_cluster (not signed off): 19 passed; failed: gatesim, equiv, structure, power, ir, slack, clocks, record; open: rtl, electrical, levels

Gate-level simulation, power and drop could not run on that netlist, and the slack and clocks failures are their stale pending rows. A buffer on such a port now takes the driver's side onto the new net and leaves the port on the net of its name; no lane port is of that kind, so the lane's build is unchanged by it. The slew margin in the cluster rose from 20% to 30% for the broadcast net over the limit.

Fourth run: netlist loop fixed, at commit 7d7b2d4
-------------------------------------------------

The cluster was rebuilt from synthesis on the signed-off lane with the port fix and a 30% slew margin, and run through ``signoff run signoff/bcg_cluster.toml -j 8 --record``.

.. code-block:: text

   Port buffers: 284 bare ports buffered: m_axis_tready, rst_n, s_axis_tdata[0], ...
   Clock tree: 2 stray registers moved to a nearer leaf
   [INFO RSZ-0032] Inserted 3997 hold buffers.
   Timing after cts at SS: setup WNS 10.5 ps TNS 0.0 ps, hold WNS 16.5 ps TNS 0.0 ps
   Timing after cts at FF: setup WNS 150.7 ps TNS 0.0 ps, hold WNS 7.9 ps TNS 0.0 ps
   Detailed route: 0 violations after iteration 8

Gate-level simulation (18 of 18 items, both netlists, random and all-ones starts), power, the drop (1.65% on VDD and 1.49% on VSS, against 2%), equivalence, structure, electrical (no slew, capacitance or port-buffer miss), clocks, routing and LVS passed. The RTL match passed in full: the 47 registers of the third run differed only through the loop. The cluster's run counted each lane with the 57.3 mW of the lane's own run. The only misses are ten hold endpoints:

.. code-block:: text

   fail hold/func/SS: -0.003178 ns (at least 0), scan_in[19] to u_crossbar/gr_data[5]/SI; 1 of 11556 endpoints miss
   fail hold/func/TT: -0.00067 ns (at least 0), scan_in[19] to u_crossbar/gr_data[5]/SI; 1 of 11556 endpoints miss
   fail hold/func/FF: -0.002409 ns (at least 0), u_sequencer/status_beat[167]/QN to u_noc_tx/m_axis_tdata[190]/SI; 9 of 11556 endpoints miss, by 0.00659 ns in all
   fail pending/*: nothing fails under the pending row bcg_cluster:rtl: remove the row
   note: the deck ran on 238 of the die's 1190 windows; --seed draws others
   figures: synth_cells=28323 cell_area_um2=4682.3 wire_length_um=3.0692e+05 power_mw=273.25
            setup_slack_ns=0.00607 hold_slack_ns=-0.003178 timed_endpoints=23674
   SIGNOFF FAIL bcg_cluster (not signed off): 27 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, faults, record

DRC on the deck's sample of 238 of 1,190 windows found no marker of a rule that stock blocks keep, and the levels check passed on the lane's signed-off run. Setup is +6.1 ps at SS; the clock reaches the registers at 384.5 ps with 64 ps of skew, 37.5 ps of slew, and the port registers within 12.4 ps of the mean arrival (review row A1). Power is 273.3 mW at TT with the four lanes. The run took 2,549 s.

The scan input's path met hold with the flow's 15 ps margin at global route and lost it in detailed routing and extraction; the nine shift paths into the NoC output registers met the flow's 8 ps margin. Each would take a delay cell on a routed database; the flow had no routed ECO stage then, and the lane's one ECO attempt had made the router start over. They stood in the pending list with their figures until the fifth run.

Fifth run: routed hold repair, at commit e22484e
------------------------------------------------

The fourth run's database was carried on by the new routed hold repair (``flow/eco.tcl`` and ``flow/eco_apply.tcl``, the cluster's ``10_eco.odb`` stage) and finished again; nothing before detailed routing was rebuilt. The repair times the routed database on its extracted wires, as sign-off does, with the scan inputs' own flow margin left out and ``scan_en`` free, and reads the fourth run's misses within 0.2 ps of sign-off's (−3.4 ps at SS for ``scan_in[19]``, −2.41 ps at FF on the NoC output registers). Each endpoint short of a 3 ps target gets one cell of its worst path, from the endpoint back to the launching register, moved to the next slower Vt of the same footprint and pin shapes, as long as setup through that cell keeps 10 ps; a round repeats until no endpoint is short. No cell moves and no wire changes:

.. code-block:: text

   Timing after eco_routed at SS: setup WNS 5.8 ps TNS 0.0 ps, hold WNS -3.5 ps TNS -10.0 ps
   Timing after eco_routed at FF: setup WNS 148.1 ps TNS 0.0 ps, hold WNS -2.4 ps TNS -7.4 ps
   ECO: wire1058 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R for reset_west_n/SE
   ECO: portbuf_scan_in_19_ BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R for u_crossbar/gr_data[5]/SI
   ECO: hold7678 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for u_noc_tx/m_axis_tdata[190]/SI
   ...
   ECO: u_sequencer/status_beat\[167\] SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_noc_tx/m_axis_tdata[190]/SI
   ECO: 27 cells moved to a slower flavour
   ECO: worst hold slack at SS 9.9 ps
   ECO: worst hold slack at FF 3.2 ps
   Timing after eco at SS: setup WNS 5.8 ps TNS 0.0 ps, hold WNS 9.9 ps TNS 0.0 ps

The 27 cells are 16 hold buffers, one port buffer, one buffer of the scan-enable tree (whose hold path into the reset registers' scan enable read −3.5 ps with ``scan_en`` free; sign-off holds ``scan_en`` in each mode and does not time it) and nine launching registers of the NoC output chains, where the slower buffer alone gained only 2.4 ps at FF. The cluster's cells are now 99.8% LVT and 0.2% RVT (77 cells, with the clock gates).

Two versions before this one failed, and neither is part of the flow. The first inserted hold buffers with ``repair_timing -hold`` (18 buffers, 36 nets to route again) and routed the changed nets incrementally: the detailed router read every net's guides and started over on the whole die, with 750,000 markers at 60% of its first iteration, and was stopped after six minutes. The second moved the cells but wrote its database after extraction, which drops the router's patches: sign-off's routing check then read 14,585 minimum-area markers on M2 and more on M3 to M7, and LVS found four wires of the database missing from the GDS. That run was stopped, and the repair now lists the cells and moves them in a second session on the routed database as written. While the cell choice was written, drafts that walked each path from the wrong end, or looked cells up by names without their escapes, stopped on the stage's own check, with hold still short at the end (``ECO: hold still missed after 3 rounds: FF -0.1 ps``, then ``FF -1.4 ps``).

``signoff run signoff/bcg_cluster.toml -j 8 --record`` on the finished database, with an empty pending list, signed the cluster off in 2,856 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 176 s
   PASS  routing      6 of 6 items passed, 756 s
   PASS  lvs          7 of 7 items passed, 986 s
   PASS  ir           2 of 2 items passed, 1044 s
   PASS  drc          3 of 3 items passed, 2856 s
   figures: synth_cells=28323 cell_area_um2=4682.3 wire_length_um=3.0692e+05 power_mw=273.25
            setup_slack_ns=0.00607 hold_slack_ns=0.003207 timed_endpoints=23674
   SIGNOFF PASS bcg_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Hold is +12.9 ps at SS, +6.3 ps at TT and +3.2 ps at FF in both modes, and setup +6.1 ps at SS, as before the repair. Power (273.3 mW at TT with the four lanes), the drop (1.65% on VDD, 1.49% on VSS), the clocks, gate-level simulation, equivalence and the RTL match are unchanged from the fourth run.

``make signoff`` from a clean clone, with the routed hold repair
-----------------------------------------------------------------

``make signoff`` ran in a clean clone with an empty build folder, on the scripts of commit 5fc0f3c (the clone started at 44fa866 and was brought forward while its lane routed and before the cluster's sign-off run; no lane stage's inputs changed). It rebuilt both levels from synthesis, and its lines were:

.. code-block:: text

   make signoff: bcg_lane to GDS and views in 4735.30 s
   make signoff: bcg_cluster to GDS in 3632.95 s
   SIGNOFF PASS bcg_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   make signoff: bcg_lane sign-off run in 1140.59 s
   SIGNOFF PASS bcg_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make signoff: bcg_cluster sign-off run in 2029.42 s
   control outputs known after reset: 6 of 6, in 411 cycles
   Lane check: every target met but 1 listed miss
   Cluster check: every target met
   Flat slack lies within 3.2 ps of the lane alone and within 4.1 ps of the cluster alone.

The clone holds no locked limits beside it, so its runs list ``lock`` as not applicable; the signed-off runs above compared them. The routed hold repair chose the same 27 cells, both final netlists are byte for byte those of the fifth run and the lane's fourth, and the flat timing figures are the same.

Third ``make signoff``, with the hand-off set
---------------------------------------------

The third run started from a clean clone of commit 5c9648b, with empty build folders and an empty ``HOME``, and ran unchanged to its end. Its ``cluster-backend`` step now writes the cluster's abstract, timing views and netlist, and its last step collects the hand-off set (*Hand-off views and power-feed trials*). Its lines were:

.. code-block:: text

   make signoff: bcg_lane to GDS and views in 3953.12 s
   make signoff: bcg_cluster to GDS in 3186.04 s
   SIGNOFF PASS bcg_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   make signoff: bcg_lane sign-off run in 1013.46 s
   SIGNOFF PASS bcg_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make signoff: bcg_cluster sign-off run in 1885.79 s
   control outputs known after reset: 6 of 6, in 411 cycles
   Lane check: every target met but 1 listed miss
   Cluster check: every target met
   Flat slack lies within 3.2 ps of the lane alone and within 4.1 ps of the cluster alone.
   handoff: 19 files in build/handoff

Detailed routing took 2,770 s in the lane and 1,885 s in the cluster, on 8 threads each. The whole target took 2 h 42 min and ended with status 0. Both final netlists, the repair's 27 cells, the lane's views, the cluster's views and the flat timing summary equal those of the signed-off layouts.
