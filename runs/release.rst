Release 1.0 run
===============

The release run built commit d97a935 from a clean clone placed beside the locked limits, so that the ``lock`` check compared them, with its build folder linked to an empty folder and an empty ``HOME``. It ran in a clean environment (``env -i`` with only ``HOME``, ``PATH`` and ``TERM``) as ``make signoff signoff_flags=--release``, so both sign-off runs applied the release bars, under which an open item fails. ``signoff/pending`` is empty.

Commit d97a935 carries the flow changes of this release over the signed-off layouts: the cluster's early lane views written by ``flow/views.tcl`` (``flow/bcg_cluster/lane_views.tcl`` removed), one floorplan check ``flow/check_floorplan.tcl`` with each level's targets in its own folder, the hand-off constraints at each corner, ``make views-check``, ``make images`` and the outline goals in the specification's limits.

Result
------

.. code-block:: text

   make signoff: bcg_lane to GDS and views in 3790.48 s
   make signoff: bcg_cluster to GDS in 3456.22 s
   SIGNOFF PASS bcg_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: bcg_lane sign-off run in 1122.38 s
   SIGNOFF PASS bcg_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: bcg_cluster sign-off run in 1972.66 s
   make signoff: whole target in 10136.31 s
   MAKE_RC=0

Both runs report ``release: true``. The ``lock`` check passed on both levels (2 of 2 locked files equal), and the new outline goals passed: ``23415 (at most 23420)`` on the lane and ``1.1561e+05 (at most 1.1562e+05)`` on the cluster. The ``record`` check found every figure within its 2% of ``runs/signoff.csv``.

.. code-block:: text

   figures: ... die_area_um2=23415 ... power_mw=57.302 period_ns=1.111 setup_slack_ns=0.032419 hold_slack_ns=0.003406 ...
   figures: ... die_area_um2=1.1561e+05 ... power_mw=273.25 period_ns=1.111 setup_slack_ns=0.00607 hold_slack_ns=0.003207 ...

The own checks that followed all passed: ``make xcheck`` (``xcheck_tb: PASS``), ``make scan-final`` (``run.sh: PASS`` for the lane's 4 chains and the cluster's 20), ``make targets`` (``Lane check: every target met but 1 listed miss``, ``Cluster check: every target met``), ``make flat-timing`` (setup +5.9 ps, hold +12.9 ps at SS and +3.2 ps at FF in func), ``make handoff`` (27 files), ``make views-check`` (``no unlisted difference above 20 ps, 7 listed misses``) and ``make images``.

Detailed routing took 2,608 s on the lane and 2,033 s on the cluster, and the cluster's routed hold repair chose the same 27 cells in 54 s.

After the run the release clone was brought to commit 603ac14, which adds this record, the documents and the hold buffer census. ``make lane-place lane-backend`` and ``make cluster-place cluster-backend`` with the routed lane then found the inputs of every stage unchanged and rebuilt nothing.

Compared with the signed-off layouts
------------------------------------

The files below were compared with those of the third ``make signoff`` (commit 5c9648b), whose layouts are byte for byte the signed-off ones.

.. list-table::
   :header-rows: 1

   * - Files
     - Result
   * - both final netlists, the repair's cell list, the lane's synthesized netlist and its placed and clock tree databases
     - equal
   * - the lane's early views and abstract, now written by ``flow/views.tcl``
     - equal
   * - both levels' views at SS, TT and FF, abstracts, view netlists and mean arrivals
     - equal
   * - flat timing summary
     - equal
   * - both levels' SPEF
     - equal but for the ``*DATE`` line
   * - both levels' GDS
     - equal with the date fields of the library and structure headers set to zero
   * - hand-off constraints at SS, both modes
     - equal to the old single copies
   * - the lane's global route database
     - 96 bytes longer; its log equals the old one but for the run time
   * - the pictures
     - equal pixels, with other text chunks of the image writer

The sign-off figures are the same as those of the signed-off runs, and so are the figures in the README.

The hand-off constraints are now written at each corner, and the reference register differs at every corner and mode:

.. code-block:: text

   bcg_lane    SS func  u_memory/read_b_source[3]/CLK
   bcg_lane    TT func  u_control/omega[16]/CLK
   bcg_lane    FF func  u_spmv/partial[3].sum[17]/CLK
   bcg_cluster SS func  u_noc_tx/g_lane[1].entry_3[22]/CLK
   bcg_cluster TT func  u_noc_rx/skid_data_0[68]/CLK
   bcg_cluster FF func  u_noc_tx/g_lane[1].entry_3[54]/CLK

Hand-off views against the cluster
----------------------------------

``make views-check`` timed the cluster at SS and FF once on its extracted wires and once as a macro from its Liberty view, against the same port budgets counted from the same reference register. The macro session reads the reference register's late arrival for the maximum delays and its early one for the minimum delays (401.6 and 349.1 ps at SS, 239.3 and 209.3 ps at FF), and applies the 5% derates to the view's delay arcs. The table gives the worst slack of each port group in ps (difference = view − own).

.. code-block:: text

   Group       Corner  Setup own Setup view Difference   Hold own  Hold view Difference
   noc_input   SS           15.6       46.0      +30.4       33.2       57.0      +23.8
   noc_input   FF          152.3      171.0      +18.7       11.1       25.3      +14.2
   noc_output  SS          171.6      161.4      -10.2       78.1      106.9      +28.8
   noc_output  FF          252.3      248.6       -3.6       39.1       53.7      +14.6
   sideband    SS          260.6      259.3       -1.3       14.1       38.4      +24.3
   sideband    FF          366.9      366.1       -0.7        6.7       21.3      +14.7
   scan        SS         -105.9      -64.7      +41.2      -15.6        7.5      +23.1
   scan        FF          237.5      263.4      +25.8       -4.3        9.8      +14.2

