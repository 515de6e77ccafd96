Lane sign-off run
=================

The lane was routed with no router violation after the pin and SRAM fixes (*Lane clock tree and routing*), finished, and run through ``signoff run signoff/bcg_lane.toml`` in both modes at SS, TT and FF, with extracted parasitics.

.. code-block:: text

   Detailed route: 0 violations left
   Finish: Vt L 47029 cells, 99.8%
   Finish: Vt R 90 cells, 0.2%
   figures: synth_cells=42069 die_area_um2=23415 core_area_um2=23284 cell_area_um2=6257
            wire_length_um=3.0308e+05 power_mw=57.17 period_ns=1.111 setup_slack_ns=0.021437
            hold_slack_ns=0.002533 timed_endpoints=24112

Every timing item passed: setup and hold in ``func`` and ``shift`` at SS and FF (+21.4 ps setup, +2.5 ps hold at the worst), clocks, constraints, exceptions and SDC. The layout checks passed: placement, macros, grid, routing (no marker, open or short), antennas, DRC (on the deck's sample of 51 of 255 windows, with only the rule classes that stock blocks also break) and LVS by tracing (the kit has no LVS deck). Equivalence, the RTL match, crossings and gate-level simulation of the bench on the synthesized and final netlists passed. The workload's power is 57.2 mW at TT, and the static drop is 0.20% on VDD and on VSS, against 1%. A placement-stage estimate with uniform activity had given 3.8%.

Three checks missed in the first run:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst u_memory/place4852/A 0.3362 ns (at most 0.32), u_memory/_1458_/A 0.3259 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_out[3]
   fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
   fail unread_input: 19 unread inputs not listed under [[allow]] what = "unread_input": nz_data[43], ...

The unread inputs are bits 61 to 43 of the nonzero slot, which the slot format holds at zero. They are now listed with that reason.

The slew and port-buffer misses were to be fixed by a routed ECO: a buffer on each bare port and ``repair_design`` on the extracted wires, 16 cells and 31 nets in all. The ECO's detailed route did not keep the existing routing and started over on the whole lane:

.. code-block:: text

   ECO: 13 port buffers
   ECO: 16 cells new, resized or moved, 31 nets to route again
       Completing 60% with 1011362 violations.

It was stopped after ten minutes and is not part of the flow. The ECO session extracted the routed wires before it routed, which drops the router's patches, and that may be the cause. It was not tried again. Both misses stand in the pending list, and the fix belongs in the placement stage (a buffer on every port after the scan chains are stitched, and a slew margin in repair).

Three survivors were in the FP units: a carry out of the significand in the row-sum adder and the flush to zero in both vector pipes' FMA. The case ``limits`` (run ``stops_early``) now solves A = 2I for one iteration, with rows whose sums round up across a binade and right-hand sides whose halves fall below 2^-126 or land on exponent 32. Each of the three mutations, applied alone to a copy of the RTL, fails that case. With it, ``signoff run signoff/bcg_lane.toml --only mutants`` catches 28 of 30 over all modules (93.3%) and 17 of 20 in control logic.

The five survivors left could not be reached from the cluster's ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports sees it
   * - ``clear_address[6]`` inverted
     - INIT clears all 256 words of x and nothing reads x during INIT, so the clear only runs in another order.
   * - reset values of ``reduce_step_b`` and ``term_count_a``
     - Every command start loads both registers before they are read.
   * - ``term_count_a[1]`` held at 0
     - It only lets the early reduction start sooner. A copy of the RTL with it passed all nine runs at 10,248 cycles per iteration, and the specification gives no phase length that tight.
   * - ``command_pass`` held at 1
     - The sequencer always sends a lane its pass command before the MATRIX header is accepted. A copy of the RTL with it passed all nine runs.

A second whole run, with the unread bits listed and the pending list brought up to date, started before the case ``limits`` was added:

.. code-block:: text

   SIGNOFF FAIL bcg_lane (not signed off): 25 passed; failed: mutants; open: electrical

A third whole run, with the case in the bench, left only the electrical item open:

.. code-block:: text

   SIGNOFF OPEN bcg_lane (not signed off): 26 passed; open: electrical

Fourth run: ``make signoff`` at commit 686eb18, signed off
----------------------------------------------------------

The lane was rebuilt from synthesis by ``make signoff`` with the fixes for the electrical item: a buffer on every port that meets logic, placed after the scan chains are stitched and checked again after each repair, and repair to a 20% slew margin. Synthesis now names each flop after the register it holds, the hold margin is 12 ps, and the lane routes on 12 threads. It took 3,870 s from synthesis to the three timing views (detailed routing 44 minutes).

.. code-block:: text

   Port buffers: 210 bare ports buffered: cmd_flags[0], cmd_flags[1], ...
   Timing after global_route at SS: setup WNS 10.6 ps TNS 0.0 ps, hold WNS 23.7 ps TNS 0.0 ps
   Timing after global_route at FF: setup WNS 261.2 ps TNS 0.0 ps, hold WNS 12.0 ps TNS 0.0 ps

The run inside ``make signoff`` passed every check but two: the pending row of the electrical item, which nothing failed under any more, and the recorded figures (wire length 3.3% over the last record). With the row removed, ``signoff run signoff/bcg_lane.toml -j 6 --record`` (1,389 s, beside the cluster's build) signed the lane off:

.. code-block:: text

   port_buffers: 0 ports meet logic with no buffer or pad between
   slew/func/SS: 0 pins over; worst u_memory/_2133_/B 0.2759 ns (at most 0.32)
   drop/VDD: 0.19757 % (at most 1), 1.38 mV at u_memory/bank[1].u_sram.u_macro
   figures: synth_cells=43289 cell_area_um2=6446.8 wire_length_um=3.1343e+05 power_mw=57.302
            setup_slack_ns=0.032419 hold_slack_ns=0.003406 timed_endpoints=24112
   SIGNOFF PASS bcg_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +32.4 ps and hold +3.4 ps at the worst corner and mode; utilization is 52.3% of the core with 49,505 placed cells; the clock reaches the registers at 262 ps with 66 ps of skew and 31.3 ps of slew. Mutants: 28 of 30 (93.3%), 17 of 20 in control. Coverage 99.8% of lines and 99.5% of branches. DRC ran on 51 of 255 windows with no marker of a rule that stock blocks keep.

Synthesis with named flops gave 1,220 more cells than before (43,289), so the floorplan's sizing rule, 1.25 times the synthesized cell area at 53%, now asks 23,713 um² against the drawn 23,415 um². The floorplan check lists it as a miss; the lane's measured utilization, 52.3% routed, stays under 53%.
