Culcairn-BCG integration notes
==============================

The cluster is delivered as one hard block, ``bcg_cluster``, with the four copies of the lane partition ``bcg_lane`` already placed, routed and merged into its layout. You place it as a macro, connect its supplies on M9, and clock and constrain it from its own timing views. The lane's files are delivered as well, because the cluster's netlist, extracted wires and flat timing refer to them.

Hand-off set
------------

``make handoff`` collects the set into ``build/handoff`` from the finished layouts, with a ``SHA256SUMS`` list. It builds nothing, so run ``make signoff`` (or the level targets) first. Each level has the same files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``NAME.gds``
     - the stream of the finished level; the cluster's holds the lane's cell four times
   * - ``NAME.lef``
     - the abstract: outline, signal pins, supply pins on the top supply layer, and an obstruction over the whole outline on every layer that the level uses
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing views, each written in a session with only its own corner loaded and without a port driving cell
   * - ``NAME.v``
     - the netlist, without fill and tap cells
   * - ``NAME.spef``
     - the extracted wires of the level; in the cluster's, each lane is a cell
   * - ``NAME_SS.func.sdc`` and the same for TT, FF and ``shift``
     - the constraints of each mode and corner as sign-off reads them on the finished layout, with every port budget counted from a named register clock pin
   * - ``flat_timing.txt``
     - the summary of ``make flat-timing``, which ends with its verdict (see *Flat timing held to no violation* in the run records)

The constraints in ``constraints/`` are the sources. They place the port budgets with a procedure of the sign-off command, which finds the register clock pin nearest the mean clock arrival of the built tree. The hand-off copies are written by ``flow/handoff_sdc.tcl`` in a session of one corner each and name that pin, so they can be read without the sign-off command. Use the copy of the corner and mode that you time. The pin differs at every corner, as below, and the copy of another corner counts the budgets from a register that is not the one nearest that corner's mean arrival. The shift copies name the same pins as the functional ones.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``bcg_cluster``
     - ``bcg_lane``
   * - SS
     - ``u_noc_rx/skid_data_0[71]/CLK``
     - ``u_control/pw_data[16]/CLK``
   * - TT
     - ``u_noc_tx/g_lane[0].entry_3[62]/CLK``
     - ``u_spmv/buffer[3].entry[31]/CLK``
   * - FF
     - ``u_noc_tx/m_axis_tdata[131]/CLK``
     - ``u_spmv/buffer[3].entry[40]/CLK``

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 337.716 x 329.400 um (111,244 um²), origin at the lower left corner
   * - NoC streams and ``clk``
     - M5, on the south edge, in the router's bit order
   * - Sideband, ``rst_n`` and scan
     - M4, on the west edge
   * - Signal layers
     - M1 to M7; the abstract blocks M1 to M9 over the whole outline, so nothing is routed across the cluster
   * - Supplies
     - ``VDD`` and ``VSS``, 32 straps each on M9, 1.6 um wide at a 10.752 um pitch

The ports and their protocols are given in the *Culcairn-BCG interface*.

Clock
-----

The cluster has one clock, ``core_clk`` on ``clk``, at 1.111 ns in the functional mode and 10 ns in scan shift. Its registers are clocked well after the pin, by the cluster's balanced tree and, in the lanes, the lane's own tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean register clock arrival behind the pin
     - SS
     - TT
     - FF
   * - ``bcg_cluster``, from its ``clk`` port
     - 381.0 ps
     - 283.5 ps
     - 227.9 ps
   * - ``bcg_lane``, from its ``clk`` pin
     - 238.0 ps
     - 180.4 ps
     - 147.0 ps

The figures are the view sessions' own (``build/*/views/*.latency``, mean late arrivals, *Release 1.2 run*). The port budgets of the specification count from the mean register arrival, not from the pin, so the router's registers must be clocked at the cluster's mean register arrival. Your clock tree must therefore deliver ``clk`` to the cluster earlier than to the router by the cluster's insertion delay at each corner. With the 5% derates, setup counts from the reference register's late arrival and hold from its early one, which lies 46 ps earlier at SS (380.0 and 334.5 ps) and 28 ps earlier at FF (228.4 and 199.9 ps), as ``make views-check`` reports (*Release 1.2 run*).

