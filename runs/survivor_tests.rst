Survivor tests and the final sign-off benches
=============================================

Release 1.1 left fourteen mutants with no test: the eight survivors of its single draw at seed 4, of which the cluster's six failed the 85% bar, and six survivors of earlier draws (*Release 1.1 run*). This record covers the tests written for them and for the other survivors of the default draw and of seeds 2 to 4, the draws run with the benches that resulted, and what stays listed. The RTL, the constraints and the flow did not change, so the sign-off figures remain those of release 1.1 (commit 9cd5d9d). The bench, coverage and mutants figures here come from commit 9d8b83e.

What the benches gained
-----------------------

All tests were written from the specification and the reference model. Their cases are written by committed generators into ``tests/cases/``, and every generator rewrites the existing cases byte for byte.

- FP32 datapath, in the run ``fp_edges`` (``model/make_cases.py``, ``model/systems.py``):

  - ``top_binade``: SpMV addends whose exponent is 255 with one bit cleared (254, the top binade, down to 127), of both signs, with and without fraction bits, and against products that keep, move or cancel them. The same case puts addends near the top of the range into the vector pipes' (r^,v) accumulators on both pipes.
  - ``infinite_addends``: one solve a lane whose SpMV multiply-add takes a +inf addend against a −inf product, which must give NaN.
  - ``sticky_sweep``: SpMV sums that round up on a single sticky bit, in every lane, for every leading-zero count from 2 to 48, at the bit just under the round bit (each comparator's boundary), at the lowest bit the search reaches, and at two random bits, 327 pairs in all.
  - ``scalar_ties``: six solves in which the model found rho x omega of the first beta to be an exact tie, chosen so that a single partial-product bit stuck at 0 or at 1 in the scalar multiplier changes the output for 1,691 of the 1,944 such faults.

- Sequencer, monitor and packet checks, in the run ``control`` (``model/make_control_cases.py``):

  - ``thresholds`` now also runs 32 solves in which the tolerance, the rho threshold and the omega threshold each lie one bit below the value they are compared with, bit 31 standing for a negative limit. A comparison that misses that bit converges or breaks down where the solve must run to its iteration limit. The nine solves at each threshold and one ulp either side remain.
  - ``tolerance_bits``: 32 solves whose first convergence test sees (r,r) against a tolerance that differs from it in one bit, each bit once.
  - ``reset_state`` now also sends, for b, x0 and d, a full LOAD followed by one of the wrong length and a START that must be refused, and ends a solve on a malformed SPMV2 pass.

- Output port and gather probe:

  - Every SOLUTION packet is held from its header with holds of 8 down to 1 cycles, each followed by a release of 1 to 6 cycles, in every run that sends one. This holds the lanes' four-word output buffers at every occupancy from 4 to 0 and releases each hold.
  - Every STATUS must report a gather latency from 5 to 8, or 0 for a refused START. The model now works out the probe reading, the largest of the four lanes' first-request latencies of the last pass, and ``gather_probe`` (``model/make_port_cases.py``, in the run ``conflicts``) gives each lane alone the largest reading of 6 and of 7.

- Resets, in the new run ``reset_sweep`` (``+seed=10``, from a random start; ``model/make_reset_cases.py``): 57 resets of the minimum length of 4 cycles, one a play, each followed by a header offered in the first cycle after ``rst_n`` rises. They sweep every cycle of the INIT command's transfer to the lanes (12 resets), of the SPMV1 command's (12), of the omega divide and the multiply that follows it (21), and of a SOLUTION with every lane's credits spent (12), for which the bench holds ``m_axis_tready`` low for 24 cycles after the header.

Survivors
---------

Each survivor was run twice: on the draw's own mutated netlist with the final benches (``mutants/mutated.v`` with ``+signoff_mutant=N``), and applied by hand to a copy of ``rtl/`` by ``make survivors``, which reads the edits from ``tests/survivors/*.tsv``. An edit for a mutant drawn in one instance is limited to that instance where the table names it, and otherwise reaches every instance of the module, which the table's description says. The hand copies and the drawn mutants gave the same verdicts. The table gives each survivor, the test written for it, and the bench run, check and first failure that caught it in the draw's mutated netlist (from the draw's ``mutants.csv``) and in the hand-applied copy (from ``make survivors``). The bench prints a mismatch by output beat, so the first failure is given as the beat of the case.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Survivor
     - Test
     - Drawn mutant caught by
     - Hand-applied copy caught by
   * - lane s4 #29, ``fp_fma.v:56``, ``exponent_c[0]`` stuck at 1 in the infinity test of ``u_spmv.u_fma``
     - ``top_binade``
     - ``fp_edges``, STATUS mismatch
     - ``fp_edges``, ``top_binade`` output beat 257 (the STATUS)
   * - cluster s4 #24, ``fp_fma.v:19``, a partial-product bit of ``u_scalar.u_product``
     - ``scalar_ties``
     - ``fp_edges``, SOLUTION mismatch
     - ``fp_edges``, ``scalar_ties`` output beat 517 (SOLUTION beat 1)
   * - cluster s4 #27, ``fp_fma.v:315``, a leading-zero comparison of ``u_lane0.u_spmv.u_fma`` stuck at 0
     - ``sticky_sweep``
     - ``fp_edges``, SOLUTION mismatch
     - ``fp_edges``, ``sticky_sweep`` output beat 22
   * - cluster s4 #28, ``breakdown_monitor.v:64``, bit 13 of the equality in ``sum_converged``
     - ``tolerance_bits``, and the bit sweep of ``thresholds``
     - ``control``, STATUS mismatch
     - ``control``, ``thresholds`` output beat 5933 (the STATUS; the hand edit reaches all three comparisons, and the drawn mutant, in the convergence test alone, fails at ``tolerance_bits`` beat 3611)
   * - cluster s4 #102 (control draw), ``noc_rx.v:382``, ``~bad_select`` stuck at 0 in ``clear_b``
     - wrong-length LOADs in ``reset_state``
     - ``control``, SOLUTION header where a refused START's STATUS is due
     - ``control``, ``reset_state`` play 3, output beat 260
   * - lane s4 #28, ``spmv_pipe.v:600``, bit 1 of ``probe_count``
     - ``gather_probe``; latency of every STATUS
     - ``conflicts``, STATUS latency 5 where 6 is due
     - ``conflicts``, ``gather_probe`` output beat 257
   * - cluster s4 #107 (control draw), ``spmv_pipe.v:609``, ``probe_count + 1`` of ``u_lane3``
     - ``gather_probe``; latency of every STATUS
     - ``conflicts``, STATUS latency 5 where 6 is due
     - ``conflicts``, ``gather_probe`` output beat 1805

