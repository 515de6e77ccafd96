Scan enable in the shift mode
=============================

Up to release 1.0 both sign-off modes held ``scan_en`` by case analysis, low in ``func`` and high in ``shift``, so its paths into the scan enables and the clock-gate test enables were timed in neither mode. The flow's own repair times them with ``scan_en`` free at 900 MHz, where the paths into the clock gates' test enables miss setup by up to 144 ps at SS.

Patterns are applied by launch-on-capture, and ``scan_en`` switches only between a shift and a capture, with one whole shift period to settle (*Culcairn-BCG specification*, section *Scan and clock gating*). Both shift constraints now leave ``scan_en`` free as a scan input at the 10 ns period: 30% of the period outside the cluster and 60% outside a lane, counted from the mean register clock arrival, with a minimum delay of 0 and the ``BUFx4_ASAP7_75t_R`` driver of every input. The sign-off slack check then times every path from ``scan_en`` in setup and hold at SS, TT and FF on extracted wires. The functional mode still holds ``scan_en`` low.

.. code-block:: text

   sdc     set_input_delay 0.000000 -clock clocks:core_clk -min -add_delay -reference_pin pins:u_memory/read_b_source[3]/CLK ports:scan_en
   sdc     set_input_delay 6.000000 -clock clocks:core_clk -max -add_delay -reference_pin pins:u_memory/read_b_source[3]/CLK ports:scan_en
   slack   max  setup  0  3.433716  u_spmv/buffer[0].u_gate.u_icg/SE  scan_en

Result
------

The figures are the worst slack of the paths that start at ``scan_en``, read from the sign-off timing tables of each shift session (``timing/shift/CORNER/sta.tsv``). The lane's layout is unchanged since release 1.0. The cluster's is given both on the release 1.0 layout and on the layout rebuilt on the corrected lane views (*Hand-off views against both levels*).

.. list-table::
   :header-rows: 1

   * - Level and layout
     - Endpoints from ``scan_en``
     - Setup, SS
     - Hold, SS
     - Hold, TT
     - Hold, FF
   * - Before, both levels
     - 0 (held by case analysis)
     - not timed
     - not timed
     - not timed
     - not timed
   * - ``bcg_lane``
     - 5,683, 90 of them clock gates
     - +3,434 ps
     - +36.0 ps
     - +17.7 ps
     - +8.9 ps
   * - ``bcg_cluster``, release 1.0 layout
     - 5,249, 50 of them clock gates
     - +6,079 ps
     - +10.1 ps (``reset_west_n/SE``)
     - +5.4 ps
     - +5.0 ps
   * - ``bcg_cluster``, rebuilt
     - 5,249, 50 of them clock gates
     - +6,158 ps
     - +84.2 ps
     - +67.2 ps
     - +45.4 ps (``u_lane1/scan_en``)

Every shift-mode item of the slack check passed on both levels, so nothing had to be closed. The flow's hold repair, including the cluster's routed repair stage, already times ``scan_en`` free and had fixed its hold paths. The −15.6 ps that the integration notes gave for ``reset_west_n`` came from the views check, whose sessions have no port driver, and is not what the chip sees with the specified driver.

The lane's and the cluster's shift timing now count more endpoints, because the data inputs behind the scan multiplexers are timed along with the scan inputs: the lane's ``timed_endpoints`` went from 24,112 to 29,795, and the case analysis no longer counts as an exception (2 to 1). The figures of ``runs/signoff.csv`` were recorded again.
