Flat timing held to no violation
================================

Until commit 70a6ae9 the flat timing check could not fail on a timing violation. ``flow/flat_summary.tcl`` read the twelve sessions (flat, lane and cluster, ``func`` and ``shift``, SS and FF), checked that each was complete, and wrote the tables, but compared no slack or count with anything. Twelve complete session files in which every worst slack was −25.0 ps, every total −900.0 ps and every count of violating endpoints 120 gave a summary whose first row read ``func SS -25.0 -900.0 120 -25.0 -900.0 120``, and exit status 0, so ``make flat-timing`` and ``make signoff`` would have passed on them.

The summary now holds every session, flat and each level alone, to a worst slack of at least zero and no violating endpoint, in setup and hold. A miss gives a line of this form in the summary and its printout, and the target exits 1:

.. code-block:: text

   FAIL flat func FF hold: worst slack -2.4 ps, total -7.1 ps, 4 violating endpoints
   Flat summary: 1 of 24 checks violated

That line came from the session files of the run below, with the flat ``func`` FF session's hold figures changed by hand to −2.4 ps, −7.1 ps and 4 endpoints (exit status 1). On the twelve files at −25.0 ps the summary gives 24 FAIL lines and exit status 1.

The same commit turned the floorplan check's ``outline um`` line of each level into information without a target. It had printed the outline against ``plan 127 x 142`` on the lane and ``lanes and spine`` on the cluster, and always passed. The outline area, aspect, spine and channel lines stay targets.

The run
-------

The release 1.2 layouts were built again by ``env -i HOME PATH TERM make signoff signoff_flags=--release`` in a clean clone placed beside the locked limits, with an empty build folder, on a newly set-up machine. The clone started at commit 31d428b and was moved to 70a6ae9 during the lane's global placement. No build stage reads the files that 70a6ae9 changes, and the build inputs equal those of the release commit 58d4d2b. ``make signoff`` ended with status 0 after 3 h 21 min:

.. code-block:: text

   make signoff: bcg_lane to GDS and views in 4929.81 s
   make signoff: bcg_cluster to GDS in 3541.85 s
   make signoff: bcg_lane sign-off run in 1628.30 s
   make signoff: bcg_cluster sign-off run in 2422.10 s
   SIGNOFF PASS bcg_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bcg_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both sign-off runs give the figures of the release run (*Release 1.2 run*): lane setup +24.5 ps and hold +3.5 ps, 57.063 mW, and cluster setup +13.0 ps and hold +3.0 ps (3.019 ps), 271.95 mW. The routed repairs changed the same number of cells (one in the lane, two in the cluster), the hold-buffer census, the target checks and the views check read as in the release run, and the pictures that ``make images`` drew equal those in ``runs/images`` byte for byte.

``make flat-timing`` was then run alone on those layouts at commit 20a6542 and took 6 min 14 s. It ended with status 0. Its lines for the flat sessions, and the verdict:

.. code-block:: text

   flat-timing: flat_func_SS setup_all_worst 11.2
   flat-timing: flat_func_SS hold_all_worst 5.9
   flat-timing: flat_func_FF setup_all_worst 155.5
   flat-timing: flat_func_FF hold_all_worst 3.0
   flat-timing: flat_shift_SS setup_all_worst 3122.4
   flat-timing: flat_shift_SS hold_all_worst 5.9
   flat-timing: flat_shift_FF setup_all_worst 3266.6
   flat-timing: flat_shift_FF hold_all_worst 3.0
   Every session meets setup and hold with no violating endpoint, in both modes at SS and FF.

Every session reads a total negative slack of 0.0 and no violating endpoint. The sessions of each level alone read setup +24.5 ps and hold +6.1 ps at SS and +3.4 ps at FF on the lane, and setup +11.3 ps and hold +5.6 ps at SS and +3.0 ps at FF on the cluster, in ``func``. Flat slack lies within 3.2 ps of the lane alone and within 0.6 ps of the cluster alone, as in the release run.

.. list-table::
   :header-rows: 1

   * - Input
     - Before 70a6ae9
     - From 70a6ae9
   * - Twelve sessions at −25.0 ps and 120 violations
     - summary written, exit 0
     - 24 FAIL lines, exit 1
   * - Release 1.2 sessions, one hold figure set to −2.4 ps by hand
     - not run
     - 1 FAIL line, exit 1
   * - Release 1.2 sessions as timed
     - exit 0
     - exit 0, verdict line above

No ``signoff run --record`` was made, and the release run's record check was not repeated outside these two sign-off runs, which passed it.