The 22 other rows of the survivor tables, covering the 24 survivors listed below, passed every run both as drawn and as applied by hand (``make survivors``: ``29 of 29 survivors as expected``, 687 s with two copies at a time). The runner was seen to fail on the release 1.1 benches, where the top-binade survivor, applied to ``u_lane0.u_spmv.u_fma`` alone, passed every run: ``FAIL fma_top_c (lane, s4 #29, rtl/fp_fma.v:56): not caught, expected caught``.

Survivors that no input at the ports exposes stay listed with the reasoning from the RTL. None was proved equivalent.

- ``bcg_lane.v:94``, the lane's local reset lost for ``command_valid`` (cluster s4 #9, ``u_lane3``) or for ``solution_credit`` (lane s4 #8). Their drivers, the sequencer's ``cmd_valid`` and ``noc_tx``'s ``xo_credit``, pass the same number of reset stages as the lane, so the register without reset holds a stale 1 for the first cycle of reset only. ``lane_control``, its only reader (``start`` at ``lane_control.v:506``, the credit count at ``lane_control.v:1046``), is in reset for the three cycles that follow and clears what it took. Only a local reset of one cycle, under the minimum of four at the pin, would let the value through.
- ``reset_stage.v:8``, the scalar unit's local reset never asserted (cluster s4 #21). An operation in flight at reset ends within about 20 cycles (a five-stage multiply, a 14-step divide). The sequencer uses ``quotient_valid`` only to send ``sc_valid``, which its solve states gate (``packet_sequencer.v:517``), and to set ``have_quotient``, which every issue clears (``packet_sequencer.v:590``). A solve cannot reach its first scalar step within 20 cycles of reset, since its loads alone take more than 500, so a stray quotient is never used. The sweep of ``reset_sweep`` puts a reset at each cycle of the omega divide and multiply, and the survivor still passes.
- ``pass_started`` reset to 1 (``spmv_pipe.v:551``, cluster s2 #25) or held at 1 after ``finish`` (``spmv_pipe.v:577``, lane s3 #101), ``pass_start`` reset to 1 (``lane_control.v:795``, cluster default #90) and ``pass_start`` raised by every command (``lane_control.v:804``, lane default #94). ``finish`` needs a pass's last slot and 13 drain cycles, ``noc_rx`` sends slots only after the sequencer has asked for the pass, and the command reaches the SpMV pipe within two cycles of that, so ``pass_started`` is already 1 at every ``finish`` (in one run: ``pass_start`` at cycle 1344, last slot at cycle 1856).
- ``clock_gate.v:12``, the reset term of a clock gate (cluster default #16 and #94, cluster s2 #18, lane s3 #3). No ``always`` block clocked through a gate in ``rtl/`` has a reset: they hold data that is written before it is read, as the specification says (section *Reset*). With the reset term removed from every gate at once, every run still passes. The term guards no register in the present RTL.
- Reset values of ``term_count_a`` and ``reduce_step_b`` (``lane_control.v:894``, lane default #98 and #106). Every reader is qualified by ``active``, and ``start``, the only way for ``active`` to rise, loads both (``lane_control.v:903`` to ``906``).
- ``clear_address[6]`` inverted (``lane_control.v:1014``, lane default #12). INIT still writes zero to all 256 words of x, in another order, and no phase reads x before INIT ends.
- ``noc_tx.v:130``, ``words_ready`` of one lane left set when a pop empties its buffer (cluster s4 #14, lane 2). A pop needs all four lanes' bits (``noc_tx.v:151`` and ``165``), and the four output buffers fill and drain in lockstep: credits go to all lanes at once (``noc_tx.v:257``), UNLOAD starts on one command to all lanes, and in UNLOAD a move depends only on the block counters and the credits (``lane_control.v:604`` to ``607`` and ``1041`` to ``1047``). In every cycle of every run, the four occupancies were equal and ``words_ready`` was 0000 or 1111. Applied to all four lanes, the same change fails the workload with 252 mismatched beats.
- ``vector_memory.v:68``, a read role bit of port b while it is idle (lane s2 #6). The s SRAM then reads at the shared address and drives port b, but every operation that selects port b also sets ``use_b`` and so ``read_b`` (``lane_control.v:726``). Writes keep their priority and their address, so no word changes.
- ``lane_control.v:631``, bit 18 of the write-pending mask (cluster s2 #1, ``u_lane2``). Accumulator 18 is written only by terms and read only as the source of set B's first reduction step, whose target, accumulator 19, is issued in the same cycle with the same latency and keeps its own bit. A missed clear only delays that step until pipe 1's next write, which later words always provide.
- ``packet_sequencer.v:631``, the rho tests taking every sum (cluster s4 #97, control draw). ``rho_below`` and ``rho_finite`` are read only in state R after ``have_rho``. After the (r^,r) sum no lane sends another partial in R, and the final adder's idle inputs repeat that sum, so the registers keep rho's own result until the next command.
- ``packet_sequencer.v:557``, ``omega_request`` outside SPMV2 (cluster s2 #91, control draw). A (t,s) or (t,t) sum outside SPMV2 follows only a malformed SPMV2 pass, and lands in REPORT. The extra divide there is never sent to the lanes (``sc_valid`` excludes REPORT), ``have_quotient`` is cleared by the next accepted START, and the next solve rewrites the denominator in its own omega step before any beta. ``reset_state`` now ends a solve on a malformed SPMV2 pass, so the path runs in the benches.
- Changes that move only the cycle count: ``ready_a`` (``lane_control.v:658``, lane s2 #97), ``ready_b`` (``lane_control.v:661``, cluster s3 #104), ``command_set_b`` (``lane_control.v:512``, lane s4 #90), ``count_b`` (``lane_control.v:778``, cluster s4 #91, ``u_lane3``) and bit 1 of ``term_count_a`` (lane default #18). Each changes when a reduction runs, never what it reads: the workload measures 10,254, 10,252, 10,296, 10,252 and 10,248 cycles an iteration against 10,251 unmutated, and every value at the ports is unchanged. The specification sets a limit of 10,500 cycles and states 10,251 as the bench's measurement, not as a requirement, so the bench holds the figure to the limit only and these survivors stay listed.

The draws
---------

With the final benches of commit 9d8b83e, ``signoff run signoff/LEVEL.toml --only mutants [--seed N] -j 4`` ran on both levels at the default seed and at seeds 2, 3 and 4, each with its own ``--out``, three at a time beside the gate-level runs, and then once at seed 5. Times are the wall-clock times of each run. A draw can differ from release 1.1's in the mutants that the tool set aside or proved equivalent and drew again.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Release 1.1 benches
     - Final benches, all (bar 26 of 30)
     - Control (bar 14 of 20)
     - Time
   * - ``bcg_lane``
     - default
     - 28 of 30, 17 of 20
     - 28 of 30
     - 17 of 20
     - 395 s
   * - ``bcg_lane``
     - 2
     - 29 of 30, 19 of 20
     - 29 of 30
     - 19 of 20
     - 355 s
   * - ``bcg_lane``
     - 3
     - 29 of 30, 19 of 20
     - 29 of 30
     - 19 of 20
     - 271 s
   * - ``bcg_lane``
     - 4
     - 27 of 30, 19 of 20
     - 29 of 30
     - 19 of 20
     - 228 s
   * - ``bcg_lane``
     - 5
     - not run
     - 26 of 30
     - 19 of 20
     - 342 s
   * - ``bcg_cluster``
     - default
     - 29 of 30, 18 of 20
     - 29 of 30
     - 18 of 20
     - 603 s
   * - ``bcg_cluster``
     - 2
     - 27 of 30, 19 of 20
     - 27 of 30
     - 19 of 20
     - 660 s
   * - ``bcg_cluster``
     - 3
     - 30 of 30, 19 of 20
     - 30 of 30
     - 19 of 20
     - 555 s
   * - ``bcg_cluster``
     - 4
     - 24 of 30 (FAIL), 16 of 20
     - 27 of 30
     - 18 of 20
     - 750 s
   * - ``bcg_cluster``
     - 5
     - not run
     - 28 of 30
     - 17 of 20
     - 626 s

Every draw passes both bars. The survivors of the default draw and of seeds 2 to 4 are the ones listed above. The draw at seed 5 ran once, after the benches were final, and is recorded as it came; its survivors are not fixed in this job. Their likely causes are read from the mutation and the benches' stimulus and were not confirmed by a trace.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Level
     - Survivor at seed 5
     - Likely cause
   * - ``bcg_lane``
     - #15, ``fp_fma.v:201``, ``u_spmv.u_fma.stage1_infinite_sign`` stuck at 0
     - no case in which a −inf from the SpMV multiply-add reaches an output with its sign: an infinite row sum meets an infinity of the other sign or becomes a NaN before it leaves
   * - ``bcg_lane``
     - #16, ``lane_control.v:1037``, ``written_roles[3]`` stuck at 0
     - a write role that the read-after-write wait takes from ``written_roles``; like the write-pending survivors, a lost wait that no read of that role meets early
   * - ``bcg_lane``
     - #21, ``spmv_pipe.v:593``, ``u_spmv.latency[2]`` stuck at 1
     - every reading of the probe in the benches is 5, 6 or 7, which have bit 2 set; a refused START reports 0 without the lanes' readings
   * - ``bcg_lane``
     - #29, ``fp_add.v:143``, ``~exponent_next[9]`` inverted in ``u_spmv.u_row_add.overflow_next``
     - no row sum that overflows only through its rounding carry, and none far below the normal range that rounds up
   * - ``bcg_lane``
     - #92 (control), ``clock_gate.v:12``, ``~rst_n`` inverted in ``u_control.u_bank_gate``
     - the gate opens whenever the reset is off, which wastes power only; no register behind a gate is reset
   * - ``bcg_cluster``
     - #5, ``fp_div.v:21``, ``u_scalar.u_divide.exponent_b[0]`` stuck at 0 in the zero test of the divisor
     - no divide whose divisor lies in the lowest normal binade (exponent 1), which this mutant takes as zero
   * - ``bcg_cluster``
     - #16, ``round_robin_arbiter.v:62``, ``last_grant[1]`` of bank 1 stuck at 0
     - the grant order at bank 1 changes only which lane waits; no case makes that order decide the largest first-request latency of a pass
   * - ``bcg_cluster``
     - #104 (control), ``lane_control.v:509``, ``command_op == PHASE_RESID`` stuck at 1 in ``u_lane0``'s ``command_pass``
     - like lane default #94: an extra pass start only sets ``pass_started``, which is already set at every ``finish``
   * - ``bcg_cluster``
     - #106 (control), ``round_robin_arbiter.v:72``, the reset value of bank 6's ``last_grant``
     - the pointer before a bank's first grant after reset, which the specification leaves open and on which no expected reading depends
   * - ``bcg_cluster``
     - #108 (control), ``packet_sequencer.v:635``, ``checked_quotient_valid`` inverted as the load condition of ``quotient_value``
     - the monitor registers the divider's output in every cycle (``breakdown_monitor.v:134``), and ``quotient_now`` bypasses the register in the valid cycle, so the mutant loads the same quotient one cycle later, as long as the divider's output holds until the sequencer has used it

Bench time, coverage and gate-level simulation
----------------------------------------------

The twelve bench runs take 26.1 s together, against 12.4 s for the eleven runs of release 1.1, each timed alone from the command lines that ``signoff run signoff/bcg_cluster.toml --only design,bench`` wrote, the release 1.1 runs on an idle machine and the final runs beside one mutants run. The largest are ``control`` (8.9 s, from 1.7 s), ``fp_edges`` (3.4 s, from 1.1 s) and the new ``reset_sweep`` (3.1 s); the others moved by less than 1 s, ``conflicts`` by the case ``gather_probe``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 29 s
   figures: bench_cycles_per_iteration=10251 bench_gather_latency=5

Coverage with the final benches (``--only coverage``, each level with its own ``--out``): the cluster 99.35% of lines (1,690 of 1,701) and 99.53% of branches (849 of 853), against 99.18% and 99.30% in release 1.1; the lane 99.78% and 99.54%, as in release 1.1.

The release 1.1 build was at hand, so ``signoff run signoff/LEVEL.toml --only gatesim -j 3`` ran the final benches on its netlists (commit 9cd5d9d) from a clone of commit 9d8b83e linked to that build: ``PASS gatesim 24 of 24 items passed`` on the cluster (583 s) and on the lane (700 s), every run passing on the synthesized and the final netlist from three random starts and from all ones.

``.ci/run`` passed on a clean clone of commit 6d792d7 with an empty ``HOME`` in 583 s (``CI_RC=0``), against 561 s for release 1.1. Its sign-off step passed design, bench, coverage and mutants at the default seed, with 582 s in the mutants check.