The timing views contain the same relationship as setup and hold arcs referred to the pin, with the derates (see *Timing views* below).

Sign-off holds every NoC port register's clock arrival to 55.6 ps of the mean at each corner, and the clock tree aims at 30 ps. On the release 1.2 layout the widest is 16.5 ps at SS (``u_reduction/g_slot[0].g_lane[2].value[12]``), 12.8 ps at TT and 10.9 ps at FF, of 560 port registers (*Release 1.2 run*).

Timing views
------------

The Liberty views are written by OpenROAD's ``write_timing_model`` from the finished level on its extracted wires, one corner a session, in the functional mode with ``scan_en`` free, so they serve both modes. Use them to place the cluster and plan the chip's clock and NoC wiring, and sign off the chip with the cluster's netlist and extracted wires (and the lane's, once for each of ``u_lane0`` to ``u_lane3``), as ``make flat-timing`` does.

- Each setup and hold arc carries the level's 5% derates, measured port by port, because a derate that you set does not change a check arc. Apply your own derates as usual. They derate the clock-to-output arcs, which are written underated.
- The output tables hold no port load. Your load is added at the level's last driver, not at the end of its port wire, so an output with a long port wire reads up to 9.5 ps of setup too early at the specified 3 fF (the cluster's ``scan_out[8]`` to ``scan_out[15]``). A larger load adds about 3 ps/fF, as measured on the release 1.0 layout.
- Each output holds one clock-to-output delay a transition, the late one, so hold at an output reads better through the view than on the level by up to 19.8 ps at SS, 14.2 ps at TT and 10.4 ps at FF (the cluster's ``scan_out[16]``).
- ``min_clock_tree_path`` and ``max_clock_tree_path`` give the earliest and latest register clock arrival with the derates, a lane's registers included (301.8 and 429.3 ps rise at SS on the cluster).

``make views-check`` times both levels both ways, in both modes at SS, TT and FF, against the same port budgets counted from the same reference register, and compares the worst slack of every port and every port group (*Hand-off views against both levels*). A positive difference means that the view promises more slack than the level has. The cluster's groups in the functional mode, in ps (*Release 1.2 run*):

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Setup, own
     - Setup, view
     - Hold, own
     - Hold, view
   * - NoC inputs
     - SS
     - 22.5
     - 22.5 (0.0)
     - 33.4
     - 33.4 (0.0)
   * - NoC inputs
     - FF
     - 158.7
     - 158.7 (0.0)
     - 6.6
     - 6.6 (0.0)
   * - NoC outputs
     - SS
     - 146.3
     - 147.9 (+1.6)
     - 78.6
     - 94.4 (+15.8)
   * - NoC outputs
     - FF
     - 246.7
     - 249.6 (+2.9)
     - 39.5
     - 46.9 (+7.4)
   * - Sideband and ``rst_n``
     - SS
     - 311.5
     - 320.7 (+9.2)
     - 53.6
     - 53.6 (0.0)
   * - Sideband and ``rst_n``
     - FF
     - 407.6
     - 417.2 (+9.6)
     - 35.8
     - 35.8 (0.0)
   * - Scan
     - SS
     - −119.2
     - −119.2 (0.0)
     - 5.2
     - 5.2 (0.0)
   * - Scan
     - FF
     - 238.7
     - 238.7 (0.0)
     - 11.5
     - 11.5 (0.0)

The scan rows of the functional mode include the paths from ``scan_en`` at 900 MHz, which no mode times (see *Scan*). If you time the cluster from its views, keep 10 ps of setup margin at its outputs, and 21 ps of hold margin at its outputs at SS, 16 ps at TT and 12 ps at FF, which is the views check's tolerance. The inputs need none.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Outside the cluster, setup
     - Outside, hold
   * - ``s_axis_*``, ``m_axis_*``
     - 722 ps (65% of the period)
     - 0 ps
   * - ``tc_done``, ``tc_brk_irq``, ``rst_n``
     - 500 ps
     - 0 ps
   * - ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
     - 333 ps (30% of the period)
     - 0 ps

Each port is specified with a ``BUFx4_ASAP7_75t_R`` driver and a 3 fF load, with 33 ps of setup and 8 ps of hold uncertainty and 5% derates. The shift mode keeps the same shares of its 10 ns period, so ``scan_en`` and the scan ports keep 3 ns outside, and the sideband and ``rst_n`` keep 500 ps.

Reset
-----

``rst_n`` is synchronous, active low, and must stay asserted for at least 4 clock cycles. The router must close and discard any open packet on both streams across a reset, because the cluster takes the first input beat after reset as a header and cannot end a packet that reset cut short. The details are in the *Culcairn-BCG interface*, section *Reset*.

Scan
----

The cluster has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``: 16 from the lanes (1,387 flops each) and 4 of its own (1,298 or 1,299), 27,387 flops in all. ``scan_en`` high selects shift, and the shift mode is timed at 100 MHz. The ASAP7 scan flop has only an inverted output, so data inverts at every stage of a chain. Clock gates open while ``scan_en`` is high.

Patterns are applied by launch-on-capture. Functional sign-off holds ``scan_en`` low, and shift sign-off leaves it free as a scan input at the 10 ns shift period, timed in setup and hold at SS, TT and FF into every scan enable and clock-gate test enable (+6.07 ns of setup at SS and +53.0 ps of hold at FF at the worst, *Release 1.2 run*). The chip must therefore guarantee the following at ``scan_en``:

- It is launched by ``core_clk`` and reaches the cluster's port within 3 ns (30% of the shift period) after the cluster's mean register clock arrival, and not before that arrival, with the specified driver.
- It changes only between a shift and a capture, and it is held for one whole shift period (10 ns) before the next clock edge, so it never switches between two pulses at the functional rate.

The paths from ``scan_en`` are not closed at 900 MHz. In the flow's own report, with ``scan_en`` free at the functional period, they miss setup by up to 155 ps at SS, into the NoC receiver's clock-gate test enables (*Release 1.2 run*), so a launch-on-shift scheme would need them closed first.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Workload power at TT, with the four lanes
     - 271.9 mW with its four lanes
     - *Release 1.2 run*
   * - Lane workload power at TT
     - 57.1 mW
     - *Release 1.2 run*
   * - Static drop, cluster grid
     - 1.45% on VDD, 1.63% on VSS, against 2%
     - *Release 1.2 run*
   * - Static drop, lane grid
     - 0.20% on each rail, against 1%
     - *Release 1.2 run*

The cluster's drop was computed with ideal supplies along all 32 M9 straps of each rail, and your grid must feed every M9 strap along its length. The M8 and M9 mesh spreads little current sideways, so bumps alone do not hold the cluster's 2% share: fed at 110 points a rail (32 um apart) the drop was 2.27%, and at 36 points (54 um apart) 3.30% (*Hand-off views and power-feed trials*, on the release 1.0 layout). With any other feed, analyse the drop again with your feed points. The SRAM models have typical timing only and no power of their own, so the SRAM power (3 mW per 256x64 and 2 mW per 256x32 macro at full activity) and the drop figures are estimates.

Known limits
------------

- The SRAMs are timed from typical-only views with twice the design's derate (10% each way), so their timing is an estimate.
- The cluster holds 420 hold buffers, 1.4% of its own 30,898 cells, and each lane 680 (1.5% of 44,276). In the cluster, 320 sit between the NoC input ports and their registers, whose minimum input delay of 0 counts from the mean register arrival. They stand on 258 inputs, at most two at one input. Of the others, 77 sit between registers and 23 on scan links. In each lane, 541 sit behind input ports other than scan, 79 on scan links, 55 between registers and 5 behind scan input ports (``make hold-buffers``, *Release 1.2 run*). The timing views contain them as they are.
