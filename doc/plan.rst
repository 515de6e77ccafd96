Culcairn-BCG specification
==========================

Culcairn-BCG is the BiCGSTAB solver cluster of a sparse-solver accelerator. One cluster owns a 2,048-row subdomain of a nonsymmetric system and solves it with Jacobi-preconditioned BiCGSTAB in FP32. The matrix is not stored on chip. Each iteration streams it twice over the 256-bit input stream, one 64-bit nonzero per lane per beat, and the solution and a status packet leave over the 256-bit output stream. The ports and packets are given in *Culcairn-BCG interface*.

The cluster is built in ASAP7 at 900 MHz as two levels. Four copies of one hardened lane partition (``bcg_lane``, instances ``u_lane0`` to ``u_lane3``) sit at the corners of the cluster top (``bcg_cluster``), which holds the banked gather memory, its crossbar, the dot-product reduction, the scalar arithmetic and the packet sequencer.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Top level
     - ``bcg_cluster``
   * - Lane partition
     - ``bcg_lane``, instances ``u_lane0`` (south-west), ``u_lane1`` (north-west), ``u_lane2`` (south-east), ``u_lane3`` (north-east)
   * - Clock
     - port ``clk``, SDC clock ``core_clk`` at both levels, one domain
   * - Modes
     - ``func`` at 1.111 ns, ``shift`` (scan shift) at 10 ns
   * - Corners
     - setup at SS, 0.63 V, 100 C; hold at SS and FF
   * - Uncertainty
     - 33 ps setup, 8 ps hold
   * - Reset
     - ``rst_n``, active low, synchronous
   * - Sizing parameter
     - ``VECTOR_PIPES`` of ``bcg_lane``, 2

Arithmetic
----------

Every operation is IEEE-754 binary32 with round to nearest, ties to even. A subnormal input is taken as a zero of its own sign. A result is rounded with an unbounded exponent first, and a rounded magnitude below 2^-126 is then returned as a zero with the sign of the exact result. Every NaN result is the quiet NaN 0x7FC00000, and an overflow gives an infinity.

Every vector operation is one fused multiply-add, fma(a, b, c) = a·b + c with a single rounding. A product alone is mul(a, b) = fma(a, b, −0), and a sum alone is add(a, c) = fma(a, 1, c). Because −0 is the identity of addition for every value, a missing term of a sum is taken as −0 without changing a result. Division is the correctly rounded quotient under the same rules. Negation flips the sign bit and is exact.

Addition commutes exactly under these rules, so the operand order of a sum is free, and fma(a, b, c) equals fma(b, a, c).

The reference model (``model/``) computes these operations with integer arithmetic and reproduces the RTL bit for bit. The units are ``fp_fma`` (latency 5), ``fp_add`` (latency 3, equal to fma(a, 1, c)) and ``fp_div`` (15 cycles from start to done). A result that rounds up to exactly 2^-126 is normal. An exact zero sum is −0 only when both terms are −0. A comparison with a NaN operand is false.

Summation order
~~~~~~~~~~~~~~~

Row sums. The entries of a row are numbered n = 0, 1, 2 in the order in which they arrive. Entry n goes to partial sum n mod 8, and each partial sum starts at −0 and takes its entries in order, P(j) = fma(a(n), x(col(n)), P(j)). The row sum is ((P0 + P1) + (P2 + P3)) + ((P4 + P5) + (P6 + P7)). Eight partial sums cover a multiply-add latency of up to seven cycles, so a lane takes one entry per cycle even within one row.

Dot products. Within a lane, the term of lane row e (0 to 511) goes to accumulator e mod 16, and each accumulator starts at −0 and takes its terms in order of e, A(k) = fma(u(e), w(e), A(k)). The lane's partial is the sum of the sixteen accumulators in pairs, level by level: (A0 + A1), (A2 + A3) and so on, then the pairs of those, down to one value. The cluster's result is (L0 + L1) + (L2 + L3) over the lanes' partials. The accumulators are shared by every unit of the lane and chosen by element, so a dot product does not depend on the unit schedule or on ``VECTOR_PIPES``.

