One lane input port: benches, survivors and coverage
=====================================================

The lane's ``nz_data`` and ``ld_data`` carried the same 64-bit slice of the cluster's lane word, and commit 57201df merged them into ``in_data``, registered once in the lane for the SpMV pipe and the load path. This record covers the project's own benches, the survivor table and the coverage runs on that RTL. The RTL is the same in every run below, and the figures come from commit 2710609. The layout and its sign-off checks are not part of it.

Unit benches
------------

The lane bench drives ``in_data`` from its slot and load words, and a random word in every cycle without a strobe. The SpMV bench presents each slot on the pipe's ``slot_data`` one cycle after ``nz_valid``, as the lane's input word register does, and a random word after a cycle without a slot. With those random words taken out, the lane bench without stalls printed the same log as on the RTL before the merge, partial sums and latency probe included, and the SpMV bench the same cycle counts for all nine passes. The stalled lane runs pass with other phase lengths. Traced, their ports agree cycle for cycle until cycle 1,545, where the bench's own random gaps part, so the difference lies in the order of the bench's draws and not in the lane.

The lane's runner also drives ``nz_valid`` and ``ld_valid`` in one cycle after reset and passes only when the lane's own check stops the run:

.. code-block:: text

   run.sh: negative run, nz_valid and ld_valid high in one cycle after reset; it passes only if bcg_lane's check fires
   [14000] %Error: bcg_lane.v:164: Assertion failed in lane_tb.dut: bcg_lane: nz_valid and ld_valid are high in one cycle
   run.sh: negative run stopped on the strobe check as it must

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Result
   * - ``tests/lane/run.sh``
     - PASS with two pipes and stalls, one pipe and stalls, and two pipes without stalls (gather latency probe 5), and the negative run
   * - ``tests/spmv/run.sh --negative``
     - PASS, 9 passes in 52,767 cycles, full-rate overhead 24 cycles against the limit of 24; a corrupted word fails
   * - ``tests/crossbar/run.sh``
     - PASS, conflict-free latency 5 for every lane and bank
   * - ``make xcheck``
     - PASS, 6 of 6 control outputs known after reset

Survivors and coverage
----------------------

Six rows of the survivor tables moved with their lines, the lane's two reset rows by one line down and the SpMV pipe's four by two lines up. No row's edit lost its target. ``python3 tests/survivors/run_survivors.py --jobs 1``, the ``make survivors`` run with one copy at a time, gave 29 of 29 as expected, 7 caught and 22 listed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``signoff run LEVEL --only bench,coverage -j 4``
     - Release 1.1
     - After the merge
   * - cluster bench
     - 15 of 15
     - 15 of 15, 10,251 cycles an iteration, gather latency 5
   * - cluster lines
     - 99.35%
     - 99.35% (1,691 of 1,702)
   * - cluster branches
     - 99.53%
     - 99.53% (851 of 855)
   * - lane bench
     - 15 of 15
     - 15 of 15, 10,251 cycles an iteration, gather latency 5
   * - lane lines
     - 99.78%
     - 99.78% (898 of 900)
   * - lane branches
     - 99.54%
     - 99.54% (432 of 434)

The four branches left uncovered on the cluster are in ``fp_div.v`` (124), ``packet_sequencer.v`` (307 and 394) and the saturation of the gather latency probe at 15 (``spmv_pipe.v``, 606), none of them in code that the merge changed. The lane misses the first and the last of them.

Not run here: mutants, gate-level simulation, and every check that reads the layout, among them ``structure``, which judges unread inputs now that the lane's allowance for ``nz_data[61:43]`` is gone. ``make views-check`` groups the lane's ports by the prefixes ``nz_`` and ``ld_`` and stops on a port in no group, so it will stop on ``in_data`` until the port is given a group.
