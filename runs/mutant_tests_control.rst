Control and reset survivors of the second mutants draw
======================================================

The second draw of mutants on the release (``--seed 2``, *Release 1.0 run*) left seven survivors in the cluster's control and reset logic, two of them in the control draw, and one in the lane's control draw. The FP32 survivors of the same draw are not covered here. Each control survivor was first run on the draw's own mutated netlist (``mutants/mutated.v`` with ``+signoff_mutant=N``, built with the bench), and the port events that the bench prints were compared with the unmutated run. Each was then applied by hand to a throw-away copy of ``rtl/`` and run through ``tests/bench/run_bench.py``. The mutated netlist and the hand copy failed and passed the same runs.

Three survivors change what the ports carry, and no existing case drove them there:

- ``u_noc_tx.status_accepted`` inverted lets the sequencer leave the solve as soon as the lanes have unloaded x, so a CONFIG or LOAD queued behind a stopped solve is taken before the STATUS beat goes out. The *Culcairn-BCG interface* (section *Operation and ordering*) says that such a packet is held until the STATUS beat has gone out.
- The comparison of abs(omega) with its threshold in ``u_monitor`` has one node of its magnitude tree stuck, at bits 15 to 0. It reports a false "below" only when the quotient and the threshold share bits 30 to 16 (the exponent and the top seven fraction bits), which an omega at the threshold or one ulp above it does.
- ``last_grant`` of bank 2's arbiter keeps bit 1 set, so after a grant to lane 0 the bank serves lane 0 again before lane 1. Results do not change, but the latency probe of a lane whose first request waits does, and the STATUS packet reports it.

The bench gained the run ``test=control`` (``+seed=9``, from a random start). Its two cases are written by ``model/make_control_cases.py`` on one matrix whose first beats send lane 0 to bank 2 twice and lane 1 to bank 2 one beat later, so that round-robin serves lane 1's first request at once and the expected latency stays at 5. ``reset_state`` refuses a START with nothing loaded and one without a configuration, carries an unknown packet into a solve, and is cut by a reset inside a LOAD (with ``tc_done`` high) and inside the first pass, then replayed. ``thresholds`` runs nine solves with the tolerance, the rho threshold and the omega threshold each at the value formed in the first iteration and one ulp on either side, and sends each solve's next packets right behind its last pass. In this run the bench holds the last SOLUTION beat for 48 cycles. Two checks were added to every run: a header offered from the first cycle after reset must be taken in the fifth cycle, and at most 3 beats of CONFIG, LOAD or START may pass the port between a SOLUTION header and its STATUS beat (the pin register and the two-entry skid buffer). The unmutated design passes 1 such beat at most.

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - Survivor
     - Run
     - Item
     - First failure
   * - ``rtl/noc_tx.v:266``, ``u_noc_tx.status_accepted`` inverted
     - ``test=control,seed=9``
     - 4 beats of CONFIG, LOAD or START between a SOLUTION header and its STATUS
     - cycle 13294, second solve of ``thresholds``
   * - ``rtl/breakdown_monitor.v:63``, node stuck at 1 in ``u_monitor.quotient_below_omega``
     - ``test=control,seed=9``
     - STATUS mismatch, cause 3 for the expected 5
     - output beat 1805 of ``thresholds``, omega threshold at abs(omega)
   * - ``rtl/round_robin_arbiter.v:66``, ``g_bank[2].u_arbiter.last_grant`` bit 1 stuck at 1
     - ``test=control,seed=9``
     - STATUS mismatch, latency 6 for the expected 5
     - output beat 259 of ``reset_state`` (third play)
   * - ``rtl/lane_control.v:631``, bit 18 of ``u_lane2.u_control.writing``
     - none
     - 
     - not caught, no change at the ports
   * - ``rtl/clock_gate.v:12``, reset term of ``u_lane1.u_control.u_partial_gate``
     - none
     - 
     - not caught, no change at the ports
   * - ``rtl/spmv_pipe.v:551``, ``u_lane2.u_spmv.pass_started`` stuck at 1
     - none
     - 
     - not caught, no change at the ports
   * - ``rtl/packet_sequencer.v:557``, ``omega_request`` in every state
     - none
     - 
     - not caught, no change at the ports
   * - lane: ``rtl/lane_control.v:658``, ``source_a[2]`` stuck at 1 in ``ready_a``
     - none
     - 
     - not caught, timing alone (10,254 cycles per iteration for 10,251)