The tolerance in ``flow/views_summary.tcl`` is 20 ps. That is what a single view cannot hold: it has one clock-to-output delay a transition, while the cluster's outputs spread 17.3 ps between early and late at SS. Seven differences exceed it, and the cause of each was isolated before it was listed.

- ``write_timing_model`` times the cluster without its derates. The SS view's setup arc at ``s_axis_tvalid`` is −105.6 ps, the underated 248.5 − 370.9 + 16.8 ps of data, capture clock and library setup, where the derated value is −74.6 ps. In a trial session with the derates removed on both sides, every input group agreed to 0.01 ps.
- ``flow/views.tcl`` keeps the 3 fF port load, and the view's output tables already contain it at their smallest index. In a trial with no load on the macro, output setup agreed to 0.00 ps.

The seven are listed misses up to 45 ps, about 5% each way on the 400 ps clock tree and on the input paths. A listed difference within 20 ps or above 45 ps fails. Read with the FF view in place of the SS one, the check failed with seven failures, among them ``noc_output SS setup: view 410.9 ps against own 171.6 ps, +239.3 ps``. The scan rows are with ``scan_en`` free, as the views are written. The TT view, the shift mode and per-port slack were not compared. The flat timing already compares the cluster on the lane's views with the cluster flat (within 4.1 ps), so the lane's views were not checked by this script.

The clock tree arcs of the cluster's views were traced in the same sessions. ``min_clock_tree_path`` (331.2 ps rise, 363.0 ps fall at SS) is the earliest register, ``u_noc_rx/skid_data_1[29]/CLK``. ``max_clock_tree_path`` is 152.7 ps rise at SS, which is the late arrival at ``u_lane0/clk`` alone. The writer chose ``u_lane0`` because its pin arrival plus the lane view's own maximum (152.7 + 268.1 = 420.9 ps) is the latest sink, but it wrote the pin arrival without the lane's part. At FF both maxima come from ``u_lane0`` in the same way. The lane's views have no hardened block inside, and their arcs are its earliest and latest registers (192.0 and 268.1 ps rise at SS, checked in a session of its own).

A second draw of DRC windows and mutants
----------------------------------------

On the release layouts the ``drc`` and ``mutants`` checks of both levels ran once more with ``--seed 2``, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Check
     - Release run
     - ``--seed 2``
   * - lane ``drc``
     - 51 of 255 windows, 0 violations, 27,316 stock markers
     - 51 of 255 windows, 0 violations, 28,015 stock markers
   * - cluster ``drc``
     - 238 of 1,190 windows, 0 violations, 166,408 stock markers
     - 238 of 1,190 windows, 0 violations, 171,970 stock markers
   * - lane ``mutants``
     - 28 of 30 caught, 17 of 20 in control
     - 23 of 30 caught (76.7%, FAIL against 85%), 19 of 20 in control
   * - cluster ``mutants``
     - 29 of 30 caught, 18 of 20 in control
     - 23 of 30 caught (76.7%, FAIL against 85%), 18 of 20 in control

.. code-block:: text

   bcg_lane     PASS  drc          3 of 3 items passed, 638 s
   bcg_lane     FAIL  mutants      1 of 2 items passed, 399 s
                  fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
   bcg_cluster  PASS  drc          3 of 3 items passed, 3234 s
   bcg_cluster  FAIL  mutants      1 of 2 items passed, 760 s
                  fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)

The report gives the number of windows drawn but not where they lie. Both draws are clean on both levels.

The second draw of mutants fails in both configurations. The lane's seven survivors in the main draw are in the FP32 adder and fused multiply-add (an exact cancellation flag stuck at 0, a rounding carry, a sticky bit, an exponent bit, the Booth digits of a zero product, a leading-zero count) and in one SRAM read role. The cluster's seven are a lane's rounding carry, the divider's exponent bit 8, the breakdown monitor's comparison, the reset values of two registers, a clock gate's reset term and one bit of a lane's write-pending mask. These are cases that the solver's data and the bench's reset sequences seldom produce. Three of the FP survivors were applied by hand to a copy of the RTL and run through the FP32 unit bench (``tests/fp/run.sh``, about 200,000 random and edge vectors a unit against an exact reference), and it caught each of them: the cancellation flag with 17,232 mismatches, the rounding carry with 3,980, and the zero product at the first vector. That bench is not one of the sign-off benches. It is an open item of this release to add the FP32 vectors to the sign-off benches and to write tests for the others.

Hold buffer census
------------------

``make hold-buffers`` follows each hold buffer through the buffers after it to the register pins that it serves, and back to its driver.

.. code-block:: text

   Hold buffers: 3927 of 34469 cells (11.4%)
   Hold buffers:  1181 before a register's data input
   Hold buffers:  2746 before a register's scan input
   Hold buffers:  1102 port -> u_noc_rx D
   Hold buffers:   660 u_noc_tx -> u_noc_tx SI
   Hold buffers:   432 u_noc_rx -> u_noc_rx SI
   Hold buffers:  4840 of 49505 cells (9.8%)
   Hold buffers:  4047 before a register's scan input
   Hold buffers:   793 before a register's data input

Most of the cluster's hold buffers lie on scan links between neighbouring registers and between the NoC input ports and their registers, whose minimum input delay of 0 counts from the mean register arrival. None drives a gather bank's pin or a lane's pin. The records *Cluster clock tree* and *Lane clock tree and routing* had put most of them on the SRAM inputs, and the census does not bear that out.
