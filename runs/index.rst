Runs
====

Every run that decided something has a record in this folder, named in the last column by its title. Figures at SS include 5% derates and 33 ps of setup uncertainty. Placement-stage figures use ideal clocks and estimated parasitics, and runs marked as trials ran in a scratch folder on lane views from an unfinished lane, so their figures are estimates. Sign-off figures are the ``signoff`` command's, on extracted parasitics. Area is the placed standard-cell area, SRAMs aside.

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
     - *Lane placement*
   * - lane, final placement
     - bcg_lane
     - detailed placement
     - −16.9 ps
     - −2.9 ns
     - not timed
     - 0
     - not run
     - 5,343 um² synthesized, 49.4% placed
     - *Lane placement*
   * - lane, clock tree
     - bcg_lane
     - clock tree with repair
     - +7.5 ps
     - 0
     - +14.0 ps SS, +7.7 ps FF
     - not run
     - not run
     - 51% utilization
     - *Lane clock tree and routing*
   * - lane, global route
     - bcg_lane
     - global route with repair
     - +2.8 ps
     - 0
     - +17.1 ps SS, +7.3 ps FF
     - 0
     - not run
     - 51% utilization
     - *Lane clock tree and routing*
   * - lane, first detailed route
     - bcg_lane
     - detailed route, 20 iterations
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 10 router violations
     - 51% utilization
     - *Lane clock tree and routing*
   * - lane, pins and SRAM gap fixed
     - bcg_lane
     - global route with repair
     - +4.3 ps
     - 0
     - +15.2 ps SS, +7.9 ps FF
     - 0
     - see the final row
     - 51% utilization
     - *Lane clock tree and routing*
   * - cluster, scan budget trial
     - bcg_cluster
     - detailed placement
     - −165.16 ps
     - not recorded
     - not timed
     - 6,456
     - not run
     - not recorded
     - *Cluster placement*
   * - cluster, final placement
     - bcg_cluster
     - detailed placement
     - +1.6 ps
     - 0
     - −9.9 ps, before the tree
     - 0
     - not run
     - 6,463 um² synthesized, top's own
     - *Cluster placement*
   * - cluster, stock tree (trial)
     - bcg_cluster
     - clock tree, hold repair stopped
     - −110.6 ps before repair
     - −803.7 ps
     - RSZ-0060 after 6,643 buffers
     - not run
     - not run
     - not recorded
     - *Cluster clock tree*
   * - cluster, lane branch and trunk (trial)
     - bcg_cluster
     - clock tree with repair
     - −51.6 ps
     - −191.6 ps
     - +5.1 ps SS, +4.6 ps FF
     - not run
     - not run
     - 4,130 hold buffers
     - *Cluster clock tree*
   * - cluster, output gates on registered state (trial)
     - bcg_cluster
     - global route with repair
     - −11.8 ps
     - −361.6 ps
     - +4.9 ps SS, +2.5 ps FF
     - 0
     - not run
     - 4,221 hold buffers
     - *Cluster clock tree*
   * - cluster, tready as the last select, a buffer per lane pin (trial)
     - bcg_cluster
     - global route with repair
     - +5.4 ps
     - 0
     - +5.1 ps SS, +5.0 ps FF
     - 0
     - not run
     - 4,289 hold buffers
     - *Cluster clock tree*
   * - lane, routed and signed-off run
     - bcg_lane
     - GDS, views and sign-off run
     - +21.4 ps
     - 0
     - +2.5 ps
     - 0
     - 0 router violations, DRC sample clean
     - 51.5% utilization, 6,257 um² cells
     - *Lane sign-off run*
   * - cluster, routed and signed-off run
     - bcg_cluster
     - GDS and sign-off run
     - −89.5 ps (``scan_en`` in func)
     - −763 ps
     - −12.3 ps SS, −3.0 ps FF
     - 0
     - 10 router markers
     - 33,696 cells, 88% of the core with the lanes and banks
     - *Cluster routing and sign-off run*
   * - cluster, second run (banks apart, strap moved, mesh halved)
     - bcg_cluster
     - GDS and sign-off run
     - +13.4 ps
     - 0
     - −6.9 ps SS, −4.8 ps FF (``scan_in[19]``)
     - 0
     - 0 router markers, DRC sample clean
     - 33,696 cells
     - *Cluster routing and sign-off run*
   * - lane, ``make signoff`` (port buffers, slew margin, named flops)
     - bcg_lane
     - GDS, views and sign-off run: PASS
     - +32.4 ps
     - 0
     - +3.4 ps
     - 0
     - 0 router violations, DRC sample clean
     - 52.3% utilization, 6,447 um² cells
     - *Lane sign-off run*, fourth run
   * - cluster, ``make signoff`` (third run)
     - bcg_cluster
     - GDS and sign-off run
     - +0.6 ps
     - 0
     - +0.6 ps FF
     - 0
     - 0 router markers, DRC sample clean
     - 34,485 cells; netlist loop at 8 scan outputs
     - *Cluster routing and sign-off run*
   * - cluster, fourth run (loop fixed, slew margin 30%)
     - bcg_cluster
     - GDS and sign-off run
     - +6.1 ps
     - 0
     - −3.2 ps SS, −2.4 ps FF (ten endpoints)
     - 0
     - 0 router markers, DRC sample clean
     - 34,469 cells, 273.3 mW
     - *Cluster routing and sign-off run*
   * - cluster, fifth run (routed hold repair)
     - bcg_cluster
     - GDS and sign-off run: PASS
     - +6.1 ps
     - 0
     - +3.2 ps FF, +12.9 ps SS
     - 0
     - 0 router markers, DRC sample clean
     - 34,469 cells (27 moved to RVT), 273.3 mW
     - *Cluster routing and sign-off run*, fifth run
   * - both levels, ``make signoff`` from a clean clone
     - bcg_lane, bcg_cluster
     - GDS and sign-off runs: PASS, PASS
     - +32.4 ps, +6.1 ps
     - 0
     - +3.4 ps, +3.2 ps
     - 0
     - 0 router markers, DRC sample clean
     - same netlists as the signed-off layouts
     - *Cluster routing and sign-off run*
   * - both levels, third ``make signoff`` with the hand-off set
     - bcg_lane, bcg_cluster
     - GDS, views, sign-off runs: PASS, PASS
     - +32.4 ps, +6.1 ps
     - 0
     - +3.4 ps, +3.2 ps
     - 0
     - 0 router markers, DRC sample clean
     - same netlists and views as the signed-off layouts
     - *Cluster routing and sign-off run*
   * - both levels, release 1.0 run with ``--release``
     - bcg_lane, bcg_cluster
     - GDS, views, sign-off runs: PASS, PASS
     - +32.4 ps, +6.1 ps
     - 0
     - +3.4 ps, +3.2 ps
     - 0
     - 0 router markers, DRC sample and a second draw clean
     - same netlists and views as the signed-off layouts
     - *Release 1.0 run*
   * - cluster, feed trials at 110 and 36 bumps a rail
     - bcg_cluster
     - power and drop only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - drop 2.27% and 3.30% on VDD, against 2%
     - *Hand-off views and power-feed trials*
   * - cluster rebuilt on the corrected lane views
     - bcg_cluster
     - GDS and sign-off run: PASS
     - +10.4 ps
     - 0
     - +4.4 ps FF, +21.1 ps SS
     - 0
     - 0 router markers, DRC sample clean
     - 34,224 cells (none moved by the routed repair), 273.2 mW
     - *Timing views with derates, and the cluster rebuilt on them*
   * - both levels, release 1.1 run with ``--release``
     - bcg_lane, bcg_cluster
     - GDS, views, sign-off runs: PASS, PASS
     - +32.4 ps, +10.4 ps
     - 0
     - +3.4 ps, +4.4 ps
     - 0
     - 0 router markers, DRC sample clean
     - same netlists and views as the rebuilt cluster
     - *Release 1.1 run*

   * - both levels, release 1.2 first build (one lane port, scan by clock leaf, lane at 53%)
     - bcg_lane, bcg_cluster
     - GDS, views, sign-off runs: PASS (``--release``), OPEN (two rail shorts)
     - +24.5 ps, +14.6 ps
     - 0
     - +3.5 ps, +3.2 ps
     - 0
     - 0 router markers, DRC sample clean; 2 shorts to bank obstructions
     - 44,276 and 31,022 cells, 680 and 557 hold cells; 57.06 and 272.0 mW
     - *Release 1.2 run*
   * - cluster, release 1.2 development builds (banks clear of the rails; then stray gated registers moved)
     - bcg_cluster
     - GDS, views, partial sign-off runs: ``clocks`` failed (105.7 ps of clock slew at TT), then passed
     - +13.7 ps, then +13.0 ps
     - 0
     - +4.7 ps, then +3.0 ps
     - 0
     - ``drc`` passed on the first; ``routing`` passed on both
     - views check failed on the second at its old tolerance
     - *Release 1.2 run*
   * - both levels, release 1.2 release run with ``--release``
     - bcg_lane, bcg_cluster
     - GDS, views, sign-off runs: PASS, PASS (both ``--release``)
     - +24.5 ps, +13.0 ps
     - 0
     - +3.5 ps, +3.0 ps
     - 0
     - 0 router markers, DRC sample clean
     - 44,276 and 30,898 cells, 680 and 420 hold cells; 57.06 and 271.946 mW
     - *Release 1.2 run*
   * - both levels, release 1.2 rebuilt with ``--release``; flat timing held to no violation
     - bcg_lane, bcg_cluster
     - GDS, views, sign-off runs: PASS, PASS; ``make flat-timing`` passed
     - +24.5 ps, +13.0 ps
     - 0
     - +3.5 ps, +3.0 ps
     - 0
     - 0 router markers, DRC sample clean
     - the release run's figures; pictures equal byte for byte
     - *Flat timing held to no violation*

The earlier ``make signoff`` runs are summarized in *Earlier make signoff runs*. Sign-off checks and the project's own checks are recorded in *Mutants, first draw*, *Release 1.0 run*, *Mutant tests, FP32 datapath*, *Control and reset survivors of the second mutants draw*, *Scan enable in the shift mode*, *Release 1.1 run*, *Survivor tests and the final sign-off benches*, *Four-state reset check*, *Target and scan checks on the finished layouts*, *Flat timing*, *Hand-off views and power-feed trials*, *Hand-off views against both levels*, *One lane input port: benches, survivors and coverage*, *Release 1.2 run*, *Flat timing held to no violation* and *Input port after the stop*. The recorded figures of each level stand in ``signoff.csv``, which ``signoff run --record`` writes: the lane's and the cluster's from release 1.2's first build, against which the release run's record checks passed within their 2% bands.
