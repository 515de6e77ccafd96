Hand-off views against both levels
==================================

``make views-check`` now compares the views of both levels with the levels' own timing, in the functional and the shift mode, at SS, TT and FF. Each of the 12 combinations has an own session on the finished layout (``final.odb`` and ``final.spef``, the cluster through the lane's views, as its sign-off reads it) and a view session that wires the level's Liberty view to ports of the same names. The own session finds the register that the port budgets count from, and the view session counts the same budgets from that register's late and early clock arrival. Both sides leave out the port driving cell and set the 3 fF port load. The functional mode runs with ``scan_en`` free, as the views are written. The sessions run four at a time with two threads each.

Every signal port's worst setup and hold slack is compared, and each group's worst. The lane's ports are grouped by interface: ``nz_``, ``ld_``, ``cmd_``, ``sc_``, ``gq_``, ``gr_``, ``pw_``, ``ps_``, ``xo_``, ``st_``, ``rst_n`` and ``scan_``. The lane never reads ``nz_data[61:43]``, which drive nothing in the layout and have no arc in the view, and the check accepts them only on both counts.

The check was first developed on views that the new ``flow/views.tcl`` wrote on the release 1.0 layouts. The figures below are from the build that the release 1.1 run repeated: the lane's layout of release 1.0 with its new views, and the cluster rebuilt on them (*Timing views with derates, and the cluster rebuilt on them*).

Tolerance
---------

A view holds one clock-to-output table a transition, the underated late delay, and the chip derates that table 5% each way. At an output whose own late and early delays are L and E (with the 5% derates), hold through the view reads better than the level's own by 0.95/1.05 x L − E. The own sessions measure this gap at every output.

.. list-table::
   :header-rows: 1

   * - Corner
     - Widest gap
     - At
     - Widest spread L − E
     - Tolerance
   * - SS
     - 20.3 ps
     - cluster ``m_axis_tdata[135]``
     - 88.2 ps
     - 21 ps
   * - TT
     - 13.6 ps
     - cluster ``m_axis_tdata[135]``
     - 65.4 ps
     - 14 ps
   * - FF
     - 9.9 ps
     - cluster ``m_axis_tdata[136]``
     - 52.2 ps
     - 11 ps

The tolerance was derived on the release 1.0 cluster layout, where the widest gaps were 20.9, 13.6 and 10.3 ps (at ``m_axis_tvalid``, ``scan_out[17]`` and ``s_axis_tready``).

The whole spread L − E is not the tolerance, because the chip's own derates make most of it from the single table. At 88.4 ps it would also have passed every fault of the release views. The check fails when a run measures a wider gap than the stated tolerance, and when any port or group of a view reads more slack than its level by more than the tolerance.

Result
------

No port or group exceeds the tolerance. The group rows of the functional mode at SS, in ps (the shift mode gives the same differences to 0.1 ps):

.. code-block:: text

   Level       Mode  Corner Group             Setup own Setup view Difference   Hold own  Hold view Difference
   bcg_lane    func  SS     nonzero               233.8      233.8       +0.0       48.0       48.0       +0.0
   bcg_lane    func  SS     load                  160.0      160.0       +0.0       51.2       51.2       +0.0
   bcg_lane    func  SS     command               228.1      228.1       +0.0       49.5       49.5       +0.0
   bcg_lane    func  SS     scalar                152.8      152.8       +0.0       46.5       46.5       +0.0
   bcg_lane    func  SS     gather_request        241.3      241.3       +0.0       62.6       65.8       +3.1
   bcg_lane    func  SS     gather_response       220.8      220.8       +0.0       56.8       56.8       +0.0
   bcg_lane    func  SS     bank_write            153.1      153.4       +0.3       92.4      110.4      +18.1
   bcg_lane    func  SS     partial               174.0      174.2       +0.2       84.5       95.5      +11.0
   bcg_lane    func  SS     solution              260.5      260.5       +0.0       48.3       48.3       +0.0
   bcg_lane    func  SS     status                273.4      274.5       +1.1       76.0       89.1      +13.0
   bcg_lane    func  SS     reset                 232.4      232.4       +0.0       74.4       74.4       +0.0
   bcg_lane    func  SS     scan                 -112.6     -112.5       +0.0        4.9        4.9       +0.0
   bcg_cluster func  SS     noc_input              17.9       18.1       +0.2       30.7       30.7       +0.0
   bcg_cluster func  SS     noc_output            166.6      168.2       +1.5       94.5      111.2      +16.7
   bcg_cluster func  SS     sideband              311.7      319.4       +7.7       37.6       37.6       +0.0
   bcg_cluster func  SS     scan                  -38.6      -38.6       +0.0       19.0       19.0       +0.0

