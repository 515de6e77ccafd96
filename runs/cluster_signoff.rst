Cluster routing and sign-off run
================================

The cluster was built on the routed lane's views, with the lane branch and register trunk of *Cluster clock tree*, routed on 8 threads and run through ``signoff run signoff/bcg_cluster.toml`` in both modes at SS, TT and FF.

.. code-block:: text

   Clock tree: registers at 447.4 ps slow, 231.8 ps fast, lane registers at 434.3 and 258.1, 3 trunk buffers
   [INFO RSZ-0032] Inserted 3537 hold buffers.
   Timing after cts at SS: setup WNS 10.1 ps TNS 0.0 ps, hold WNS 12.2 ps TNS 0.0 ps
   Timing after global_route at SS: setup WNS 9.7 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
   Timing after global_route at FF: setup WNS 160.2 ps TNS 0.0 ps, hold WNS 4.7 ps TNS 0.0 ps
   Detailed route: WARNING 10 violations and 0 antenna nets left
   Finish: Vt L 33646 cells, 99.9%

Global routing had no overflow. Detailed routing converged to 12 markers by its seventh iteration and ended with 10 after twenty.

Passed: clocks (every port register within 30 ps of the mean arrival, which covers review row A1), constraints, exceptions, SDC, corners, parasitics, placement, macros, grid, power, gate-level simulation of the bench on both netlists, bench and coverage.

Missed, each with its figure in the pending list:

.. code-block:: text

   fail setup/func/SS: -0.089486 ns (at least 0), scan_en to u_noc_rx/u_pin_gate.u_icg/SE; 73 of 16805 endpoints miss, by 0.7633 ns in all
   fail hold/func/SS: -0.012255 ns (at least 0), scan_in[19] to u_sequencer/_4052_/SI; 1 of 16805 endpoints miss
   fail hold/func/FF: -0.002999 ns (at least 0), scan_in[19] to u_sequencer/_4052_/SI; 11 of 16805 endpoints miss
   fail slew/func/SS: 3 pins over; worst u_noc_rx/_4434_/Y 0.3631 ns (at most 0.32)
   fail port_buffers: 19 ports meet logic with no buffer or pad between: m_axis_tready, s_axis_tvalid, scan_in[0], ...
   fail drop/VDD: 2.5796 % (at most 2), 18.1 mV at u_lane3 (271.467, 254.546)
   fail drop/VSS: 2.4677 % (at most 2), 17.3 mV at u_lane2 (271.467, 81.23)
   fail shorts: 4 shorts: VSS to scan_in[3] on M4 at 0.188 166.581 um, ...
   fail registers: 1340 of 4206 registers' next states differ from the RTL
   note: 1125 registers of the RTL have no partner: u_crossbar.g_station[3].read_pointer[0], ...

The shift mode met setup with about 3.1 ns to spare, and its only hold miss is the same ``scan_in[19]`` path. The RTL match could not pair 1,125 RTL registers with the final netlist's, among them the crossbar stations' FIFO pointers, and the cause was not found in this session. The bench passes on the synthesized and final netlists from random and all-ones starts, and the cluster's mutants pass. Equivalence of the final netlist with the synthesized one, structure, crossings, size and the outline goals passed. DRC, on the deck's sample of 238 of 1,190 windows, found 8 markers of two rules that stock blocks do not break, all at the west-edge scan pins:

.. code-block:: text

   fail rule/M4.AUX.3: 4 of 'M4 may not bend' at (0.12, 168.22) in bcg_cluster, ...
   fail rule/M4.S.1: 4 of 'Min. vertical spacing between M4 : 24nm' at (0.15, 169.27) in bcg_cluster, ...
   figures: power_mw=272.59 setup_slack_ns=-0.089486 hold_slack_ns=-0.012255 die_aspect_width=1.0231
   SIGNOFF FAIL bcg_cluster (not signed off): 21 passed; failed: rtl, routing, ir, drc, lvs, slack, electrical; open: levels

Fixes in the flow since this run
--------------------------------

The ten router markers are two faults of the floorplan, both now changed in the scripts:

- Six west-edge scan and sideband pins on M4 touch or crowd the M4 landing of the vias under the first M5 strap, which stood 0.17 um from the die edge (four of them are shorts, which LVS also reports). The first M5 strap now keeps 1 um from the west edge.
- Four gather banks stand on their neighbour, and the lowest output pin's wire lies inside the neighbour's spacing, as in the lane. The two banks of a lane now stand two M4 tracks apart.

The static drop, 2.58% on VDD and 2.47% on VSS against 2%, peaks inside the north-east and south-east lanes, where the lanes draw their 57.2 mW each through the cluster's M7 straps from the M8 and M9 mesh. The mesh pitch is halved to 10.752 um.

In the functional mode sign-off timed ``scan_en`` as a live input, and its paths to the clock gates' test enables missed by 89.5 ps at SS. Functional operation holds ``scan_en`` low, so the cluster's functional mode now sets ``scan_held``, as the lane's does, and the flow still leaves the pin free so that hold repair sees the shift paths.

A run with these changes was started but had not reached detailed routing when this record was written, so none of the figures above comes from it.