Algorithm
---------

Lane l owns rows 512l to 512l+511. It keeps x, r, the shadow residual r^, p, v, s, t and the diagonal inverse d in eight 256x64 SRAMs, two elements per word with the even row in the low half. The preconditioned vector under multiplication (p^ = d·p or s^ = d·s) for all 2,048 columns lives in the top's eight 256x32 gather banks. Column c is in bank 2·(c div 512) + (c mod 2) at address (c mod 512) div 2, so a lane writes one SRAM word into its own banks 2l and 2l+1 in one cycle and gathers from all eight.

The loads write b into the SRAM of s, x0 into the SRAM of x, and d into its own SRAM. The SRAMs of p and t exchange roles at every P phase, because P reads p and writes the new p into the SRAM that held t, which is dead by then.

Every element operation below is exact to the bit. Index i runs over the lane's 512 rows.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Phase
     - Kind
     - Element operations
   * - XBANK
     - vector
     - banks(i) = x(i), the loaded x0
   * - RESID
     - pass
     - v(i) = row sum of A x0
   * - INIT
     - vector
     - r(i) = fma(−1, v(i), b(i)), or fma(1, b(i), −0) when x0 is zero; r^(i) = p(i) = r(i); banks(i) = fma(d(i), r(i), −0); rho term (r(i), r(i)); x(i) = +0 when x0 is zero
   * - SPMV1
     - pass
     - v(i) = row sum of A p^; terms (r(i), r(i)) and (r^(i), v(i)); when x is due its omega update, sh = fma(d(i), s(i), −0) and x(i) = fma(omega, sh, x(i))
   * - S
     - vector
     - s(i) = fma(−alpha, v(i), r(i)); banks(i) = fma(d(i), s(i), −0)
   * - SPMV2
     - pass
     - t(i) = row sum of A s^; terms (t(i), s(i)) and (t(i), t(i)); ph = fma(d(i), p(i), −0) and x(i) = fma(alpha, ph, x(i))
   * - R
     - vector
     - r(i) = fma(−omega, t(i), s(i)), or fma(1, s(i), −0) when omega is taken as zero; term (r^(i), r(i))
   * - P
     - vector
     - u = fma(−omega, v(i), p(i)); p(i) = fma(beta, u, r(i)); banks(i) = fma(d(i), p(i), −0)
   * - CLOSE
     - vector
     - unless omega is taken as zero, sh = fma(d(i), s(i), −0) and x(i) = fma(omega, sh, x(i)); term (r(i), r(i))

The recomputed sh and ph equal the values that the banks held, so x receives exactly the vectors that were multiplied.

Solve sequence
~~~~~~~~~~~~~~

A START with x0 loaded runs XBANK, RESID and INIT. With ``x0_zero`` it runs INIT alone. The first rho is (r^,r) from INIT. Each iteration then runs:

1. SPMV1. At its end the cluster forms (r,r) and (r^,v). If (r,r) is at most the tolerance, the solve stops as converged. x has then received every update, because SPMV1 adds the pending omega·s^ of the previous iteration. The first SPMV1 of a solve has no pending update and skips it by write enable.
2. alpha = div(rho, (r^,v)). If (r^,v) is zero or alpha is not finite, the solve stops with an alpha breakdown before S writes anything.
3. S, then SPMV2. At its end the cluster forms (t,s) and (t,t), and the iteration count rises by one.
4. If (t,t) is zero or div((t,s), (t,t)) is not finite, omega is taken as zero and an omega breakdown is pending. Taking omega as zero makes r = s and gives x no omega update, so a finite x is never spoiled by an infinite or NaN omega. Otherwise omega = div((t,s), (t,t)), and an abs(omega) below its threshold leaves an omega breakdown pending with that omega in use.
5. R, which forms the new r and rho_new = (r^,r).
6. Unless a stop is pending, the cluster tests rho_new: an abs(rho_new) below its threshold or a rho_new that is not finite leaves a rho breakdown pending. Otherwise, an iteration count at the limit leaves the limit stop pending. Otherwise beta = div(mul(rho_new, alpha), mul(rho, omega)), and a beta that is not finite leaves a rho breakdown pending.
7. With no stop pending, rho takes rho_new, P runs, and the next iteration begins with SPMV1 and its omega update of x.
8. With a stop pending, CLOSE adds the pending omega·s^ to x and forms (r,r). If that (r,r) is at most the tolerance, the cause is convergence, which outranks every breakdown. Otherwise the pending cause stands.