The other five change no value that leaves the cluster. The write-pending mask and ``ready_a`` guard the lane's accumulator reduction, but the two accumulators of every reduction step are written by the two vector pipes in the same cycle, so a wrong pending bit can only hold a step back, never let it read early. Bit 18 of the mask moved no port event in any run. The ``ready_a`` mutant delays the final steps by a cycle, which adds 3 cycles to each iteration of the workload and moves the STATUS beat of every run by a few cycles. The bench checks the specification's 10,500-cycle limit, not the measured 10,251, so it passes. The partial-sum gate's reset term clocks only ``ps_sel`` and ``ps_data``, which the reduction reads only with ``ps_valid``, and both are written in the cycle that ``ps_valid`` rises. With ``pass_started`` held at 1 a pass could finish before its start command, but the start reaches the SpMV pipe two cycles after the sequencer issues the command, the first slot of the pass no sooner than three cycles after it, and the pass then still drains. ``omega_request`` outside SPMV2 needs a (t,s) or (t,t) sum in another state. Those sums arrive there only after a malformed SPMV2 pass, in REPORT, where the extra division changes nothing that a later solve reads. On the mutated netlist the first four gave the same port events as the unmutated design, cycle for cycle, in all ten runs, and the ``ready_a`` mutant moved the STATUS beats of every run by a few cycles and nothing else. No proof of equivalence was run.

Each new check was seen to fail on a bad input in a hand copy. With ``s_axis_tready`` held back one cycle after reset, every run failed on the fifth-cycle check (``ERROR cycle 9: header offered from the first cycle after reset taken 5 cycles after rst_n rose, not 4``). With the error flags left out of the sequencer's reset, ``reset_state`` failed at output beat 0 of its third play (flags 01 after the reset, for 00). The survivors above failed the held-beat check, the threshold cases and the latency field.

.. code-block:: text

   seed 2, before (release)
   bcg_lane     FAIL  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught; control 19 of 20
   bcg_cluster  FAIL  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)
                               control: 90 %, 18 of 20 caught
   seed 2, with test=control
   bcg_cluster  FAIL  mutants  1 of 2 items passed, 788 s
                  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
                  control: 95 % (at least 70), 19 of 20 caught
   bcg_lane     FAIL  mutants  1 of 2 items passed, 341 s
                  fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
                  control: 95 % (at least 70), 19 of 20 caught, survivor 97 (ready_a)

   PASS test=control,seed=9,verilator+rand+reset+2,verilator+seed+9 in 2.7 s
   0 runs failed, 20.4 s of runs

``test=control`` takes 2.7 s on the RTL and about 5 s on the mutated netlist, against 17.7 s for the other nine runs together. The cluster's mutants check took 788 s, 28 s more than the release draw. The lane's took 341 s, against 399 s at the release on a machine with other work.

The lane's draw is unchanged, because its main survivors are all in the FP32 units and the SRAM read roles and its control survivor is the ``ready_a`` mutant. The cluster's remaining survivors in the main draw are two FP32 survivors (``fp_div`` exponent bit 8, a row adder's rounding carry) and three of those above. Once the FP32 cases catch the first two, the draw stands at 27 of 30, over the 85% bar. A check of cycles per iteration against the measured 10,251 would catch the ``ready_a`` mutant, but the specification gives 10,251 as a measurement and 10,500 as the limit, so it was not added.
