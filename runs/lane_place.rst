Lane placement
==============

The first synthesis of the full lane RTL with ``VECTOR_PIPES`` = 2 gave 42,077 cells, 5,593 flops and 90 clock gates, 1.68 times the plan's estimate of 25,000. The three FP32 fused multiply-add units take about 6,250 cells each and the SpMV pipe's three adders about 2,080 each. A trial build with one vector pipe gave 35,645 cells, but one pipe misses the cycle limit, so the lane keeps two.

The outline follows from the sizing rule of the plan: (5,618 um² of SRAMs + 1.25 x 5,343 um² of cells + 113 um² of taps) / 0.53 = 23,414 um². The lane is drawn at 144.696 x 161.824 um, the plan's 127 x 142 um scaled by 1.14 on each side. The width is an odd multiple of 0.024 um and the height an odd multiple of 0.032 um, so every one of the 424 pins stays on a cluster track in all four orientations.

The first placed run on the real RTL missed on input paths only:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_spmv/_8185_ (rising edge-triggered flip-flop clocked by core_clk)
                   666.60  666.60 ^ input external delay
        16   18.76   81.76   63.38 1038.70 ^ fanout930/Y (BUFx3_ASAP7_75t_L)
                                  -13.58   slack (VIOLATED)

``scan_en`` fans out to all 5,593 scan-enable pins, and the repair tree is six BUFx2 stages deep. In the functional mode the pin is held low, so sign-off's functional mode sets ``scan_held`` and applies case analysis, while the flow leaves the pin free so that placement and repair see the shift paths too. Register-to-register paths had +3.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Final placed run
   * - setup WNS at SS
     - −18.97 ps
     - −16.9 ps (all on ``scan_en``)
   * - setup TNS at SS
     - not recorded
     - −2.9 ns
   * - utilization
     - not recorded
     - 49.4%
   * - global route overflow
     - 0
     - 0
   * - SLVT share
     - 0%
     - 0%

Global routing used 20.8% of the resources (M2 29%, M3 34.5%) with no overflow. The placement target of −55 ps is met.
