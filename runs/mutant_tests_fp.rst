Mutant tests, FP32 datapath
===========================

The second draw of mutants (``--seed 2``) on the release left nine survivors in the FP32 datapath, seven at the lane level and two at the cluster level. The lane level applies its mutants to ``dut.u_lane0``. The nine are:

- in the SpMV pipe's adders: the exact-cancellation flag, one sticky bit, the rounding carry and one exponent bit;
- in the SpMV multiply-add: one leading-zero bit of the sticky mask;
- on vector pipe 1: the Booth digits of a zero product;
- in the vector memory: one SRAM read role;
- in the divider: exponent bit 8.

The existing cases never drove them. ``special_values`` keeps its adder sums inside the larger operand's binade, so no row-level sum carries out of an all-ones significand, and it places no sticky bit 25 places down. No case cancels exactly above the pair adder or has a multiply-add tie that stays even, and every zero product on a pipe had a b whose fraction was zero. The divider never formed a quotient with a biased exponent above 255.

Two new cases, written by ``model/make_cases.py`` from ``model/systems.py``, go into a new bench run, ``+test=fp_edges +seed=9``. That run is now a plusargs row in ``design.json``, ``designs/bcg_lane.json`` and ``tests/bench/run_bench.py``.

- ``fp_edges`` follows the layout of ``special_values``. Body rows give the columns x0 = 1, −1 and odd factors. Rows 32 to 511 of every lane hold the same probes, which read only those columns, with lane 1's last row kept for the coupling row. That row makes omega zero after one iteration, so x keeps x0 + alpha·ph, and each summing probe's x0 cancels the high part of alpha·ph, so every bit of its row sum shows in x. The probes are:

  - carries out of all-ones significands (at a tie, above it, and from a power of two less 2^-25 or 2^-26), at all three adder levels and in both operand orders;
  - ones with one bit clear that round up without a carry, for every bit;
  - a power of two less 1.5·2^-25, where the smaller operand's bit 22 alone decides the sticky bit;
  - exact cancellations at every level, tiny and large, and partial cancellations that leave 1 to 24 leading zeros in the quad and row adders;
  - ties of the SpMV multiply-add that stay even, with the leading one at every window bit from 24 to 70;
  - rows of one zero entry with d = ±0 or a subnormal d against a b of fraction 0x088888 or 0x222222, on both pipes;
  - random rows.

- ``divide_overflow`` has one overflow row per lane, whose entry is 2^-20 and whose b is 2^30. It runs three solves from x0 = 0, with d = 2^-110, 2^-108 and 2^-107 on those rows, so alpha = 1/(A·d) is 2^130, 2^128 and 2^127. The first quotient's biased exponent is 257 and the second's is 255. Both must overflow to +inf, with an alpha breakdown. The third solve converges.

Every existing case stayed byte for byte the same. The new run takes 1.0 to 1.6 s in ``run_bench.py``, 1.6 s on the lane's mutant bench and 2.4 s on the cluster's. ``make -j3 ci`` took 10 min 47 s from a build folder without the lane flow, against about 9 minutes before. Its sign-off step, at the default seed, passed lock, design, bench, coverage (99.2% of lines, 99.3% of branches) and mutants (29 of 30, 18 of 20), with 645 s in the mutants check.

NaN at the row adder
--------------------

The third draw (``--seed 3``) left ``rtl/fp_add.v:91``, ``stage1_nan`` of ``u_lane0.u_spmv.u_row_add`` stuck at 0, at the lane level. No case gave that adder a NaN operand or an inf − inf sum. With the flag at 0, such a sum returns the infinity of operand a, and a NaN operand overflows to an infinity of its own sign.

``divide_overflow`` now carries the probe. Row 1 of each lane holds 2^100 in partial sum 0 and −2^100 in partial sum 4, with −0 entries between them, so the row adder sums +inf and −inf once ph of that row overflows the products. The three overflow solves read a zero ph there and keep their results. Four more solves follow, one for each lane, with b = 1 and d = 2^100 on that lane's row and b = 0 elsewhere. v of the row is then NaN, (r^,v) is NaN and alpha is NaN, so each solve stops with an alpha breakdown after one pass. The mutant turns v into +inf, alpha into +0, and the solve goes on to SPMV2. The NaN stays out of every other lane's reductions because only one lane's row is live in each solve. Every other case file stayed byte for byte the same, and ``test=fp_edges`` takes 1.3 s in ``run_bench.py``.

