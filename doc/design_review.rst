Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it, and was then fixed. A second reading of the plan added cases A1 to A3, the clock tree runs added A4, the intake of release 1.0 added A5 to A7, and the area and power recovery of release 1.2 added P1 to P5. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first iteration reads SRAM words that nothing wrote. x += omega·s^ in the first SPMV1 uses an unwritten s, and from an all-ones start s is NaN, so all of x becomes NaN. With x0 zero, x keeps old data, and no phase writes r^. A bench with zero-filled memories passes while gate-level simulation fails.
     - high
     - INIT writes r^, p, p^ and rho, and writes x with zeros when x0 is zero. The first SPMV1 skips its x update by write enable.
     - bench runs ``workload`` (x0 loaded), ``conflicts`` (x0 zero), ``two_solves``; gate-level runs from random and all-ones starts (gatesim in both sign-off runs, passed)
   * - R2
     - A stop at the beta step sends x without its pending omega·s^, so x and the reported residual disagree. A rho threshold can fire one pass before (r,r) would show convergence.
     - high
     - Every stop after an R phase runs CLOSE (x += omega·s^ and (r,r)), and convergence outranks breakdown.
     - bench cases ``rho_breakdown``, ``iteration_limit``, ``rho_and_converge`` (run ``stops_late``)
   * - R3
     - Dot products split by the unit schedule depend on ``VECTOR_PIPES``, so every later bit differs between builds and the model must copy the scheduler.
     - medium
     - Terms go to 16 accumulators by element index, shared by all units, summed in a fixed order.
     - model against RTL bit for bit in every bench run; lane testbench ``tests/lane``
   * - R4
     - A zero (r^,v) gives alpha = +inf, and S writes inf into s, the banks and x before omega stops the solve (1,024 blocks of [[1, −3], [1, 1]], b = 1).
     - medium
     - The alpha step stops before S on a zero (r^,v) or a non-finite alpha.
     - bench case ``alpha_breakdown`` (run ``stops_early``)
   * - R5
     - An exact half step (A = I, d = 1) gives s = 0, t = 0 and omega = 0/0, reported as a breakdown although x = b is exact.
     - medium
     - A zero (t,t) takes omega as zero, so r = s, and the closing (r,r) decides.
     - bench case ``half_step`` (run ``stops_early``)
   * - R6
     - A register that only reset sets, behind a clock gate whose enable starts low, keeps its power-up value through reset, so a pass hangs or overruns.
     - medium
     - The clock-gate wrapper opens while the local reset is asserted, and the minimum reset length allows for it.
     - bench runs ``reset_burst`` from random and all-ones starts at the minimum length; the four-state check ``tests/xcheck``; gate-level runs (gatesim in both sign-off runs, passed). No register behind a gate in the present RTL is reset, so the wrapper's reset term guards none yet, and its mutants stay listed (*Survivor tests and the final sign-off benches*)
   * - R7
     - A registered ready on both sides of a lane interface overwrites a request in flight at the first bank conflict, or halves the gather rate. A registered ``m_axis_tready`` repeats a beat or sends every other cycle.
     - high
     - Credits across every lane interface, ``m_axis_tready`` driving the output stage enables directly, ``s_axis_tready`` behind a skid buffer.
     - bench case ``conflicts`` with backpressure; workload cycle count; port timing at sign-off
   * - R8
     - A lane sized at 53% from its first synthesis reads 56% placed and 57 to 61% routed after scan, taps, the tree and repair.
     - medium
     - The lane is sized as (SRAM area + 1.25 x synthesized cell area + taps) / 0.53, judged on the routed lane.
     - ``flow/check_floorplan.tcl`` on the placed lane (49.4%) and, through ``make targets``, on the routed lane (51.5%)
   * - R9
     - Mirrored lanes put pins off the top's tracks, and no origin fixes both M4 and M6.
     - medium
     - One pin layer per inner edge (M6 spine side, M5 channel side), lane size and origins chosen so mirrored pins land on tracks.
     - pin check in the floorplan check script; routing at the top
   * - R10
     - Eight 16.72 x 42 um SRAMs with pins on one edge do not fit an L along two outer edges with pins toward the logic.
     - medium
     - Upright columns (R0 or MY) along the outer vertical edge with a pin-access gap, no turned macros.
     - lane floorplan, macro orientation check, global route without overflow
   * - R11
     - A gather latency read only from the design's own probe is not measured by a testbench, and a probe that starts one stage late still passes.
     - medium
     - The project's crossbar testbench counts the latency for every lane and bank, and the cluster bench checks the probe against the specification.
     - ``tests/crossbar`` in CI; the cluster bench figure ``gather_latency``
   * - A1
     - The NoC output budget of 722 ps leaves about 356 ps for clock insertion, clock-to-output, buffer and wire. If the top's balanced tree inserts 250 ps at the slow corner, about 106 ps remain for the data path.
     - high
     - Port budgets count from the mean clock arrival at the port registers, which sign-off reads from the built tree, so the insertion delay is not charged to the data path. The NoC port registers sit at the pins. Sign-off holds their clock arrival within 55.6 ps of the mean (the larger of 5% of the period and 30 ps), and the tree aims at 30 ps.
     - cluster sign-off runs, clocks check: every port register within 55.6 ps of the mean arrival at SS, TT and FF. Against the tree's 30 ps aim, the worst read 12.4 ps in the fourth and fifth runs (*Cluster routing and sign-off run*), 33.8 ps in the first build of release 1.2 and 16.5 ps in its release run (*Release 1.2 run*); output setup and hold at the NoC ports in the slack check (passed)
   * - A2
     - A reset in the middle of a packet leaves both streams without agreed framing: the cluster may take a nonzero as a header, and a cut SOLUTION never sends ``tlast``.
     - high
     - The interface requires the router to close both streams across a reset, and the first input beat after reset is a header.
     - bench run ``reset_traffic`` (resets in a LOAD, in a matrix pass and in a SOLUTION, then a full replay); bench run ``reset_sweep`` (a reset at each cycle of a lane command's transfer, of the omega divide and multiply and of a SOLUTION with its credits outstanding, each followed by a header in the first cycle after reset)
   * - A3
     - An infinite (t,s) and (t,t) give omega = NaN, and CLOSE adds NaN·s^ to a finite x.
     - high
     - A non-finite omega is taken as zero, like a zero (t,t): r = s and x gets no omega update, and the omega breakdown is reported.
     - bench case ``nan_omega`` (run ``stops_early``)
   * - A4
     - ``m_axis_tready`` enabled the clock gates of the NoC output stage in the same cycle. Each gate is clocked about 160 ps ahead of its 64 registers, so after the 722 ps outside budget the enable missed the gate's setup by 55 ps at SS once the tree was built, although it had +71.7 ps at placement.
     - high
     - The gates open on registered state alone and ``m_axis_tready`` selects the data at the registers. No clock-gate enable depends on an input port in the same cycle.
     - the run record *Cluster clock tree* and the bench (all runs, unchanged figures)
   * - A5
     - On a second draw of mutants, the sign-off benches let 7 of 30 through at each level: FP32 rounding carries, sticky bits, exact cancellations, leading-zero counts and zero products in the lanes, the divider's exponent bit 8, the breakdown monitor's comparison at its threshold, and reset values. The solver's data and the bench's reset sequences seldom reach these cases.
     - medium
     - New sign-off bench runs from the specification: ``fp_edges`` (FP32 edge rows in every lane and quotients that need exponent bit 8) and ``control`` (every threshold at its value and one ulp either side, resets from a random state in a LOAD and in a pass, STATUS held at the port).
     - each survivor applied by hand and caught (*Mutant tests, FP32 datapath*, *Control and reset survivors of the second mutants draw*); the seed-4 survivors and those left from earlier draws, each with a test or with the reasoning that keeps it listed: FP32 top-binade and infinite addends, sticky bits at every leading-zero count and scalar multiplier ties in ``fp_edges``, every bit of the convergence, rho and omega comparisons and wrong-length loads in ``control``, the gather probe's reading in every STATUS and ``gather_probe`` in ``conflicts``, output holds at every buffer occupancy in every run, and the reset sweep ``reset_sweep``; ``make survivors``; mutants at the default seed and seeds 2 to 5 on both levels (*Survivor tests and the final sign-off benches*)
   * - A6
     - Both sign-off modes held ``scan_en`` constant, so its paths into the scan enables and clock-gate test enables were timed in neither mode. With ``scan_en`` free at 900 MHz they missed setup by 144 ps at SS.
     - medium
     - Patterns are applied by launch-on-capture, and ``scan_en`` settles within one shift period. The ``shift`` mode leaves ``scan_en`` free as a scan input at the 10 ns period, with the other scan inputs' budget.
     - both sign-off runs, slack check in the ``shift`` mode at SS, TT and FF (*Release 1.1 run*)
   * - A7
     - The timing views promised up to 41.2 ps more slack than the level had. ``write_timing_model`` drops the derates, the view session counted the 3 fF port load twice, and the cluster's ``max_clock_tree_path`` left out the lane's own tree. The cluster was placed, repaired and signed off through the lane's views.
     - high
     - Each setup and hold arc takes its port's derate difference, the port load is left to the chip, and the clock tree arcs are the derated register arrivals with a hardened block's own tree. The cluster was rebuilt and closed on the corrected lane views.
     - ``make views-check`` on both levels, both modes and three corners, port by port (*Hand-off views against both levels*); cluster sign-off against flat timing (*Release 1.1 run*)
   * - P1
     - The floorplan's sizing rule read the synthesized netlist with a fixed growth of 1.25, so removed hold buffers never lowered it: it asked 23,713 um² against the drawn 23,415 and the goal of 23,420 um², and a lane redrawn by it would give a cluster over its 115,620 um² goal. The plan's odd track multiples would also have put M5 pins 0.024 um off track under MY.
     - high
     - The growth is measured on the recovered lane, routed standard-cell area over synthesized cell area (1.12), and derived in the specification. The lane is drawn at 141.576 x 158.496 um, an odd multiple of 0.024 um wide and of 0.032 um high, so that the routed lane reads 53%; the cluster is drawn from the new lanes, the spine and an 11.808 um channel.
     - the floorplan check on the routed lane (52.68%, no listed miss, ``make targets``); both die-area goals in the sign-off runs (*Release 1.2 run*)
   * - P2
     - The cluster's 15 ps hold margin sits on its scan input ports alone, not on the links, and a run showed ``scan_in[19]`` to ``u_crossbar/gr_data[5]/SI`` at −3.4 ps at SS after extraction even with it. Dropping it would save no link buffer and reopen that path.
     - medium
     - The margin stays and is counted for no saving.
     - cluster sign-off hold at SS, TT and FF in the ``shift`` mode (*Release 1.2 run*)
   * - P3
     - Neither proposed delay for the NoC inputs worked as written: the clock tree stage's gate-delay step moves an early gate back, the port-register skew limit leaves about 15 ps at FF, and the kit's delay cells are barred by the dont-use pattern ``*xp*_ASAP7*``.
     - medium
     - No early leaf. ``HB4xp67_ASAP7_75t_L`` is released for the NoC input hold paths alone, with its reason beside the setting, up to two cells an input in front of the input registers before the general hold repair (``flow/noc_hold.tcl``).
     - ``make hold-buffers`` census with its target of two cells an input; cluster sign-off hold at FF (*Release 1.2 run*)
   * - P4
     - Stitching the chains again after the clock tree stage would come after its hold repair, so the link buffers already inserted would stay on the old nets with no load and nothing would be recovered.
     - medium
     - The chains are ordered by clock leaf inside the clock tree stage, after the tree, the gate-delay buffers and detailed placement and before ``repair_timing``, then ``buffer_bare_ports`` runs (``flow/scan_reorder.tcl``).
     - ``make hold-buffers`` census with its targets; ``make scan-final`` on the routed netlists; the chain checks of ``make targets`` and CI (*Release 1.2 run*)
   * - P5
     - The promised margin floors (lane setup +30 ps, cluster hold +4 ps) came from one run, not from the flow's repair targets, and release 1.0 ended at +3.2 ps FF hold on the cluster from the same flow.
     - medium
     - The floors are the flow's repair targets, setup +10 ps and hold +3 ps at every corner in both modes, with each level's figures before and after reported. The lane gained the routed hold repair that the cluster has.
     - both sign-off runs, slack at SS, TT and FF in both modes (*Release 1.2 run*)

