Release 1.1 run
===============

The release run built commit 9cd5d9d from a clean clone placed beside the locked limits, so that the ``lock`` check compared them, with its build folder linked to an empty folder and an empty ``HOME``. It ran in a clean environment (``env -i`` with only ``HOME``, ``PATH`` and ``TERM``) as ``make signoff signoff_flags=--release``, so both sign-off runs applied the release bars, under which an open item fails. ``signoff/pending`` is empty.

Commit 9cd5d9d carries the changes of release 1.1 over release 1.0: the bench runs ``control`` and ``fp_edges`` with their cases and generators, ``scan_en`` free in both shift constraints, the view writer with derated arcs and no port load, ``make views-check`` on both levels, and the sign-off figures recorded from the cluster rebuilt on the corrected lane views.

Result
------

.. code-block:: text

   make signoff: bcg_lane to GDS and views in 4385.96 s
   make signoff: bcg_cluster to GDS in 4232.61 s
   SIGNOFF PASS bcg_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: bcg_lane sign-off run in 1377.71 s
   SIGNOFF PASS bcg_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: bcg_cluster sign-off run in 2005.98 s
   make signoff: whole target in 11587.76 s
   MAKE_RC=0

Both runs report ``release: true``. The ``lock`` check passed on both levels (2 of 2 locked files equal), the outline goals passed (23,415 and 115,611 um²), and the ``record`` check found every figure within its 2% of ``runs/signoff.csv``.

.. code-block:: text

   figures: ... power_mw=57.302 period_ns=1.111 setup_slack_ns=0.032419 hold_slack_ns=0.003406 timed_endpoints=29795 ...
   figures: ... power_mw=273.16 period_ns=1.111 setup_slack_ns=0.010399 hold_slack_ns=0.004369 timed_endpoints=28923 ...

The cluster's sign-off slack is +10.4 ps setup and +21.1, +10.2 and +4.4 ps hold at SS, TT and FF. In the shift mode the worst paths from ``scan_en`` read +6.16 ns setup and +45.4 ps hold on the cluster, and +3.43 ns and +8.9 ps on the lane (*Scan enable in the shift mode*). Both levels' ``drc`` drew the same windows as release 1.0 (51 of 255 and 238 of 1,190) and found no violation. The default draw of mutants caught 28 of 30 on the lane (17 of 20 in control) and 29 of 30 on the cluster (18 of 20). Coverage is 99.2% of lines and 99.3% of branches on the cluster.

The own checks that followed all passed: ``make xcheck`` (``xcheck_tb: PASS``), ``make scan-final`` (``run.sh: PASS`` for the lane's 4 chains and the cluster's 20), ``make targets`` (``Lane check: every target met but 1 listed miss``, ``Cluster check: every target met``), ``make flat-timing`` (``Flat slack lies within 3.1 ps of the lane alone and within 2.1 ps of the cluster alone``), ``make handoff`` (27 files), ``make views-check`` (``no view more optimistic than the tolerance``) and ``make images``. The views check and flat timing summaries equal those of the development build byte for byte, and so do the pictures, which ``runs/images`` now holds.

The whole run took 3 h 13 min, 24 minutes longer than release 1.0, mostly in the lane's detailed routing (3,058 s against 2,608 s), which shared the machine with the mutants draws below.

Compared with the development build
-----------------------------------

The lane's final netlist, DEF and abstract equal those of release 1.0, and its extracted wires differ from them only in ``*DATE``. Its views are those that the new view writer gives on that layout. The cluster's routed database, final netlist, repair cell list and all views of both levels equal those of the development build from which the sign-off figures were recorded (*Timing views with derates, and the cluster rebuilt on them*), and its extracted wires differ from them only in ``*DATE``.

Mutants at seeds 2, 3 and 4
---------------------------

