Cluster placement
=================

The cluster outline follows the lane. With the lane at 144.696 x 161.824 um, a 54.264 um spine and an 11.872 um channel, the die is 343.926 x 336.150 um (aspect 1.023). The lanes stand at (0.144, 0.320) R0, (0.144, 174.016) MX, (199.104, 0.320) MY and (199.104, 174.016) R180, on whole M5 and M6 pitches, and the floorplan script stops on any lane pin off a track. The top's own logic is 27,993 cells synthesized and 28,592 placed; the placed total with four lanes is about 197,600 cells. Timing uses lane views written from the placed lane, so every figure here is a placement-stage estimate.

Two trial runs decided the floorplan and the scan budget.

Without blockages the placer spread crossbar cells into the channels between the lanes of one column, and global routing then cut across the lane corners with a total overflow of 6,456 (the log of that trial was not kept). Soft blockages over both channels kept the cells in the spine, and the overflow fell to 0.

With ``scan_en`` free at 50% of the period outside the cluster, the scan-enable paths missed by 165 ps, because the lane's view asks for 379 ps at its own ``scan_en`` pin:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
                                -165.16   slack (VIOLATED)

Holding the pin by case analysis left the 5,250-load net unbuffered, because repair skips constant nets. The scan ports now keep 30% of the period outside in both modes, and the path has +30.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Final placed run
   * - setup WNS at SS
     - −165.16 ps (``scan_en``)
     - +1.6 ps (inside the reduction's adder)
   * - setup TNS at SS
     - not recorded
     - 0
   * - hold WNS before the tree
     - not recorded
     - −9.9 ps
   * - global route overflow
     - 6,456
     - 0
   * - SLVT share
     - 0%
     - 0%

Layer usage after global routing is M2 17%, M3 31%, M4 7%, M5 23%, M6 10% and M7 6.5%. The worst path group margins are +139 ps on the NoC inputs, +71.7 ps from ``m_axis_tready`` to the output stage's clock-gate enables, +169.6 ps on the NoC outputs and +122.9 ps into the lanes.

Not met: the dot reduction, scalar unit and breakdown monitor are not guided to the north end of the spine, as the plan puts them. Unit regions made in the database diverged in global placement (GPL-0307), so they were dropped, and the three units sit between y = 53 and 232 um. The spine above the upper banks is empty.
