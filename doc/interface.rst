Culcairn-BCG interface
======================

The cluster talks to the network on chip through two 256-bit AXI4-Stream ports on its south edge, and to the tile controller through two sideband outputs on its west edge. Everything the host does (configuration, vector loads, the start of a solve and the matrix passes) arrives as packets on the input stream, and every result leaves as packets on the output stream. This document gives what you see at the ports, fully enough to verify the cluster from them. The lane partition's ports are given at the end for integration and for the lane's own constraints.

All ports are synchronous to ``clk`` (SDC clock ``core_clk``, 1.111 ns). Nothing is asynchronous.

Cluster ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, south edge at the centre of the spine.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the tile controller (west edge).
   * - ``s_axis_tdata``
     - in
     - 256
     - Input stream data.
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid.
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a packet.
   * - ``s_axis_tready``
     - out
     - 1
     - Input beat accepted when high together with ``s_axis_tvalid``. Registered, behind a two-entry skid buffer.
   * - ``m_axis_tdata``
     - out
     - 256
     - Output stream data.
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid. Once high, it stays high and the beat stays unchanged until accepted.
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of a packet.
   * - ``m_axis_tready``
     - in
     - 1
     - Output beat accepted. It acts in the same cycle, so the cluster sends a beat in every cycle in which it is high and a beat is ready.
   * - ``tc_done``
     - out
     - 1
     - Solve finished and its status packet sent. Level.
   * - ``tc_brk_irq``
     - out
     - 1
     - The solve stopped on a breakdown. Level, high together with ``tc_done``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - Scan chains. Chains 4l to 4l+3 run through lane l, chains 16 to 19 through the cluster's own logic.

The NoC pins sit on the south edge in the router's bit order, which is the pin order from west to east: ``s_axis_tdata[0]`` to ``s_axis_tdata[255]``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``, ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, then ``m_axis_tdata[0]`` to ``m_axis_tdata[255]``.

Both streams follow AXI4-Stream. A beat moves in a cycle in which ``tvalid`` and ``tready`` are both high. A packet is one or more beats, and its last beat has ``tlast`` high. The first beat of every packet is its header, and bits 7:0 of the header give the packet type.

Number formats
--------------

Every element and scalar is an IEEE-754 binary32 value (FP32) in 32 bits. A 256-bit vector beat holds eight FP32 words. Word j of a beat lies in bits 32j+31 to 32j.

Vector beats use one layout for loads and for the solution. Beat k (0 to 255) of a vector carries, in word j, the element of row 512·(j div 2) + 2k + (j mod 2). Bits 64l+63 to 64l of beat k are therefore the two elements of word k of lane l, with the even row in the low half.

Input packets
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Type
     - Name
     - Beats
   * - 0x01
     - CONFIG
     - One beat.
   * - 0x02
     - LOAD
     - Header and 256 vector beats.
   * - 0x03
     - START
     - One beat.
   * - 0x04
     - MATRIX
     - Header and the number of data beats that the configuration gives.

Header bits that this section does not name are ignored.

CONFIG
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 7:0
     - 0x01
   * - 8
     - ``x0_zero``. When set, the initial guess is zero and no x0 is needed. It takes precedence over a loaded x0, which the solve still consumes.
   * - 47:32
     - Number of rows. Must be 2048.
   * - 63:48
     - Iteration limit, 1 to 65535.
   * - 79:64
     - Data beats in each MATRIX packet, 512 to 65535.
   * - 127:96
     - Tolerance on (r,r), FP32.
   * - 159:128
     - Threshold on abs(rho), FP32.
   * - 191:160
     - Threshold on abs(omega), FP32.

A CONFIG with any other row count, a zero iteration limit or fewer than 512 beats sets error flag 5 and leaves the cluster without a valid configuration.

LOAD
~~~~

Bits 9:8 of the header select the vector: 0 for b, 1 for x0, 2 for the diagonal inverse d. The 256 vector beats follow, and ``tlast`` must be high on the last one and on no other. A load with the value 3 sets error flag 5 only and is discarded. A LOAD header clears the vector's loaded flag, and exactly 256 vector beats with ``tlast`` on the last set it again. A load of any other length sets error flag 1 and leaves the vector not loaded. Words written before the error stay written, and beats after the 256th are discarded.

