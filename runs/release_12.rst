Release 1.2 run
===============

Release 1.2 recovers area and power without changing the function, the cycles per iteration or the gather latency: each lane takes its input word on one port, the scan chains are ordered by clock leaf inside the clock tree stage, the NoC inputs get delay cells for hold, and the lane is drawn at the 53% of the sizing rule with a growth measured on the recovered lane. The sign-off benches are those of release 1.1's final benches, unchanged.

How the release was built
-------------------------

The build ran in a clean clone placed beside the locked limits, with its build folder linked to an empty folder and an empty ``HOME``, in a clean environment (``env -i`` with only ``HOME``, ``PATH`` and ``TERM``). It started as ``make signoff signoff_flags=--release`` on commit c05c91b. Five findings changed the flow or the RTL's simulation checks while it ran, and one of them is still open. Each fix was committed, the clone was moved forward to it, and make rebuilt the stages whose inputs changed:

- The lane's first sign-off run found one hold miss, ``scan_in[1]`` to ``pipe[1].u_pipe/buffer[5].entry[7]/SI``, −7.1 ps at SS, −0.7 ps at TT and −0.3 ps at FF. The chain's new first flop lies far from the port buffer, and the global-route estimate of that wire (35 ps) was twice the routed one (18 ps). Commit bfc18a6 gives the lane the routed hold repair that the cluster has; it moved one cell, ``portbuf_scan_in_1_``, from LVT to RVT.
- In the cluster, the global-route stage's hold repair on the global-route estimate routes each new buffer's nets again through the router's congestion iterations. With 122 endpoints under the 8 ps margin it had placed no buffer after 35 minutes; a stack sample showed it in the maze router. Commit 9b36564 runs that repair on placement estimates. Legalizing its buffers then crashed the router's incremental mode, which does not know nets made outside it, so commit 3b82b9e routes the cluster again in full after the repair. Routed again, the cluster read 8.8 ps short of setup at SS, and commit 5b3d065 repairs setup once more on the new routes (+8.2 ps at global route, +14.8 ps after routing).
- The cluster's first sign-off run found two shorts: the lower edges of ``u_bank2`` and ``u_bank6`` land on the row boundary at y 170.640 um and sit 9 nm over the VDD follow-pin rail there. Commit fa933ac took the M2 rail back from every macro edge in the finish stage. The next sign-off run then found the M1 rail under the same edges as the short, and 600 cells of the channel's top row cut off VDD (``grid``, and ``lvs`` as an open net), because the cut had removed the rail's only via stack to the straps in that part of the spine. Commit 86b119d drops the cut. The two shorts stay open and are listed in ``signoff/pending``: the fix is to stand the north banks one M4 track higher in the floorplan, which needs the cluster placed and routed again, and there was no time left for that.
- The same run's gate-level benches from random values stopped on the lane's new strobe check in the first cycles, while the reset stages still held their power-up values. Commit fa933ac starts the check once the local reset has been low for 4 cycles. The code lies outside synthesis, and both levels' synthesized netlists from that commit are byte-identical to the build's.
- Commit 9b36564 also changed the shared global-route script. Make reran the lane's global-route stage, whose database differed from the first in its bytes, and deleted the lane's routed database to route it again. That rerun was stopped. The lane's finished database, stream, netlist, extracted wires and views are those of the complete lane build of bfc18a6, which both lane sign-off runs judged, and the cluster was built on them with make told to keep the lane's files (``-o``). Likewise, adding the rail cut to every back-end stage's inputs deleted the cluster's clock tree database; the stage ran again and gave the same bytes, so only the finish stage and the views followed, and again when the cut was dropped.

There was no time left for a second run from an empty build folder at the final commit. The verdicts below come from ``signoff run`` on the layouts of this build, in a second clean clone whose build folder links to them: the lane's with ``--release`` against its recorded figures, and the cluster's with ``--record``, which writes its figures and cannot be combined with ``--release``. The own checks ran in the build clone.

Result
------

