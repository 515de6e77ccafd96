Four-state reset check
======================

The first run of ``tests/xcheck/run.sh`` (Icarus, every register unknown at start, 4-cycle reset) failed.

.. code-block:: text

   control outputs known after reset: 5 of 6, in 411 cycles
   xcheck_tb: FAIL

``m_axis_tlast`` stayed unknown for 308 cycles, until the first output beat. Its register in ``noc_tx`` had no reset and loaded only with a beat. It now resets with the unit, and the run passes with 6 of 6. The check also fails with a 3-cycle reset, which confirms the 4-cycle minimum, and on scratch copies of the RTL with the reset of ``tc_done`` or of the output packet state removed. The bench passed before and after the change, with the same figures.
