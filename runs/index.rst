Runs
====

Every run that decided something has a record in this folder. Figures at SS include 5% derates and 33 ps of setup uncertainty. Placement-stage figures use ideal clocks and estimated parasitics. Area is the placed standard-cell area, SRAMs aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (SS)
     - TNS (SS)
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - lane, first real RTL
     - bcg_lane
     - detailed placement
     - −18.97 ps
     - not recorded
     - not timed
     - 0
     - not run
     - not recorded
     - ``lane_place.rst``
   * - lane, final placement
     - bcg_lane
     - detailed placement
     - −16.9 ps
     - −2.9 ns
     - not timed
     - 0
     - not run
     - 5,343 um² synthesized, 49.4% placed
     - ``lane_place.rst``
   * - lane, clock tree
     - bcg_lane
     - clock tree with repair
     - +7.5 ps
     - 0
     - +14.0 ps SS, +7.7 ps FF
     - not run
     - not run
     - 51% utilization
     - ``lane_route.rst``
   * - lane, global route
     - bcg_lane
     - global route with repair
     - +2.8 ps
     - 0
     - +17.1 ps SS, +7.3 ps FF
     - 0
     - not run
     - not recorded
     - ``lane_route.rst``
   * - cluster, scan budget trial
     - bcg_cluster
     - detailed placement
     - −165.16 ps
     - not recorded
     - not timed
     - 6,456
     - not run
     - not recorded
     - ``cluster_place.rst``
   * - cluster, final placement
     - bcg_cluster
     - detailed placement
     - +1.6 ps
     - 0
     - −9.9 ps, before the tree
     - 0
     - not run
     - 6,463 um² synthesized, top's own
     - ``cluster_place.rst``

Sign-off and checks of the project's own are recorded in ``mutants.rst`` and ``xcheck.rst``.
