Hand-off views and power-feed trials
====================================

The cluster had no views of its own until commit 7d9b8ea: the flow wrote an abstract and timing views for the lane only, which the cluster reads, and chip integration needs the same for the cluster. ``flow/views.tcl`` now serves both levels, one corner a session. Its session reads a copy of the functional constraints without the ``set_driving_cell`` lines, because the lane's constraints skip that line under a variable and the cluster's did not. The lane's three views, abstract and netlist, written again by the new script from the same database, equal the old ones byte for byte.

Cluster views
-------------

The three sessions ran on the fifth cluster run's finished layout, first from the command line in the working build and then through ``make cluster-handoff-views`` in the clean clone of the second ``make signoff`` (brought to commit 7d9b8ea), where only the view sessions ran. Both gave the same files.

.. code-block:: text

   views_SS 29.23 s 1330504 kB
   views_TT 24.07 s 1106496 kB
   views_FF 23.81 s 1109228 kB

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean register clock arrival behind ``clk``
     - 400.4 ps
     - 297.3 ps
     - 238.7 ps
   * - ``s_axis_tdata[0]`` setup, from the edge at the pin
     - −223.8 ps
     -
     -
   * - ``s_axis_tdata[0]`` hold, from the edge at the pin
     - 257.8 ps
     -
     - 159.5 ps
   * - ``clk`` to ``m_axis_tdata[0]`` at the smallest load
     - 482.3 ps
     -
     -

The view has 281 inputs with setup and hold arcs and 281 outputs with clock-to-output arcs. The abstract has 565 pins, with ``VDD`` and ``VSS`` on their 32 M9 straps each, and blocks M1 to M9 over the outline.

The first attempt to build the views through ``make`` in the working build started the lane's floorplan stage again, because that build's content stamps came from commit 686eb18's scripts. It was stopped in the pin stage. The floorplan and power-grid databases that it had written equal those of the clean clone, and the clone's pin database was put back, so the working build's finished lane is the signed-off one.

``make handoff`` then wrote the 19 files of the set, with each level's constraints of both modes from ``flow/handoff_sdc.tcl`` (from commit 57fc0d5). The functional copies count every port budget from ``u_noc_tx/g_lane[1].entry_3[22]/CLK`` in the cluster and ``u_memory/read_b_source[3]/CLK`` in the lane.

Power-feed trials
-----------------

The sign-off drop (1.65% on VDD and 1.49% on VSS) feeds each rail over the whole length of its 32 M9 straps. Two trials, run with ``signoff run --only power,ir`` on the same layout in the clean clone, fed the rails at points instead. Each feed point stood for a bump: five points over 12 um of one M9 strap of its rail. Their configurations were scratch files that include the cluster's sign-off configuration and add ``power.sources``, and they are not part of the project.

.. list-table::
   :header-rows: 1

   * - Feed
     - Bumps a rail
     - VDD drop
     - VSS drop
   * - every M9 strap along its length (sign-off)
     - none
     - 1.65%
     - 1.49%
   * - every third strap, every 32.256 um along it
     - 110
     - 2.27%
     - 2.07%
   * - every fifth strap, every 53.76 um along it
     - 36
     - 3.30%
     - 3.37%

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 314 s
           fail drop/VDD: 3.3013 % (at most 2), 23.1 mV at u_lane1 (72.477, 254.546)
           fail drop/VSS: 3.3703 % (at most 2), 23.6 mV at u_lane0 (72.477, 81.23)
           note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources

The worst point is inside a lane in every case. The M8 and M9 mesh (1.6 um straps at a 10.752 um pitch a rail) spreads little current sideways, so the cluster's share of the drop holds only while the chip's grid feeds every M9 strap along its length, as the sign-off run assumes. The integration notes state this as a requirement on the chip's power delivery. Widening the M8 and M9 straps would lower the drop at bump feed points, but it was not tried, because the specification gives no bump plan to judge it against.
