Cluster clock tree
==================

Three trial runs of the cluster's clock tree stage decided its structure. They ran on the placed cluster with lane views written from the lane after global routing (a built lane tree, estimated wires), in a scratch folder, so their figures are estimates. The lane's registers sit 299.7 ps (SS) and 151.4 ps (FF) behind its clock pin.

Stock tree
----------

The tree builder put the four lane clock pins on its macro tree, together with the 50 clock gates, and balanced that tree against the register tree with the lanes' insertion delay from their views. It inserted chains of delay buffers on both trees, and these chains share nothing, so the 5% derates on about 260 ps of chain counted in full on every path from a gated register to a free one, and on every path between a lane and the cluster:

.. code-block:: text

   [INFO CTS-0036]  inserted 76 delay buffers
   Clock tree: registers at 578.5 ps slow, 298.0 ps fast, 7 gates delayed
   Timing after cts_tree at SS: setup WNS -110.6 ps TNS -803.7 ps, hold WNS -90.7 ps TNS -62721.8 ps
   [INFO RSZ-0032] Inserted 6643 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A first trial on views of the placed lane, which has no tree, showed a lane clock pin of 1,474 fF and a leaf buffer with 2.5 ns of slew. Views for the cluster's tree must come from a lane with its tree built.

Lane branch and register trunk
------------------------------

The lane clock pins now come off the builder's trees. After the tree is built, one buffer at the ``clk`` pin drives a wire up the spine to a buffer between the four lane clock pins, at the centre of the die. The cluster's whole tree is then delayed at its root, one buffer at a time, until its registers' mean arrival meets the lanes' pin arrival plus the lane's own mean insertion delay, which the lane's view stage writes beside each view. Every register and gate of the cluster shares that trunk, so the derates on it cancel between them.

.. code-block:: text

   Clock tree: registers at 384.3 ps slow, 195.2 ps fast, lane registers at 549.8 and 287.9, 0 trunk buffers
   Clock tree: registers at 503.4 ps slow, 260.3 ps fast, lane registers at 498.6 and 272.2, 5 trunk buffers
   Timing after cts_tree at SS: setup WNS -104.5 ps TNS -785.3 ps, hold WNS -87.6 ps TNS -23527.3 ps
   [INFO RSZ-0032] Inserted 4130 hold buffers.
   Timing after cts at SS: setup WNS -51.6 ps TNS -191.6 ps, hold WNS 5.1 ps TNS 0.0 ps

Hold closed with 4,130 buffers, most of them on the SRAM inputs (50 ps of hold at every corner) and between the lanes' outputs and the gather banks. (A census of the released layout, in *Release 1.0 run*, does not bear this attribution out: of its 3,927 hold buffers, 2,746 sit on scan links and 1,102 between the NoC inputs and their registers.) Four setup paths stayed short, all from ``m_axis_tready`` to the enables of the output stage's clock gates:

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by core_clk)
   Endpoint: u_noc_tx/g_output[3].u_gate.u_icg
     1471.36 ^ u_noc_tx/g_output[3].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
      -73.21   library setup time
      -55.44   slack (VIOLATED)

The input keeps 722 ps outside the cluster, and each gate's clock arrives about 160 ps ahead of the 64 registers that it drives, so the enable had 845 ps after the edge against 900 ps of arrival. At placement, with ideal clocks, the same paths had +71.7 ps.

Output stage gates on registered state
--------------------------------------

The output stage's gates now open whenever a beat is formed (``beat_ready``, from registers alone), and ``m_axis_tready`` selects between the new beat and the held one at the registers' data inputs, which are clocked with the other registers. The bench passed with the same figures (10,251 cycles per iteration, gather latency 5), and the cluster was synthesized and placed again.

.. code-block:: text

   Clock tree: registers at 510.7 ps slow, 264.3 ps fast, lane registers at 497.9 and 271.8, 6 trunk buffers
   Timing after cts_tree at SS: setup WNS -32.4 ps TNS -1517.8 ps, hold WNS -73.0 ps TNS -24318.5 ps
   [INFO RSZ-0032] Inserted 2901 hold buffers.
   Timing after cts at SS: setup WNS 4.2 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps
   Timing after cts at FF: setup WNS 156.7 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Lane branch and trunk
     - Output gates on registered state
   * - cluster registers, mean arrival at SS
     - 578.5 ps
     - 514.3 ps
     - 518.5 ps
   * - setup WNS at SS after repair
     - not reached
     - −51.6 ps
     - +4.2 ps
   * - hold WNS at SS and FF after repair
     - not reached (RSZ-0060)
     - +5.1 ps, +4.6 ps
     - +5.6 ps, +4.8 ps
   * - hold buffers
     - more than 6,643
     - 4,130
     - 2,901

Global route and the lane pin slew
----------------------------------

The same structure on a lane placed again (new pin tracks and SRAM gap) reached global routing at −11.8 ps, again from ``m_axis_tready``, now through the enable logic to the data inputs of the output stage:

.. code-block:: text

   1296.31 ^ m_axis_tready (in)
   1314.37 v u_noc_tx/_4405_/Y (NOR2x2_ASAP7_75t_L)
   1363.55 v u_noc_tx/_4453_/Y (AO21x2_ASAP7_75t_L)
   ... three buffers over the 256 output registers ...
   1544.70 v u_noc_tx/_7424_/D (SDFHx1_ASAP7_75t_L)
    -11.77   slack (VIOLATED)

Because the output stage's gates open only with ``beat_ready``, its registers now select on ``m_axis_tready | ~out_valid`` and leave ``beat_ready`` out, which takes one gate off the path. The bench and the four-state check passed unchanged.

That run also showed 155 ps of slew at SS on the lane clock pins, where one buffer drove all four (107 fF). Each lane pin now has a buffer of its own beside it.

.. code-block:: text

   Timing after cts at SS: setup WNS 10.2 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps
   Timing after global_route at SS: setup WNS 5.4 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps
   Timing after global_route at FF: setup WNS 163.3 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