With the final benches, ``signoff run signoff/LEVEL.toml --only mutants --seed N -j 4`` ran on both levels at seeds 2 and 3 and then once at seed 4, each with its own ``--out``, on the sources of the release commit. The benches take the two new runs ``control`` and ``fp_edges`` beside the nine of release 1.0.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Release 1.0 benches
     - Release 1.1 benches
     - Control draw
     - Time
   * - ``bcg_lane``
     - 2
     - 23 of 30 (FAIL)
     - 29 of 30 (96.7%)
     - 19 of 20
     - 240 s
   * - ``bcg_lane``
     - 3
     - not run
     - 29 of 30 (96.7%)
     - 19 of 20
     - 267 s
   * - ``bcg_lane``
     - 4
     - not run
     - 27 of 30 (90.0%)
     - 19 of 20
     - 260 s
   * - ``bcg_cluster``
     - 2
     - 23 of 30 (FAIL)
     - 27 of 30 (90.0%)
     - 19 of 20
     - 664 s
   * - ``bcg_cluster``
     - 3
     - not run
     - 30 of 30 (100%)
     - 19 of 20
     - 577 s
   * - ``bcg_cluster``
     - 4
     - not run
     - **24 of 30 (80.0%, FAIL against 85%)**
     - 16 of 20
     - 1,009 s

.. code-block:: text

   bcg_cluster  FAIL  mutants      1 of 2 items passed, 1009 s
                  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Seeds 2 and 3 pass the bars on both levels. Their survivors are the ones that change nothing at the ports in any bench run: at seed 2 the lane's SRAM read role (``vector_memory.v:68``) and the cluster's write-pending mask bit (``lane_control.v:631``), a clock gate's reset term (``clock_gate.v:12``) and the reset value of ``pass_started`` (``spmv_pipe.v:551``); at seed 3 the lane's reset term of an accumulator's clock gate (``clock_gate.v:12``). The lane's seed-3 survivor at the row adder's NaN flag was caught by a NaN row added to ``fp_edges`` before the final draws (*Mutant tests, FP32 datapath*).

The single draw at seed 4 fails on the cluster, 24 of 30 against 26, and passes on the lane, 27 of 30. Its survivors are recorded as they came and are not fixed in this release. The cause given for each is read from the mutation and the benches' stimulus, and was not confirmed by a trace.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Likely cause
   * - both
     - ``bcg_lane.v:94``, the lane's local reset stuck inactive for ``solution_credit`` (lane) and ``command_valid`` (cluster, ``u_lane3``)
     - a register that reset sets, and that the lane writes before it first reads it
   * - ``bcg_lane``
     - ``spmv_pipe.v:600``, bit 1 of ``probe_count``
     - the gather latency probe, whose count the bench compares only where it measures the figure
   * - ``bcg_lane``
     - ``fp_fma.v:56``, ``exponent_c[0]`` stuck at 1 in the infinity test of the SpMV multiply-add
     - no addend of the SpMV multiply-add in the top binade (exponent 254), which this mutant takes as infinite
   * - ``bcg_cluster``
     - ``noc_tx.v:130``, ``occupancy_popped != 0`` stuck at 1 in ``words_ready``
     - not analysed
   * - ``bcg_cluster``
     - ``reset_stage.v:8``, the scalar unit's local reset stuck inactive
     - reset values of the scalar unit that a solve overwrites before use
   * - ``bcg_cluster``
     - ``fp_fma.v:19``, one partial-product bit of the scalar multiplier ``u_scalar.u_product``
     - operand pairs that set that Booth row bit never reach the scalar multiplier
   * - ``bcg_cluster``
     - ``fp_fma.v:315``, a leading-zero comparison of ``u_lane0``'s SpMV multiply-add stuck at 0
     - no multiply-add tie at that bit position in ``u_lane0``
   * - ``bcg_cluster``
     - ``breakdown_monitor.v:64``, bit 13 of the equality in ``sum_converged``
     - no convergence test whose two operands differ only below bit 13

The control draw at seed 4 lost four on the cluster (``lane_control.v:778``, ``packet_sequencer.v:631``, ``noc_rx.v:382``, ``spmv_pipe.v:609``) and one on the lane (``lane_control.v:512``), and passes its 70% bar on both.