START
~~~~~

START begins a solve when the cluster holds a valid configuration, b and d are loaded, and x0 is loaded or ``x0_zero`` is set. Otherwise the START is refused: the cluster sends a STATUS packet with cause 7 and no SOLUTION packet, and raises ``tc_done``. A refused START consumes no vector. A solve consumes b and x0, so each solve needs its own loads of them. The diagonal inverse and the configuration stay valid until reset.

MATRIX
~~~~~~

Each data beat holds four 64-bit nonzero slots. Slot l (bits 64l+63 to 64l) belongs to lane l, which owns rows 512l to 512l+511.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Slot bits
     - Field
   * - 31:0
     - Matrix value, FP32.
   * - 42:32
     - Column index, 0 to 2047.
   * - 61:43
     - Zero.
   * - 62
     - Row end. The entry is the last of its row.
   * - 63
     - Valid. A slot with this bit clear is empty and its other bits are ignored.

Each lane's valid slots, read in beat order, give its rows in order, each row's entries in the order in which they are to be summed, and the last entry of each row marked with row end. Every row has at least one entry. A pass must give each lane exactly 512 row ends and end with ``tlast`` on the configured number of data beats.

Output packets
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Type
     - Name
     - Beats
   * - 0x81
     - SOLUTION
     - Header (bits 7:0 = 0x81, all other bits zero) and 256 vector beats of x.
   * - 0x82
     - STATUS
     - One beat.

At the end of a solve the cluster sends SOLUTION and then STATUS. A refused START gives a STATUS alone.

.. list-table:: STATUS beat
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 7:0
     - 0x82
   * - 10:8
     - Stop cause (table below).
   * - 47:32
     - Iterations, the number of omega steps completed.
   * - 51:48
     - Gather latency in cycles, the largest of the four lanes' probes.
   * - 95:64
     - (r,r) that decided the stop, FP32.
   * - 127:96
     - rho, the latest value formed, FP32.
   * - 159:128
     - alpha, the latest value formed, FP32.
   * - 191:160
     - omega, the latest value formed, FP32 (+0 when (t,t) was zero).
   * - 197:192
     - Error flags since the previous STATUS.
   * - 255:224
     - Matrix passes consumed by the solve.

(r,r) is the latest value formed: from SPMV1 when the solve stops there, from CLOSE otherwise. On an alpha stop, alpha holds the quotient that stopped the solve (for a zero (r^,v), the signed infinity of the quotient, or NaN when rho is zero too). omega reads +0 whenever it was taken as zero, also for a quotient that was not finite. Values that the solve never formed read +0, and a refused START reports +0 in every value field and 0 as the latency. All other bits are zero.

.. list-table:: Stop causes
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Cause
   * - 1
     - Converged: (r,r) is at most the tolerance.
   * - 2
     - rho breakdown: abs(rho) is below its threshold or rho is not finite, or beta is not finite.
   * - 3
     - omega breakdown: (t,t) is zero, omega is not finite, or abs(omega) is below its threshold.
   * - 4
     - alpha breakdown: (r^,v) is zero or alpha is not finite.
   * - 5
     - Iteration limit reached.
   * - 6
     - A malformed MATRIX packet ended the solve.
   * - 7
     - START refused.

.. list-table:: Error flags
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set by
   * - 0
     - A packet of unknown type. It is discarded up to its last beat.
   * - 1
     - A LOAD, CONFIG or START of the wrong length. It is discarded.
   * - 2
     - A CONFIG, LOAD or START during a solve. It is discarded.
   * - 3
     - A MATRIX packet whose ``tlast`` is not on the configured beat.
   * - 4
     - A lane saw a valid slot after its 512th row end, or fewer than 512 row ends in a pass.
   * - 5
     - A CONFIG value out of range, or a LOAD of vector 3.

A packet sets one flag: flag 2 during a solve, otherwise flag 1 for a wrong length, except a LOAD of vector 3, which sets flag 5 alone.