After the stop, UNLOAD sends x, and the cluster sends SOLUTION and STATUS. A malformed matrix pass ends the solve after that pass with cause 6, without CLOSE. The solution then carries x as it stands.

The tests use the comparisons of IEEE-754, with a subnormal tolerance or threshold taken as a zero of its own sign: (r,r) at most the tolerance is false for a NaN, and abs(value) below a threshold is false for a NaN, which the finiteness tests catch instead.

Schedule and cycle budget
-------------------------

The SpMV pipe keeps the eight partial sums of the rows in flight and combines them with three adders, one for each level of the tree. Each level starts at most one add per cycle, and every row leaves three adds after its last entry, so rows of any length, one entry included, flow at one entry per cycle and leave in order. A pass of N entries ends N + 24 cycles after its first slot arrives, counted from the clock edge that takes the first slot's ``nz_valid`` to the edge that raises ``st_done``.

Each lane has one SpMV multiply-add unit and ``VECTOR_PIPES`` vector pipes, each a fused multiply-add unit that starts one operation per cycle. In a vector phase the pipes take the elements of each SRAM word in parallel (pipe 0 the even row, pipe 1 the odd one) and work through blocks of eight words. A block runs one operation of the phase on all its words before the next, so the result of one operation is ready when the next needs it. During a matrix pass the pipes do the pass's dot products as row results arrive, and x's update in the remaining cycles, which are plentiful.

.. list-table:: One iteration of the 16,384-nonzero test system, per lane, two pipes
   :header-rows: 1
   :widths: 22 18 60

   * - Step
     - Cycles
     - Basis
   * - SPMV1
     - 4,152
     - one nonzero a cycle, then the gather, row-sum and dot-product latency (34 cycles from the last row to the last partial)
   * - alpha
     - about 30
     - cluster sum, divide (15), broadcast
   * - S
     - 520
     - two operations on 512 elements over two pipes
   * - SPMV2
     - 4,153
     -
   * - omega
     - about 30
     -
   * - R
     - 551
     - two operations, then the lane sum of 16 accumulators
   * - beta
     - about 35
     - two products, then a divide
   * - P
     - 776
     - three operations on 512 elements
   * - total
     - 10,251
     - measured by the bench (run ``test=workload``); the limit is 10,500

``VECTOR_PIPES`` is 2. With one pipe, S, R and P take 1,032, 1,062 and 1,544 cycles, counted from the clock edge that takes ``cmd_valid`` to the edge that raises ``st_done``, and one iteration needs about 11,950 cycles in the lane alone, which misses both the 10,500-cycle limit and the 12,000 cycles allowed for one pipe. Two pipes cost about 10,000 cells a lane more.