.. code-block:: text

   SIGNOFF PASS bcg_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bcg_cluster (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

Before and after
----------------

Release 1.1's figures are those of its release run (commit 9cd5d9d), with its power measured again with the final benches (``signoff run --only power`` on release 1.1's routed layouts at commit 1a188b0; 57.306 and 273.180 mW against the recorded 57.302 and 273.161 mW). Hold buffers are counted by ``make hold-buffers`` on the finished layouts. Timing is sign-off's, at each corner, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, 1.1
     - Lane, 1.2
     - Cluster, 1.1
     - Cluster, 1.2
   * - Synthesized cells
     - 43,289
     - 42,643
     - 28,323
     - 28,323
   * - Placed cells
     - 49,505
     - 44,276
     - 34,224
     - 31,022
   * - Standard-cell area, um²
     - 6,446.8
     - 6,029.0
     - 4,661.8
     - 4,437.0
   * - Hold cells
     - 4,840
     - 680
     - 3,762
     - 557
   * - Outline, um
     - 144.696 x 161.824
     - 141.576 x 158.496
     - 343.926 x 336.150
     - 337.716 x 329.400
   * - Outline, um²
     - 23,415
     - 22,439
     - 115,611
     - 111,244
   * - Utilization
     - 52.30%
     - 52.68%
     - 87.76%
     - 87.49%
   * - Setup SS / TT / FF, func
     - +32.4 / +218.9 / +267.7
     - +24.5 / +218.0 / +264.9
     - +10.4 / +107.3 / +154.0
     - +14.6 / +104.2 / +149.6
   * - Hold SS / TT / FF, both modes
     - +5.6 / +8.0 / +3.4
     - +6.1 / +6.2 / +3.5
     - +21.1 / +10.2 / +4.4
     - +4.4 / +10.2 / +3.2
   * - Setup SS / TT / FF, shift, ns
     - +3.434 / +3.594 / +3.683
     - +3.431 / +3.585 / +3.659
     - +3.122 / +3.218 / +3.265
     - +3.126 / +3.215 / +3.261
   * - Power at TT, mW
     - 57.306
     - 57.063
     - 273.180
     - 272.008
   * - clock tree
     - 2.287
     - 2.235
     - 2.438
     - 2.475
   * - registers
     - 4.131
     - 4.112
     - 3.387
     - 3.337
   * - combinational cells
     - 6.427
     - 6.255
     - 1.579
     - 1.376
   * - macros (the cluster's include its four lanes)
     - 44.462
     - 44.462
     - 265.776
     - 264.819
   * - Static drop
     - 0.20%
     - 0.20%
     - 1.65% VDD, 1.49% VSS
     - 1.45% VDD, 1.63% VSS
   * - Wire length, um
     - 313,433
     - 305,572
     - 305,557
     - 294,842
   * - Global placement / place / clock tree, s
     - 251 / 61 / 195
     - 241 / 86 / 108
     - 322 / 103 / 228
     - 163 / 49 / 152
   * - Global route / detailed route / routed repair / finish, s
     - 468 / 3,058 / none / 96
     - 317 / 3,032 / 73 / 81
     - 573 / 2,554 / 61 / 90
     - 330 / 1,747 / 46 / 70
   * - Detailed route CPU time
     - 7 h 22 min
     - 7 h 8 min
     - 4 h 39 min
     - 3 h 17 min

Stage times are wall-clock at the flow's thread counts (4, and 8 for detailed routing); the routers report their CPU time. The release 1.2 times are those of the stage runs whose outputs were kept, some of which shared the machine with sign-off runs. The cluster's clock tree power rose by 0.04 mW; the cause was not traced. The synthesized cluster counts its own cells; the cluster's figures of power and drop include its four lanes as macros.

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Lane, 1.1
     - Lane, 1.2
     - Cluster, 1.1
     - Cluster, 1.2
   * - scan link (register to a scan input)
     - 4,044
     - 79
     - 2,803
     - 28
   * - scan input port to a scan input
     - 3
     - 5
     - 0
     - 0
   * - NoC input to its register
     - 0
     - 0
     - 949 (at most 4 an input)
     - 435 (429 ``HB4xp67``; at most 2 an input)
   * - other input port to a register
     - 725
     - 541
     - 0
     - 0
   * - between registers or blocks
     - 68
     - 55
     - 10
     - 94
   * - all hold cells, of all cells
     - 4,840 of 49,505 (9.8%)
     - 680 of 44,276 (1.5%)
     - 3,762 of 34,224 (11.0%)
     - 557 of 31,022 (1.8%)

``make hold-buffers`` holds the census to the targets and passed on both levels:

.. code-block:: text

   Hold buffers: target scan links 79, at most 405: pass
   Hold buffers: target scan links 28, at most 280: pass
   Hold buffers: target cells at one NoC input 2, at most 2: pass

Run on release 1.1's finished cluster, the same census fails both of its targets (2,803 scan links against 280, and 4 cells at one NoC input against 2). The lane's other input ports keep 541 hold buffers, most of them between its input pins and the SpMV pipe's registers (131 in one group); these were not a target of this release. The cluster's paths between registers and the lanes or banks took 94, against 10 before.

Scan order and NoC inputs
-------------------------

.. code-block:: text

   Scan order: 5548 flops in 528 leaf groups, 324 cells left without loads removed     (lane)
   Scan order: chain 0 has 1387 flops, 173 links between leaves
   Scan order: chain 1 has 1387 flops, 151 links between leaves
   Scan order: chain 2 has 1387 flops, 117 links between leaves
   Scan order: chain 3 has 1387 flops, 86 links between leaves
   Scan order: 5195 flops in 465 leaf groups, 235 cells left without loads removed     (cluster)
   NoC hold: pass 0 put 257 delay cells in front of NoC input registers
   NoC hold: pass 1 put 172 delay cells in front of NoC input registers
   NoC hold: 429 delay cells at 259 NoC inputs
   ECO: portbuf_scan_in_1_ BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R for pipe[1].u_pipe/buffer[5].entry[7]/SI     (lane)

Of the lane's 5,548 links, 527 join flops on different leaves, and at the clock tree stage 74 of them needed hold buffers where the serpentine order of release 1.1 had needed 4,044 in all. Grouping by leaf alone, with the groups joined along a serpentine of their centres, had left 482: a link between two leaves is timed with the derates on both branches below the last cell they share, so it needs a buffer even at no skew. Joining the groups along the tree, parent by parent, cut that to 74 on release 1.1's placed lane (a trial on a copy of its placement). The cells removed are the old links' repair buffers, left without loads.

Outline and utilization
-----------------------

The lane's routed standard-cell area is 6,029.0 um² over 5,393 um² synthesized, a growth of 1.118, and the rule's 1.12 was measured on the same RTL and flow at global route, where the last cells are added (6,038 um² on a first outline of 142.440 x 159.328 um). The rule asks (5,618 + 1.12 x 5,393 + 112) / 0.53 = 22,207 um², and the lane is drawn at 141.576 x 158.496 um = 22,439 um², whose core of whole sites and rows (141.318 x 157.950 um) the routed lane fills to 52.68%. The first outline had read 52.13% at global route, under the half point that the floorplan check allows.

.. code-block:: text

   Lane check: outline area um2                 22439                  at least 22207           pass
   Lane check: utilization                      52.68%                 52.5% to 53%             pass
   Lane check: every target met
   Cluster check: every target met

The cluster is drawn from the new lanes: 337.716 x 329.400 um = 111,244 um², aspect 1.025, a 54.312 um spine and an 11.808 um channel. Both outlines lie under their goals of 23,420 and 115,620 um², and the cluster is 4,367 um² (3.8%) smaller than release 1.1's.

Mutants with the new RTL
------------------------

``signoff run signoff/LEVEL.toml --only mutants [--seed N] -j 4`` ran on the RTL of commit 57201df, which the release keeps, each draw with its own ``--out``. Each entry is caught of 30, and caught of 20 in control.

.. list-table::
   :header-rows: 1

   * - Level
     - Default
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``bcg_lane``
     - 28, 17 (362 s)
     - 29, 19 (318 s)
     - 28, 19 (299 s)
     - 30, 19 (201 s)
   * - ``bcg_cluster``
     - 29, 18 (557 s)
     - 27, 19 (653 s)
     - 30, 19 (516 s)
     - 27, 18 (678 s)

Every draw passes both bars. All survivors but one are rows of the survivor tables, some under another number in the draw. The new one, lane seed 3 #6, holds the input word register's gate open in every cycle; every reader takes the word only in the cycle after a strobe, so no port changes. It is listed as ``word_gate_always_open``, and ``tests/survivors/run_survivors.py --only word_gate_always_open`` played every run with it applied: not caught, as listed. Lane seed 3 fell from 29 to 28 of 30 because of it, and lane seed 4 rose from 29 to 30. The sign-off runs' own default draws are in the result above.

Own checks
----------

In the build clone, with make told to keep the lane's files, after the cluster's last finish stage:

.. code-block:: text

   xcheck_tb: PASS                                   (make xcheck, 6 of 6 control outputs known)
   run.sh: PASS                                      (make scan-final, lane 4 chains of 1,387)
   run.sh: PASS                                      (make scan-final, cluster 20 chains through the lanes)
   Lane check: every target met                      (make targets)
   Cluster check: every target met
   Hold buffers: target scan links 79, at most 405: pass
   Hold buffers: target scan links 28, at most 280: pass
   Hold buffers: target cells at one NoC input 2, at most 2: pass
   Flat slack lies within 3.2 ps of the lane alone and within 0.6 ps of the cluster alone.
   handoff: 27 files in build/handoff
   Views summary: no view more optimistic than the tolerance
   OWN_FAILED=0

Flat timing reads setup +15.0 ps and hold +4.8 ps at SS and +3.2 ps at FF in the functional mode. The views check's largest optimism is +17.3 ps on the lane (``scan_out[3]`` hold) and +17.9 ps on the cluster (``m_axis_tvalid`` hold), both at SS, within the 21 ps tolerance; the widest output gap at FF is 10.9 ps against a tolerance of 11 ps. The pictures in ``runs/images`` come from ``make images`` on these layouts.

Sign-off runs, each in the second clone with its own folder: ``signoff run signoff/bcg_lane.toml --release -j 4`` on commit 5c39bf5 (1,808 s), whose sources equal those of e101d83, and ``signoff run signoff/bcg_cluster.toml --record -j 9`` on commit e101d83. The cluster's run found its lanes' power in the lane's run (``each bcg_lane counts with the 57.06 mW of its own run``). Its default draw of mutants caught 29 of 30 (18 of 20 in control), coverage is 99.36% of lines and 99.53% of branches, and all 24 gate-level runs passed on both levels.

Listed items
------------

- The cluster's two shorts at the north banks, listed in ``signoff/pending``; the cluster is not signed off until the banks stand one track higher and the cluster is placed and routed again.
- The release was not built in one run from an empty build folder at its final commit, and the cluster's verdict comes from a ``--record`` run, not a ``--release`` one; a ``--release`` run would fail on the open shorts.
- The new survivor ``word_gate_always_open`` and the 24 listed since release 1.1.
- The widest NoC port register clock arrival lies 33.8 ps from the mean at SS (``u_noc_rx/skid_data_0[12]``), inside sign-off's 55.6 ps but over the 30 ps that the specification states; release 1.1 read 14.3 ps. The cause was not traced.
- Hold stays near the flow's +3 ps target at FF: lane +3.5 ps, cluster +3.2 ps.
- The lane's input ports keep 541 hold buffers, and the cluster's paths between registers and blocks 94.
- Workload power fell by 0.24 mW on the lane and 1.17 mW on the cluster with its lanes, about 0.4%: the removed buffers sat mostly on scan links, which switch little in the workload.
