Mutants, first draw
===================

The first mutants run on the passing bench (``signoff run signoff/bcg_cluster.toml --only mutants``) failed the draw over all modules. The control draw passed.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 811 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Six of the nine survivors sat on paths that the cases never drove: special operands in the FMA and the row-sum adder (an infinite matrix value, an infinite diagonal inverse, a subnormal x0 times a zero product, a leading one at one bit position of the normalizer, a rounding tie at one exponent difference) and a CONFIG longer than one beat. Two new cases, ``special_values`` and ``infinite_entries``, place those operands so that their result shows in x or in the status packet, and ``packet_errors`` gained a two-beat CONFIG, a two-beat START and a LOAD header that carries ``tlast``. Every existing case stayed bit-identical apart from ``packet_errors``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules
     - 23 of 30
     - 29 of 30
     - 26
   * - control
     - 18 of 20
     - 18 of 20
     - 14

The three survivors left change nothing at the ports. Two are the reset term of clock gates in front of data registers that have no reset and are always written before they are read. The third is the reset value of a lane's pass-start flag, which matters only if a slot reaches the SpMV pipe before its start command, and the sequencer always sends the command first. They stand because the equivalence proof did not finish on the full design.