The first size estimate (25,000 cells a lane, 18,000 of the cluster's own logic and 118,000 placed in all) did not count the FP32 fused multiply-add units at their real size. Each synthesizes to about 6,600 cells, and a lane with two vector pipes holds three of them. The planned size is therefore twice the first estimate, as the specification's limits state, and the routed design lies within it.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Planned
     - Synthesized
     - Routed
   * - ``bcg_lane``
     - 25,000
     - 50,000
     - 43,289
     - 49,505
   * - ``bcg_cluster``, own logic
     - 18,000
     - 36,000
     - 28,323
     - 34,469
   * - cluster in all
     - 118,000
     - 236,000
     - 201,479
     - 232,489

Gather path
-----------

A lane keeps its gather requests in order. Its oldest request waits at the crossbar until the bank grants it, so requests are granted in order, and responses, which follow a grant by a fixed number of cycles, return in order.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - lane request register (``gq_``)
   * - 1
     - request station at the cluster centre
   * - 2
     - bank arbiter grants, the SRAM captures the address
   * - 3
     - bank output register (data and requester)
   * - 4
     - response station at the cluster centre
   * - 5
     - lane response register (``gr_``)

The latency is 5 cycles for every lane and bank without conflicts. The limit is 8.

Reset
-----

``rst_n`` passes a register at the west edge, a register at the spine centre and a register in each unit or lane, three stages in all, so the whole cluster enters and leaves reset in the same cycle. The minimum reset length is 4 cycles at the pin. The clock-gate wrapper opens its gate while the local reset is asserted, so every register behind a gate sees the reset edge. This matters for control registers only, because a data register behind a gate is always written before it is read. Only control state is reset. Vector memories and gather banks are not, and no phase reads a word that the solve has not written.

Floorplan
---------

The lane is sized by its routed utilization of 53%, counting cells, taps and SRAMs over the core. Scan, the clock tree and repair add to the synthesized cell area by a growth factor measured on the lane itself: with the scan chains ordered by clock leaf, the lane's routed standard-cell area is 1.12 times its synthesized cell area (6,038 um² over 5,393 um² after global routing, which adds the last cells). The outline is then (SRAM area + 1.12 x synthesized cell area + taps) / 0.53 = (5,618 + 1.12 x 5,393 + 112) / 0.53 = 22,208 um², drawn as 141.576 x 158.496 um = 22,439 um². The drawn outline is the smallest near the rule whose core, in whole sites and rows, keeps the routed lane at or under 53%. The width is an odd multiple of half the M5 pitch (0.024 um) and the height an odd multiple of half the M6 pitch (0.032 um), so a pin track maps onto a track under MX and MY, and every lane origin lies on a multiple of 0.048 um in x and 0.064 um in y. The cluster is drawn from the four lanes, the spine and the channel, on a core of whole sites and rows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Cluster die
     - 337.716 x 329.400 um = 111,244 um², aspect 1.025
   * - Lanes
     - u_lane0 (0.144, 0.320) R0, u_lane1 (0.144, 170.624) MX, u_lane2 (196.032, 0.320) MY, u_lane3 (196.032, 170.624) R180
   * - Spine
     - 54.312 um between the lane columns
   * - Channel
     - 11.808 um between the lanes of one column
   * - Lane SRAMs
     - eight fakeram_256x64 in MY, columns of 3, 3 and 2 along the lane's outer edge, a 4 um access gap in front of each column
   * - Gather banks
     - eight fakeram7_256x32, west column MY and east column R0 on either side of the crossbar, each lane's pair in its quadrant
   * - Lane pins
     - 350 on M6 on the spine side and 10 on M5 on the channel side, every second free track, counted from the inner corner
   * - NoC pins
     - 518 and ``clk`` on M5 on the spine's south edge, every second free track (96 nm), in the router's bit order
   * - Sideband and scan pins
     - 44 on M4 on the west edge of the channel
   * - Layers
     - lane M1 to M6 with supply pins on M6; cluster signals to M7, M7 joining the lanes' M6 supply pins to an M8 and M9 mesh

Every lane port is registered inside the lane, and its budget is 60% of the period outside the lane and 40% inside, in both modes, one set for all four placements. The cluster's scan ports keep 30% of the period outside. The NoC ports keep 65% (722 ps) outside, which leaves about 356 ps from the pin to the first register after the 33 ps uncertainty. Because sign-off counts port budgets from the mean clock arrival at the port registers, the clock insertion delay is not charged to that path, but the port registers must keep their clock arrival within 30 ps of the mean.

Each scan chain inverts at every stage, because the ASAP7 scan flop has only an inverted output, so a chain with an odd number of flops delivers its data inverted. The chains of one block differ by at most one flop: the lane has four of 1,387, and the cluster's own logic four of 1,298 or 1,299.

Scan and clock gating
---------------------

Every flip-flop is on a scan chain. Each lane carries four chains and the cluster's own logic four more, balanced by length. The chains are ordered by clock leaf once the clock tree is built: the flops that share a leaf buffer or a clock gate follow each other in location order, and the groups are joined in location order along the tree, so that only the links between groups need hold repair. Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``.

Test patterns are applied by launch-on-capture. The tester shifts at 100 MHz with ``scan_en`` high, lowers ``scan_en`` and waits one full shift period, applies the launch and capture clock pulses with ``scan_en`` low, then raises ``scan_en`` and waits one full shift period again before the next shift. ``scan_en`` therefore never switches between two pulses at the functional rate, and it has one shift period (10 ns) to settle at every scan enable and clock-gate test enable. The launch and capture pulses time only functional paths, which the ``func`` mode covers at 900 MHz. The ``shift`` mode times ``scan_en`` as a scan input at the 10 ns period, in setup and hold, with 30% of the period outside the cluster and 60% outside a lane.

No clock-gate enable of the cluster depends on a NoC input port in the same cycle. A gate's clock arrives ahead of its registers by the depth of its own subtree (about 160 ps at SS for 64 registers), and an input that keeps 65% of the period outside leaves no room for that. The NoC output stage therefore opens its gates on registered state, and ``m_axis_tready`` selects the held or the new beat at the registers' data inputs. A lane's input word, load and scalar gates do open on strobes at the lane's pins, which keep 40% of the period inside the lane, and sign-off times those enables at every corner.

RTL freeze
----------

The RTL is frozen. The last changes came from the cluster's clock tree runs: the NoC output stage opens its clock gates on registered state, and ``m_axis_tready`` selects the held or the new beat (review row A4). A later RTL change needs a reason from a report, a review row or a failing test. Release 1.2 changed the lane after the freeze for the reasons in review rows P1 to P5 and the open items of release 1.1: the lane takes its input word once, on ``in_data``, where ``nz_data`` and ``ld_data`` carried the same slice of the crossbar's bus, and registers it once for the SpMV pipe and the load path. The function, the cycles per iteration and the gather latency are unchanged.

Clock trees
-----------

The lane's tree is built from its ``clk`` pin by the tree builder. The SRAM clock pins are taken off the builder's macro tree and each hangs on a leaf buffer of its own, branched from the nearest register leaf, so an SRAM is clocked with the registers around it. The lane's view stage writes the mean register clock arrival behind the pin with each timing view (299.7 ps at SS and 151.4 ps at FF in the trial runs).

The cluster's tree has two parts:

- The four lane clock pins sit at the lanes' inner corners, around the centre of the die. One buffer at ``clk`` drives a wire up the spine to a buffer between them, so the lanes are clocked early.
- The cluster's registers, clock gates and gather banks hang on the builder's tree, behind a trunk of delay buffers at its root. The trunk is lengthened one buffer at a time until the cluster's mean register arrival at SS meets the lanes' pin arrival plus the lane's own mean insertion delay, within half a buffer.

Every cluster register shares the trunk, so the derates on it cancel between any two of them. Paths between a lane and the cluster keep the derates on the two branches, and hold repair pays for them.

The NoC port registers are on the balanced tree. Their budgets count from the mean clock arrival at the port registers, so the insertion delay is not charged to the 356 ps inside the cluster, and sign-off holds each port register within 55.6 ps of that mean (the larger of 5% of the period and 30 ps). The tree aims at 30 ps (16.5 ps in release 1.2).
