Target and scan checks on the finished layouts
==============================================

``make scan-final targets`` ran on the lane of *Lane sign-off run* (fourth run) and the cluster of *Cluster routing and sign-off run* (fifth run, after the routed hold repair), at commit 5fc0f3c's scripts; the figures below are the same as on the fourth cluster. ``scan-final`` shifts a pattern through every chain of the routed netlists in Verilator, with cell models from the kit's SS Liberty, and the cluster's chains run through the four lanes' netlists. ``targets`` holds each final database to the floorplan, layer, Vt and scan targets. Excerpts of the target's output:

.. code-block:: text

   chains.py: 5593 scan flops in the netlist, 5593 on chains
   chains.py: comparing 3054 shift cycles of 4 chains from build/scan/bcg_lane_final/response.txt
   run.sh: PASS
   chains.py: 27567 scan flops in the netlist, 27567 on chains
   chains.py: comparing 3054 shift cycles of 20 chains from build/scan/bcg_cluster_final/response.txt
   run.sh: PASS
   Lane check: outline um                       144.696 x 161.824 plan 127 x 142         pass
   Lane check: outline area um2                 23415          at least 23713         miss, listed
   Lane check: width in half M5 pitches         6029.0         odd                    pass
   Lane check: height in half M6 pitches        5057.0         odd                    pass
   Lane check: utilization                      52.3%          at most 53%            pass
   Lane check: SLVT share of cells              0.0%           at most 25%            pass
   Lane check: vector SRAMs                     8              8                      pass
   Lane check: SRAMs not MY                     0              0                      pass
   Lane check: west column from core edge um    0.0            0                      pass
   Lane check: SRAMs without keep-out           0              0                      pass
   Lane check: logic cells in keep-outs         0              0                      pass
   Lane check: pins off their side or layer     0              0                      pass
   Lane check: pins off track in any orientation 0              0                      pass
   Lane check: east pins from corner um         65.1           half the edge          pass
   Lane check: north pins from corner um        2.9            half the edge          pass
   Lane check: flow signal and clock layers     M2-M6 M4-M6    up to M6               pass
   Lane check: supply wires above M6            0              0                      pass
   Lane check: supply pin layers                M6             M6                     pass
   Lane check: flops without scan               0              0                      pass
   Lane check: scan chains                      4              4                      pass
   Lane check: broken chains                    0              0                      pass
   Lane check: chain lengths                    1398/1398/1398/1399 within one             pass
   Lane check: flops on no chain                0              0                      pass
   Lane check: every target met but 1 listed miss
   Cluster check: outline um                       343.926 x 336.150      lanes and spine          pass
   Cluster check: aspect                           1.023                  at most 1.2              pass
   Cluster check: lanes off their corner           0                      0                        pass
   Cluster check: spine width um                   54.264                 about 54                 pass
   Cluster check: channel height um                11.872                 at most 12               pass
   Cluster check: lane pins off track              0                      0                        pass
   Cluster check: gather banks                     8                      8                        pass
   Cluster check: banks off their quadrant or side 0                      0                        pass
   Cluster check: NoC pins out of order or side    0                      0                        pass
   Cluster check: clk from spine centre um         0.024                  at most 1                pass
   Cluster check: sideband and scan pins off side  0                      0                        pass
   Cluster check: flow signal and clock layers     M2-M7 M4-M7            up to M7                 pass
   Cluster check: supply pin layers                M9                     M9                       pass
   Cluster check: SLVT share of cells              0.0%                   at most 25%              pass
   Cluster check: lane chains not joined           0                      0                        pass
   Cluster check: flops without scan               0                      0                        pass
   Cluster check: scan ports                       20                     20                       pass
   Cluster check: broken cluster chains            0                      0                        pass
   Cluster check: cluster chain lengths            1298/1299/1299/1299    within one               pass
   Cluster check: flops on no chain                0                      0                        pass
   Cluster check: every target met

The lane's outline is the one listed miss: the floorplan's sizing rule, 1.25 times the synthesized cell area at 53%, asks 23,713 um² since synthesis names each flop after its register (43,289 cells), and the drawn outline is 23,415 um². The routed lane uses 52.3% of its core.
