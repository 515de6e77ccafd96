Lane clock tree and routing
===========================

The lane's tree was built from the placed database with the SRAM clock pins taken off the macro tree and hung on the register tree, then the constraints were read again with the tree built, and setup and hold were repaired at SS and FF.

.. code-block:: text

   Timing after cts_tree at SS: setup WNS -17.4 ps TNS -96.9 ps, hold WNS -58.9 ps TNS -9902.8 ps
   Timing after cts_tree at FF: setup WNS 260.5 ps TNS 0.0 ps, hold WNS -45.3 ps TNS -9860.4 ps
   [INFO RSZ-0032] Inserted 3337 hold buffers.
   Timing after cts at SS: setup WNS 7.5 ps TNS 0.0 ps, hold WNS 14.0 ps TNS 0.0 ps
   Timing after cts at FF: setup WNS 260.4 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps

The 3,337 hold buffers sit mostly on the SRAM inputs, which need about 50 ps of hold at every corner, and on the short scan links between neighbouring flops, which the flow repairs because it leaves ``scan_en`` free. (The census of the released lane, in *Release 1.0 run*, finds 4,047 of its 4,840 hold buffers on scan links and none of its large groups at the SRAMs.) Utilization rose from 49.4% to 51%.

Global routing with timing repair:

.. code-block:: text

   Timing after global_route_first at SS: setup WNS -26.3 ps TNS -1634.2 ps, hold WNS -1.8 ps TNS -1.8 ps
   Timing after global_route at SS: setup WNS 2.8 ps TNS 0.0 ps, hold WNS 17.1 ps TNS 0.0 ps
   Timing after global_route at FF: setup WNS 269.2 ps TNS 0.0 ps, hold WNS 7.3 ps TNS 0.0 ps

Routed parasitics cost 34 ps of setup against the tree estimate, and one repair round recovered it with no overflow.

Detailed routing on 8 threads took 71 minutes (20 iterations, 19.8 GB) and stopped with 10 violations that its last eleven iterations could not move:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:pw_data[54] net:VDD
       bbox = (144.4690, 143.2620) - (144.5580, 143.2960) on Layer M6
   violation type: Metal Spacing
       srcs: net:u_memory/bank\[1\].u_sram.read_data\[0\] inst:u_memory/bank\[0\].u_sram.u_macro
       bbox = (16.8040, 42.2880) - (16.8280, 42.3360) on Layer M4

Five were east-edge pins on M6 next to a supply strap. The pin placement kept the layer's minimum spacing (32 nm) from the straps, but a strap 288 nm wide needs 72 nm by the spacing table. The pin script now clears each strap by the spacing that its width asks for, and the cluster's strap offsets clear the lane pins the same way.

The other five were the lowest output pin (``rd_out[0]``, 48 nm above the SRAM's bottom edge) of each SRAM that stands on another one. Abutted, the pin's wire lies inside the M4 spacing of the SRAM below, which no routing can change. The SRAMs of a column now stand two M4 tracks (96 nm) apart.

Both fixes change the floorplan, so the lane was run again from synthesis. The routed figures of that run are in the run table.