The flags collect from one STATUS to the next. They are captured into STATUS at the stop decision and cleared then, so a flag set later appears in the next STATUS.

``tc_done`` rises in the cycle after the STATUS beat is accepted and stays high until the next START of the right length is accepted, refused or not, or the cluster is reset. It falls 5 cycles after that START beat is taken at the port. A START taken at the port before or with the STATUS beat counts as taken in the cycle after it. ``tc_brk_irq`` does the same when the cause is 2, 3 or 4.

Iterations count at the omega step, so a malformed SPMV2 pass does not count. Passes count every MATRIX packet taken as a pass, malformed ones included.

Operation and ordering
----------------------

Outside a solve the cluster takes every packet at the full beat rate, from 8 cycles after the STATUS beat of the previous solve at the latest. A START waits until the STATUS of an earlier START has gone out, and the packets behind it wait with it. After a START the cluster may take no beat in the second to fourth cycles after the START beat, or, for a START taken before or with that STATUS beat, in the 5 cycles after it. CONFIG, LOAD and START act in arrival order, so a CONFIG after a LOAD does not disturb the loaded vectors, and a START sees every packet that arrived before it. A MATRIX packet that arrives outside a solve is accepted and discarded without an error, because the host streams passes ahead of the solve's end.

During a solve the cluster accepts a header only when it needs its next matrix pass. Between passes ``s_axis_tready`` stays low. A MATRIX header then starts the pass. Any other known packet at that point sets error flag 2 (an unknown type sets flag 0) and is discarded, and the cluster waits for the next header. Once the stop is decided, MATRIX packets are accepted and discarded again, while SOLUTION and STATUS go out. A packet of another type that arrives then is held until the STATUS beat has gone out, and is taken as outside a solve.

A MATRIX packet longer than configured feeds only the configured beats to the lanes, with the last of them marked as the end of the pass, and the rest is discarded up to ``tlast``. A MATRIX header that carries ``tlast`` itself gives the lanes one empty beat marked as the end of the pass. A malformed pass still completes its x update, but its dot products are not formed, and the solve ends with cause 6 after the pass.

Within a pass, the four slots of a beat go to the four lanes together. The cluster takes a beat only when every lane has room for its slot, so a stall in one lane stalls the stream.

Gather requests from the four lanes meet at the eight banks. Each bank grants one request per cycle, choosing round-robin among the lanes whose oldest request targets it. Round-robin takes the lanes in the order 0, 1, 2, 3, starting with the lane after the one that the bank granted last. Each lane's requests are granted in order, and every response returns a fixed number of cycles after its grant, so a bank conflict costs cycles but never changes a result. A preconditioned-vector write from a lane and a gather read of the same bank never meet, because writes happen only in vector phases, when no lane gathers.

A solve ends with SOLUTION and STATUS in that order, with nothing between them. The output stream carries nothing else.

Reset
-----

``rst_n`` is sampled at the west edge and reaches every register of the cluster and the lanes through a pipeline of three register stages. Hold ``rst_n`` low for at least 4 cycles. ``s_axis_tready`` and ``m_axis_tvalid`` are low while the reset acts and for the first 4 cycles after ``rst_n`` rises, so no port takes or offers a transfer while the logic behind it is in reset. A beat offered from the first cycle after the rise is taken in the fifth cycle. ``tc_done`` and ``tc_brk_irq`` are low after reset.

Reset clears the configuration, the loaded flags, the error flags and any solve. It does not clear the vector memories or the gather banks, whose contents are unknown after power-up and are never read before a solve has written them.

The router must be reset with the cluster or close both streams itself before ``rst_n`` rises again: it discards the rest of an open input packet, and it discards or ends an open output packet. The first input beat after reset must be a header. The cluster ends no packet across a reset, so a SOLUTION cut by reset has no ``tlast``.

Lane partition ports
--------------------

