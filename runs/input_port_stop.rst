Input port after the stop
=========================

A one-line fault in the packet sequencer passed every test of ``make ci``: with ``stopped <= 1'b1;`` at ``rtl/packet_sequencer.v`` line 471 replaced by an empty statement, ``stopped`` never rises. The RTL is unchanged; this record covers the check written for the fault and what it was run on.

What the fault does
-------------------

``stopped`` tells the input parser (``noc_rx``) that the solve's stop is decided. With it high, the parser takes MATRIX headers as outside a solve and discards their packets, holds any other header, and keeps ``s_axis_tready`` open. Without it the parser still sees a solve that waits for its next pass, so it holds every header, and ``s_axis_tready`` stays low from the stop until the sequencer finishes, after the STATUS beat has gone out. The MATRIX packets that the host streams ahead of the stop then wait at the port and are discarded only after the STATUS. The output beats, their order and their values do not change, and the input port is again at the full beat rate 8 cycles after the STATUS beat, as before.

The *Culcairn-BCG interface*, section *Operation and ordering*, states: "Once the stop is decided, MATRIX packets are accepted and discarded again, while SOLUTION and STATUS go out." The fault breaks that sentence at the cluster's ``s_axis_tready`` output. The sign-off testbench compares every output beat with the reference model and times ``s_axis_tready`` outside a solve, from 8 cycles after the STATUS beat, and between a SOLUTION header and its STATUS it bounds only the CONFIG, LOAD and START beats taken, so it does not see the fault.

The check
---------

The sign-off testbench stays as it is. ``tests/port/stop_drain_check.sv`` is a monitor bound into it (``bind bcg_cluster_tb``). On each rising clock edge it takes the testbench's own view of the stream: whether a SOLUTION header has been taken and its STATUS beat not yet (``status_due``), and the type of the packet of the beat on offer. Each MATRIX beat offered in that window must find ``s_axis_tready`` high; each one refused is an error. It prints a summary line with the beats offered and refused at the end of every run.

``tests/port/run.py`` (``make ci-port``, part of ``make ci`` and of ``make signoff``) builds the testbench with the monitor and plays all twelve sign-off bench runs:

- on ``rtl/``: every run must pass the bench, report no monitor error and print one readable summary line, and the runs together must offer at least one MATRIX beat in the window;
- on a copy of ``rtl/`` with the fault applied: the monitor must report an error in at least one run.

Results
-------

From ``python3 tests/port/run.py --build build/port`` on the commit that added the check:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Run
     - MATRIX beats offered in the window, ``rtl/``
     - With the fault
   * - ``workload``
     - 526, none refused
     - caught
   * - ``conflicts``
     - 430, none refused
     - caught
   * - ``stops_early``
     - 3,979, none refused
     - caught
   * - ``stops_late``
     - 1,798, none refused
     - caught
   * - ``two_solves``
     - 769, none refused
     - caught
   * - ``packet_errors``
     - 456, none refused
     - caught
   * - ``reset_traffic``
     - 671, none refused
     - caught
   * - ``reset_burst``, seed 7
     - 934, none refused
     - caught
   * - ``reset_burst``, seed 8
     - 930, none refused
     - caught
   * - ``control``
     - 0: its cases send each matrix pass once, only the passes that the solve takes, so no MATRIX beat is offered after a stop
     - not caught
   * - ``fp_edges``
     - 9,217, none refused
     - caught
   * - ``reset_sweep``
     - 1,440, none refused
     - caught

With the fault, every bench run still passes on its own, and the monitor reports the first refused beat in the first stop of each of the eleven runs that offer beats in the window (for ``workload``, at rising edge 67,720). The whole check took 66 s with three runs at a time.

What was not run
----------------

- The monitor was not run on the gate-level netlists. The sign-off runs' ``gatesim`` check plays the sign-off testbench alone.
- The sign-off runs' ``mutants`` check plays the sign-off testbench alone, so a drawn mutant that acts only in this window would survive it, as this fault does. The check was run on this one fault only, not on a draw.