The most optimistic port of each check, in the functional mode:

.. code-block:: text

   Session                  Check  Port                      Own       View Difference
   bcg_lane.func.SS         setup  ps_data[18]            202.59     205.34      +2.75
   bcg_lane.func.SS         hold   pw_data[15]             97.35     115.47     +18.12
   bcg_lane.func.TT         setup  ps_data[19]            265.91     268.08      +2.17
   bcg_lane.func.TT         hold   pw_data[15]             70.39      82.76     +12.37
   bcg_lane.func.FF         setup  ps_data[18]            302.36     304.68      +2.32
   bcg_lane.func.FF         hold   pw_data[15]             53.39      62.72      +9.33
   bcg_cluster.func.SS      setup  scan_out[12]           403.78     413.21      +9.43
   bcg_cluster.func.SS      hold   m_axis_tdata[184]      126.34     145.13     +18.79
   bcg_cluster.func.TT      setup  scan_out[12]           475.69     485.30      +9.61
   bcg_cluster.func.TT      hold   scan_out[17]           185.59     198.15     +12.56
   bcg_cluster.func.FF      setup  scan_out[12]           518.56     528.26      +9.70
   bcg_cluster.func.FF      hold   scan_out[17]           148.67     157.99      +9.32

The inputs of the lane agree to 0.01 ps in setup and hold at every corner, so the derates that the new views carry are exact there. The largest pessimism is −0.01 ps on the lane and −6.39 ps on the cluster (hold at ``scan_out[12]``, FF). On the release 1.0 cluster layout the same check gave the same lane rows and cluster differences within 2.8 ps of these. The whole run took 141 s there (``make views-check``, 140 s of it in the 24 sessions).

Differences within the tolerance
--------------------------------

Two differences are not the output gap. Both are below the tolerance and stay in the views.

- Output tables take added load at the last driver, not at the end of the port wire. On the release 1.0 cluster layout at SS, with the derates set aside, the cluster's own late fall delay at ``scan_out[11]`` is 566.3, 585.5 and 604.1 ps at 0, 5.76 and 11.52 fF on the port (3.3 ps/fF). The view, read at its pin capacitance of 16.3 fF plus the same loads, gives 566.3, 568.8 and 570.9 ps (0.4 ps/fF). The view equals the level at no load and reads 8.7 ps early at the 3 fF of the constraints, 9.2 ps with the derates. Its transition there is under 20 ps, against 169 ps at the port. ``tc_done`` and ``tc_brk_irq`` (+4.9 and +4.6 ps) and ``scan_out[8]`` to ``scan_out[15]`` (+5.1 to +9.2 ps) have the longest port wires. A larger load in the chip widens the difference by about 2.9 ps/fF at ``scan_out[11]``.
- The setup arc of ``s_axis_tvalid`` is 2.32 ps optimistic at SS (1.33 at TT, 0.66 at FF). Its worst path passes ``u_noc_rx/_4657_``, whose other input is the ``s_axis_tready`` port net. The 3 fF on that port raise the slew at ``u_noc_rx/_4679_/B`` from 51.3 to 58.0 ps, and the view is written without the load.

Release views
-------------

With the release views named in place of the new ones, the check failed:

.. code-block:: text

   make views-check views_check_dir=build/views_check_old \
       views_check_lane=RELEASE/build/bcg_lane/views views_check_cluster=RELEASE/build/bcg_cluster/views

   FAIL bcg_lane.func.SS group bank_write hold: view 126.0 ps against own 92.4 ps, +33.7 ps
   FAIL bcg_lane.func.SS group scan setup: view -89.3 ps against own -112.6 ps, +23.3 ps
   FAIL bcg_cluster.func.SS group noc_input setup: view 46.0 ps against own 15.6 ps, +30.4 ps
   FAIL bcg_cluster.func.SS group noc_output hold: view 106.9 ps against own 78.1 ps, +28.8 ps
   FAIL bcg_cluster.func.SS group scan setup: view -64.7 ps against own -105.9 ps, +41.2 ps
   FAIL bcg_lane.func.SS port pw_data[53] hold: view 258.51 ps against own 209.74 ps, +48.77 ps
   Views summary: FAIL, 6080 failures

The cluster's group rows at SS and FF equal those of the release run (*Release 1.0 run*). The lane's release views, which the check had not compared before, were optimistic by up to 48.8 ps (hold at ``pw_data[53]``, SS) and pessimistic by up to 35.0 ps (setup, same port), from the derates that they lacked and the output load that they held.