The lane (``bcg_lane``) is hardened once and placed four times. All its ports are registered inside the lane, so its budgets hold in every orientation. A valid and ready pair that crosses the lane boundary uses credits: the sender starts with as many credits as the receiver has buffer entries, spends one per transfer, and gets one back for each entry freed.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and the pipelined synchronous reset.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - The lane's four scan chains.
   * - ``in_data``
     - in
     - 64
     - Input word, a slot as in MATRIX under ``nz_valid`` or a vector load word under ``ld_valid``.
   * - ``nz_valid``, ``nz_last``
     - in
     - 1, 1
     - Nonzero slot on ``in_data``, last beat of the pass.
   * - ``nz_credit``
     - out
     - 1
     - One credit per slot taken from the lane's 8-entry input buffer.
   * - ``ld_valid``, ``ld_sel``, ``ld_addr``
     - in
     - 1, 2, 8
     - Vector load word on ``in_data`` (0 b, 1 x0, 2 d), accepted only while the lane is idle.
   * - ``cmd_valid``, ``cmd_op``, ``cmd_flags``
     - in
     - 1, 4, 4
     - Phase command (table below).
   * - ``sc_valid``, ``sc_sel``, ``sc_data``
     - in
     - 1, 2, 32
     - Scalar write: 0 alpha, 1 omega, 2 beta.
   * - ``gq_valid``, ``gq_col``
     - out
     - 1, 11
     - Gather request for one column.
   * - ``gq_credit``
     - in
     - 1
     - One credit per request granted; the lane starts with 4.
   * - ``gr_valid``, ``gr_data``
     - in
     - 1, 32
     - Gather response, in request order, never stalled.
   * - ``pw_valid``, ``pw_addr``, ``pw_data``
     - out
     - 1, 8, 64
     - Word write into the lane's banks 2l (bits 31:0) and 2l+1 (bits 63:32).
   * - ``ps_valid``, ``ps_sel``, ``ps_data``
     - out
     - 1, 3, 32
     - Partial dot product: 0 (r,r), 1 (r^,v), 2 (t,s), 3 (t,t), 4 (r^,r).
   * - ``xo_valid``, ``xo_data``
     - out
     - 1, 64
     - Solution word, in address order.
   * - ``xo_credit``
     - in
     - 1
     - One credit per word taken; the lane starts with 4.
   * - ``st_done``
     - out
     - 1
     - One-cycle pulse when the commanded phase is complete.
   * - ``st_error``
     - out
     - 1
     - One-cycle pulse for a malformed pass.
   * - ``st_latency``
     - out
     - 4
     - Gather latency probe in cycles, held.

``nz_valid`` and ``ld_valid`` must never be high in the same cycle, because both take their word from ``in_data``. The lane registers ``in_data`` only in a cycle with either strobe high, and both the slot buffer and the vector memory take the word from that register in the next cycle. A simulation of the lane's RTL stops with an error when both strobes are high in one cycle after reset.

.. list-table:: Phase commands
   :header-rows: 1
   :widths: 10 12 78

   * - Code
     - Phase
     - Work
   * - 1
     - INIT
     - Forms r, r^, p and p^ and the partial of (r^,r). Flag 0 is ``x0_zero``.
   * - 2
     - XBANK
     - Writes x0 into the lane's banks.
   * - 3
     - RESID
     - Matrix pass, v = A x0.
   * - 4
     - SPMV1
     - Matrix pass, v = A p^, with (r,r), (r^,v) and, when flag 0 is set, x += omega·s^.
   * - 5
     - S
     - s = r − alpha·v and s^ = d·s into the banks.
   * - 6
     - SPMV2
     - Matrix pass, t = A s^, with (t,s), (t,t) and x += alpha·p^.
   * - 7
     - R
     - r = s − omega·t and (r^,r). Flag 0 takes omega as zero.
   * - 8
     - P
     - p = r + beta·(p − omega·v) and p^ = d·p into the banks.
   * - 9
     - CLOSE
     - x += omega·s^ and (r,r). Flag 0 takes omega as zero.
   * - 10
     - UNLOAD
     - Sends x on ``xo_``.

A lane reports ``st_done`` only when every write of the phase is done and its partials have been sent. The cluster issues the next command only after all four lanes have reported. The latency probe counts the cycles from the lane's request register holding the first request of a pass to its response register holding that response.
