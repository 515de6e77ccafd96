Timing views with derates, and the cluster rebuilt on them
==========================================================

The release 1.0 views of both levels promised more slack than the levels have, by up to 41.2 ps at SS on the cluster (*Release 1.0 run*) and, as the extended views check later showed, by up to 48.8 ps on the lane (*Hand-off views against both levels*). The cluster was placed, repaired and signed off through the lane's views, so its own sign-off carried the lane's faults. Three causes were isolated:

- ``write_timing_model`` times the level without its 5% derates. The chip's ``set_timing_derate`` derates a macro's delay arcs, but not its setup and hold arcs, so the input arcs lacked the derate of the level's clock tree and input paths.
- The view session kept the 3 fF port load, which the output tables then held at their smallest index, and the chip added its own load on top.
- ``max_clock_tree_path`` of the cluster held the clock pin arrival of ``u_lane0`` without the lane's own tree (152.7 ps rise at SS, and 451.3 ps fall).

Fix
---

``flow/views.tcl`` now writes each view from a copy of the functional constraints without ``set_driving_cell`` and ``set_load``, so the chip's load is counted once. After ``write_timing_model`` it times every input with an input delay of 0, once with the level's derates and once without, and adds the difference of the worst slack at each port to that port's setup and hold arcs, rise and fall apart. The script stops unless each arc plus its port's underated slack comes to the same sum at every port (1,078 ps for setup, −8 ps for hold), so a later writer that applies the derates itself cannot be corrected twice. Run with the derates left in place, the script stopped as it should:

.. code-block:: text

   Error: views_bad.tcl, 183 views: hold_rising arcs plus the underated slack spread from -19.74426100000001 to -16.42474 ps

The clock tree arcs are rewritten with the earliest early and the latest late register clock arrival at the derates, and a hardened block's clock pin counts with that block's own clock tree arcs. The output arcs stay underated, because the chip derates them.

.. code-block:: text

   Views: register clock arrivals 182.4 to 281.6 ps rising
   Views: 414 hold_rising arcs, arc plus underated slack -8.00 ps
   Views: 414 setup_rising arcs, arc plus underated slack 1078.00 ps
   Views: derated the setup and hold arcs by up to 23.3 ps

The arcs were derated by up to 23.3, 17.2 and 13.6 ps on the lane at SS, TT and FF, and by up to 41.1, 36.2 and 29.8 ps on the cluster.

.. list-table:: Lane view at SS, before and after
   :header-rows: 1

   * - Arc
     - Release 1.0
     - Release 1.1
   * - ``cmd_valid`` setup, rise
     - −103.05 ps
     - −88.70 ps
   * - ``cmd_valid`` hold, rise
     - 129.98 ps
     - 144.65 ps
   * - ``gq_valid`` clock to output at 0.72 fF, rise
     - 313.00 ps
     - 296.43 ps
   * - ``min_clock_tree_path``, rise
     - 192.03 ps (underated)
     - 182.42 ps
   * - ``max_clock_tree_path``, rise
     - 268.15 ps (underated)
     - 281.56 ps

The cluster's SS view now gives 307.1 to 444.5 ps rise (331.2 and 152.7 ps before). The lane's abstract and netlist are unchanged.

Cluster rebuild
---------------

The corrected lane views change the cluster's early views, so ``make cluster-place cluster-backend`` rebuilt the cluster from global placement (the floorplan database came out byte for byte the same). The flow and its settings are unchanged. The figures are the flow's own reports at each stage and the sign-off run of each layout.

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - Release 1.0
     - Rebuilt
   * - Clock tree, setup and hold WNS at SS
     - +10.5, +16.5 ps
     - +8.6, +20.0 ps
   * - Global route, setup WNS at SS, hold WNS at FF
     - +0.3, +8.0 ps
     - +0.9, +7.4 ps
   * - Routed and extracted, setup WNS at SS, hold WNS at FF
     - +5.8, −2.4 ps
     - +10.4, +4.4 ps
   * - Cells moved by the routed hold repair
     - 27
     - 0
   * - Detailed routing
     - 2,033 s
     - 2,642 s, 0 violations
   * - Sign-off setup and hold slack
     - +6.1, +3.2 ps
     - +10.4, +4.4 ps
   * - Cells, hold buffers (``make hold-buffers``)
     - 34,469, 3,927
     - 34,224, 3,762
   * - Wire length, workload power at TT
     - 306,915 um, 273.25 mW
     - 305,557 um, 273.16 mW

The sign-off run of the rebuilt cluster passed (``SIGNOFF PASS bcg_cluster: 29 passed``), and the views check passed on both levels with no view more optimistic than its tolerance (*Hand-off views against both levels*).

Against flat timing
-------------------

``make flat-timing`` times both levels flat from their netlists and extracted wires, and each level alone. The cluster alone is timed through the lane's views, as its sign-off is, so the difference is what the lane's views leave out. On the release 1.0 views the cluster alone read up to 4.1 ps better than flat (hold, shift, SS). On the corrected views it reads at most 0.2 ps better than flat, and up to 2.1 ps worse:

.. code-block:: text

   Level   Mode  Corner Check Alone  Flat   Difference
   cluster func  SS     setup 10.9   12.9   +2.0
   cluster func  SS     hold  21.1   21.1   +0.0
   cluster func  FF     setup 153.2  153.0  -0.2
   cluster func  FF     hold  4.4    4.4    +0.0
   cluster shift SS     setup 3122.0 3124.1 +2.1
   cluster shift SS     hold  21.1   21.1   +0.0
   cluster shift FF     setup 3264.3 3264.2 -0.1
   cluster shift FF     hold  4.4    4.4    +0.0

The two small negative differences (−0.2 and −0.1 ps at FF) lie within the 11 ps tolerance of the views check at FF.

Not checked
-----------

The views are written in the functional mode with ``scan_en`` free and serve both modes. Output tables take the chip's load at the last driver and not at the end of the port wire, which leaves up to 9.7 ps of setup optimism at the cluster's ``scan_out`` ports at the 3 fF of the specification (*Hand-off views against both levels*). Neither the clock tree arcs nor the mean arrival files are read by the views check.
