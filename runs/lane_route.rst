Lane clock tree and routing
===========================

The lane's tree was built from the placed database with the SRAM clock pins taken off the macro tree and hung on the register tree, then the constraints were read again with the tree built, and setup and hold were repaired at SS and FF.

.. code-block:: text

   Timing after cts_tree at SS: setup WNS -17.4 ps TNS -96.9 ps, hold WNS -58.9 ps TNS -9902.8 ps
   Timing after cts_tree at FF: setup WNS 260.5 ps TNS 0.0 ps, hold WNS -45.3 ps TNS -9860.4 ps
   [INFO RSZ-0032] Inserted 3337 hold buffers.
   Timing after cts at SS: setup WNS 7.5 ps TNS 0.0 ps, hold WNS 14.0 ps TNS 0.0 ps
   Timing after cts at FF: setup WNS 260.4 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps

The 3,337 hold buffers sit mostly on the SRAM inputs, which need about 50 ps of hold at every corner, and on the short scan links between neighbouring flops, which the flow repairs because it leaves ``scan_en`` free. Utilization rose from 49.4% to 51%.

Global routing with timing repair:

.. code-block:: text

   Timing after global_route_first at SS: setup WNS -26.3 ps TNS -1634.2 ps, hold WNS -1.8 ps TNS -1.8 ps
   Timing after global_route at SS: setup WNS 2.8 ps TNS 0.0 ps, hold WNS 17.1 ps TNS 0.0 ps
   Timing after global_route at FF: setup WNS 269.2 ps TNS 0.0 ps, hold WNS 7.3 ps TNS 0.0 ps

Routed parasitics cost 34 ps of setup against the tree estimate, and one repair round recovered it with no overflow.

Detailed routing on 8 threads converged over its iterations (15,652, 2,403, 1,881, 1,421, then 18 and 10 violations). That run was then stopped and a new detailed route started on a changed input, which was still running when this record was written, so the lane has no final database, GDS or views yet, and none of the routed figures above is a sign-off figure. The log of the first run was overwritten by the second, so the counts here are those read off it while it ran.