The survivor was applied by hand in a copy of the clone under ``/var/cache/culcairn/benchnan/scratch/``, through copies of ``fp_add``, ``spmv_pipe`` and ``bcg_lane`` that only ``u_lane0`` instantiates, so the other adders stayed intact. The log prints ``mutant stage1_nan stuck at 0 applied at bcg_cluster_tb.dut.u_lane0.u_spmv.u_row_add``. Ten of the eleven runs of ``run_bench.py`` passed there, and ``test=fp_edges,seed=9`` failed on the row given in the table below.

The seed-3 lane draw then passed in 241 s of mutants. ``test=fp_edges,seed=9`` catches mutant 6, and the draw over all modules catches 29 of 30 (at least 85% needed) and the control draw 19 of 20 (at least 70%). The remaining survivors are ``clock_gate.v:12``, the reset term of a dot accumulator's clock gate (number 3), and ``spmv_pipe.v:577``, ``pass_started`` held at 1 (number 101), both in the control-logic share.

Survivors applied by hand
-------------------------

Each survivor was applied by hand in its own copy of the clone under ``/var/cache/culcairn/benchfp/scratch/``. Only the instance that sign-off names was changed: the changed expression is guarded by a flag that an ``initial`` block sets from ``%m``, and the run log prints ``mutant NAME applied at <instance>``. All ten runs of ``tests/bench/run_bench.py`` then ran in each copy. The nine runs from before passed on all nine survivors, which confirms they survived those runs. The table gives the run that failed and its first mismatched output word.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Survivor (instance), change
     - Run that failed
     - First failing item
   * - rtl/fp_add.v:130 (u_lane0.u_spmv.u_quad_add), ``sum_zero`` stuck at 0
     - ``test=fp_edges,seed=9``
     - SOLUTION beat 101, word 1, x of row 201: +0 expected, −0 received. The row is an exact cancellation of ±1.x·2^-107 at the quad adder.
   * - rtl/fp_add.v:61 (u_lane0.u_spmv.u_quad_add), ``significand_a[22]`` inverted in ``below_a``
     - ``test=fp_edges,seed=9``
     - SOLUTION beat 76, word 0, x of row 150: 20800000 expected, 1faf4e06 received. The row computes 2^k − 2^(k−25) at the quad adder, with the smaller operand on a.
   * - rtl/fp_add.v:149 (u_lane0.u_spmv.u_row_add), ``normalized[8]`` inverted in ``round_carry``
     - ``test=fp_edges,seed=9``
     - SOLUTION beat 106, word 0, x of row 210: ab800000 expected, 36a858fb received. The row rounds all ones plus half an ulp up at the row adder.
   * - rtl/fp_add.v:139 (u_lane0.u_spmv.u_row_add), ``stage1_exponent[2]`` inverted in ``exponent_next``
     - ``test=fp_edges,seed=9``
     - SOLUTION beat 106, word 0, x of row 210 (the same carry): ab800000 expected, b91dd36d received.
   * - rtl/fp_fma.v:315 (u_lane0.u_spmv.u_fma), ``count_value[3]`` (leading-zero bit 3) stuck at 0 in ``magnitude_below``
     - ``test=fp_edges,seed=9``
     - SOLUTION beat 163, word 1, x of row 325: ad938b70 expected, aecd3bd9 received. The row is a tie that stays even, at window bit 26 (47 leading zeros).
   * - rtl/fp_fma.v:95 (u_lane0.pipe[1].u_pipe.u_fma), ``~product_zero`` stuck at 1 in ``booth_two`` of digit 7 (operand b bits 15:13, as in the netlist)
     - ``test=fp_edges,seed=9``
     - SOLUTION beat 17, word 1, x of row 33: −0 expected, +0 received. The row has d = +0, a positive b with fraction 0x088888 and x0 = −0.
   * - rtl/vector_memory.v:68 (u_lane0.u_memory), bit 5 of the idle value of ``read_b_roles`` inverted
     - none
     - All ten runs pass; see below.
   * - rtl/fp_div.v:84 (u_scalar.u_divide), ``exponent[8]`` stuck at 0 at the register
     - ``test=fp_edges,seed=9``
     - STATUS of the first ``divide_overflow`` solve, output beat 257: cause 4 with alpha 7f800000 expected. Received cause 3 with alpha 00800000, after 2 passes.
   * - rtl/fp_add.v:149 (u_lane3.u_spmv.u_row_add), ``normalized[5]`` stuck at 1 in ``round_carry``
     - ``test=fp_edges,seed=9``
     - SOLUTION beat 111, word 7, x of row 1757 (lane 3, lane row 221): 2aaf4e06 expected, 36a858fc received. The row rounds ones with bit 1 clear up, at the row adder.
   * - rtl/fp_add.v:91 (u_lane0.u_spmv.u_row_add), ``stage1_nan`` stuck at 0 (seed 3)
     - ``test=fp_edges,seed=9``
     - STATUS of the fourth ``divide_overflow`` solve (lane 0's NaN row), output beat 1031: cause 4 with alpha 7fc00000 after 1 pass expected. Received cause 3 with alpha 00000000 and rho 7fc00000, after 2 passes.

The sign-off's own seed-2 mutant benches were also run on the new cases, with ``+signoff_mutant=N`` and ``+only=fp_edges,divide_overflow``. Those benches predate the ``fp_edges`` profile. Lane mutants 3, 15, 16, 24, 26 and 30 and cluster mutants 5 and 6 fail there too, and lane mutant 6 passes. In the netlist, mutants 26 and 30 also move alpha, so they fail from SOLUTION beat 7 on.

The read-role survivor cannot be caught at the cluster's ports. ``read_b_roles`` drives only the SRAM enables and ``read_b_source``. With the mutant, an idle port b reads the s SRAM at the current word address. That read changes only that SRAM's output register, which port b then passes to the pipes in the next cycle. All 20 decoded operations were checked: every one that takes an operand from port b (``B_PORT_B`` or ``C_PORT``) also sets ``read_b``. So no valid result sees the extra read, and the SRAM writes are unchanged.

The slot registers hold the last operation's selects, so an idle pipe can compute on the extra word. ``lane_control`` loads ``pw_data`` from the pipe results in every cycle, so the lane's ``pw_data`` pin can differ in cycles where ``pw_valid`` is low. This is probably why the proof and the "unused reads" rule do not clear it at the lane's ports. The cluster uses ``pw_data`` only as bank write data, and a bank writes only with ``pw_valid`` (``gather_crossbar.v``, the ``g_bank`` generate). So nothing at the cluster's ports changes, and no sign-off bench can fail on this mutant.

Mutants at --seed 2
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Bar
     - Time
   * - bcg_lane
     - all modules
     - 23 of 30
     - 29 of 30
     - 26
     - 399 s before, 285 s after
   * - bcg_lane
     - control
     - 19 of 20
     - 19 of 20
     - 14
     -
   * - bcg_cluster
     - all modules
     - 23 of 30
     - 25 of 30
     - 26
     - 760 s before, 806 s after
   * - bcg_cluster
     - control
     - 18 of 20
     - 18 of 20
     - 14
     -

The lane level now passes both draws. Its survivors are the read role above (number 6) and, in the control draw, ``lane_control.v:658`` ``source_a[2]`` (number 97), which belongs to the control-logic share.

The cluster level catches both of its FP32 survivors (numbers 5 and 6) and misses the bar by one. Its five survivors in the draw over all modules are all in the control-logic share:

- ``lane_control.v:631``, the write-pending mask;
- ``noc_tx.v:266``, a reset value of ``status_accepted``;
- ``breakdown_monitor.v:63``, the breakdown monitor;
- ``clock_gate.v:12``, a clock gate's reset term;
- ``spmv_pipe.v:551``, a reset value of ``pass_started``.

The control draw's two survivors are ``round_robin_arbiter.v:66`` and ``packet_sequencer.v:557``.

Tool lines
----------

.. code-block:: text

   python3 model/make_cases.py
   python3 tests/bench/run_bench.py
   python3 /var/cache/culcairn/benchfp/scratch/mutate.py NAME    # copy of the clone, one survivor applied by hand
   (cd /var/cache/culcairn/benchfp/scratch/NAME && python3 tests/bench/run_bench.py)
   /var/cache/culcairn/rel10/build/signoff/seed2_LEVEL_mutants/mutants/bench0/obj/bench +verilator+seed+1 \
       +verilator+rand+reset+1 +test=stops_early +only=fp_edges,divide_overflow +seed=9 +period_ns=1.111 +signoff_mutant=N
   signoff run signoff/bcg_lane.toml --only mutants --seed 2 -j 4 --out build/signoff/seed2_lane_mutants_fp
   signoff run signoff/bcg_cluster.toml --only mutants --seed 2 -j 4 --out build/signoff/seed2_cluster_mutants_fp
   signoff run signoff/bcg_lane.toml --only mutants --seed 3 -j 4 --out build/signoff/seed3_lane_mutants_nan
   time make -j3 ci
