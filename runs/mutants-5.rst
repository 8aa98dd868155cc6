mutants-5: clock gates as enables in the mutant proofs, and the proofs on release 1.2's RTL
===========================================================================================

The mutant proofs of release 1.1 modelled the clock gate cell in two ways.
The DMRS slot start and reset miters replaced it by a gate that is open on every edge, which was exact only because every gated group reloaded its own value while its enable was low.
Release 1.2 takes those hold legs out, so an open gate would load data in cycles where the RTL holds.
The other miters read the cell's latch model and ran on a clock that toggles in every solver step (multiclock mode), which doubles the steps of every proof.

Enable model
------------

The miters now read the gate cell as a blackbox, flatten, and write the netlist as JSON.
``tests/mutants/gate_enables.py`` moves every flop whose clock is a gate's GCLK onto the gate's CLK, with ENA | SE as its enable (an existing enable is ANDed in), and removes the gate.
The result is read back and solved with one clock, at half the depth of the multiclock form.
This matches the cell when ENA and SE come from logic on the gate's clock or from inputs that change only after a rising edge, which is how the miters drive them.

The pass stops with an error when a gated clock reaches anything but the clock pin of a flop, and when more than one clock is left, since the single-clock solver would merge them.
``make mutant-gate-enables-bad`` runs it on five netlists that it must refuse (14 s)::

  ERROR: gate enables: gate u_gate.u_icg: GCLK drives pin CLK of u_inner.u_icg, another clock gate
  ERROR: gate enables: gate u_gate.u_icg: GCLK drives pin B of $4, a $and cell
  ERROR: gate enables: more than one clock is left: u_gate.clk (at $driver$q[3:0]), other_clk (at $driver$q[7:4])
  ERROR: gate enables: gate u_rgate.u_icg: GCLK drives pin rclk of u_macro, a pin of the instance of fakeregfile_128x64
  ERROR: gate enables: gate u_wgate.u_icg: GCLK drives pin WR_CLK of u_macro.mem, a memory

The last two are the grid bank with its macro as a blackbox and as its behavioural model, so the bank miter keeps the cell model in multiclock mode.

The DMRS reset proof (``make mutant-proofs-long``) failed at step 2 on the first try with the enable model.
Its invariant that the request register holds no state of the other buffer followed ``dreq_buf`` in every cycle, while the register loads only with a request or in reset.
With the open gate both changed together, which hid the error.
The miter now loads its copy of the buffer with the same condition, and PDR passes.

Release 1.1's RTL
-----------------

Each figure is SBY's elapsed time for one task. The runs before the change were ``make -j4 mutant-proofs`` and ``make -j2`` of both survivor targets, and the runs after it the same targets at -j3 and -j2, except where the note says otherwise.

.. list-table::
   :header-rows: 1

   * - Miter
     - Tasks
     - Before
     - After (enable model)
   * - input interleaver
     - pick_valid, rank_valid, pick_stuck_low
     - 125, 162, 17 s (multiclock)
     - 97, 109, 14 s
   * - rate match
     - bit124, bit106
     - 27, 14 s (multiclock)
     - 48, 13 s
   * - REG walk
     - count_always, count_double
     - 13, 3 s (multiclock)
     - 15, 2 s
   * - DMRS slot start
     - abort_zero, pending_low
     - 7, 13 s (open gate)
     - 10, 23 s
   * - DMRS reset
     - product_short, pending_high
     - 10 s, 470 s in mutants-2 (open gate)
     - 11 s, 733 s
   * - register block
     - clear_inverted, clear_inverted_no_idle_clear
     - 3, 2 s (multiclock)
     - 3, 2 s (separate run)
   * - CORESET map
     - total_inverted, derive_inverted
     - 92, 24 s (multiclock)
     - 90, 16 s (separate run)
   * - DMRS state
     - state_current_low (BMC)
     - 40 s, counterexample at step 56 (multiclock)
     - 25 s, at step 28 (separate run)
   * - fill stage
     - group_low, prepare_low
     - 42, 3 s (multiclock)
     - kept on the cell model (below)
   * - grid bank
     - read_open, read_shut
     - 73, 4 s (multiclock)
     - kept on the cell model

Every must-fail copy still ends with a counterexample.
``make -j3 mutant-proofs mutant-gate-enables-bad`` took 2 min 4 s against 2 min 44 s for ``make -j4 mutant-proofs`` before, and ``make -j2 mutant-survivors-lane mutant-survivors-core`` 2 min 16 s against 2 min 37 s.
The long DMRS proof is slower, 733 s against 470 s, within the 1,200 s time-out.

In the enable model the fill proof's induction step had no answer at depth 2 after the 1,200 s time-out, nor at depths 3 and 4 after 400 s, while PDR passed in 325 s.
The fill miter therefore stayed on the cell model, where k-induction passes in 42 s.

Release 1.2's RTL
-----------------

After the hold-leg change, ``make -j4 mutant-proofs`` passes in 1 min 43 s (the two interleaver proofs 100 s each, the other tasks 1 to 24 s), and ``make mutant-proofs-long`` passes in 568 s.
``make mutant-gate-enables-bad`` refuses all five netlists.

Five survivor patches no longer apply and were retired with their targets (runs mutants-gated-core and mutants-gated-lane, sections "Retired on release 1.2's RTL").
Of what is left, ``make -j2 mutant-survivors-lane mutant-survivors-core`` first took 62 s and failed on the proof of mutant 92:

.. list-table::
   :header-rows: 1

   * - Target
     - Result on release 1.2's RTL
   * - ``mutant-proof-bank-read_open``
     - pass, 58 s
   * - ``mutant-reject-bank-read_shut``
     - counterexample, 4 s
   * - ``mutant-unit-bank-read_open``
     - fails on the copy, 21,532 passed, 4,149 failed
   * - ``mutant-proof-cfg_regs-clear_inverted_no_idle_clear``
     - **miss**, counterexample at step 1
   * - ``mutant-reject-cfg_regs-clear_inverted``
     - counterexample at step 2, 1 s
   * - ``mutant-unit-cfg_regs-clear_inverted``
     - fails on the copy, 3,181 passed, 3 failed

Sign-off's mutant check on release 1.2's RTL (e3d81e5) caught the same change as seed-2 mutant 90 with test=basic, so mutant 92 is no longer a survivor, and its proof under the bench's clears was retired (run mutants-gated-core, section "Retired on release 1.2's RTL").
Its must-fail miter and unit run stay.
Without that proof, ``make -j2 mutant-survivors-lane mutant-survivors-core`` passes in 56 s, with the other five results as in the table (the bank proof in 53 s, the copy of mutant 92 rejected at step 2).

Three assumption patches were written against the removed hold logic and were rebased to the same change on the new lines: ``coreset_map_count_late`` (the REG count moves into the later-groups branch and holds in the two first-group branches), ``lane_prep_length_two_hot`` and ``lane_prep_n128_al2`` (the same length select edits on the header register's load).
``make -j2 assumption-sim`` holds all eight assumptions in the eleven runs (13 s), and ``make assumption-sim-bad`` fails each of the eight copies on exactly its listed checks (13 s), with the counts of assumptions-1::

  lane_prep_length_two_hot (basic): BENCH PASS, failed: rate_match.selects_one_hot 747 of 8515 cycles
  coreset_map_count_late (basic): BENCH FAIL: 1068 errors, failed: rate_match.n128_regs_present 9 of 9 N = 128 offers
  lane_prep_n128_al2 (basic): BENCH FAIL: 45 errors, failed: rate_match.n128_six_regs 9 of 9 N = 128 offers
  each of 8 patched copies failed exactly its listed checks

Unit equivalence of coreset_map
-------------------------------

The unit proofs of coreset_map and lane_prep have no answer (tools/README.rst).
To look for a port difference, we ran the CORESET map unit bench once with the release 1.1 copy beside the working one on the same inputs, compared ``rb_map`` and ``done`` in every cycle after each reset, and put a reset 10 to 200 cycles into every second DCI.
Of the 300 DCIs, 150 were cut by a reset and 150 were mapped and checked (10,350 checks passed, none failed), six reset cycles fell in WALK, and no cycle differed.
That bench is not committed, and it is no proof.

Both units are now proved equal to their release copies by k-induction in SBY (tools/README.rst, section "Unit equivalence").
The miter starts both copies from the same free state and asserts every output and every register pair equal.
With Z3 at depth 2, coreset_map passes in 12 s and lane_prep in 16 s, and the copies with a load term off (``index_en`` without ``state == GEN``, ``header_en`` without ``accept``) fail in the base case at step 1, in 11 s each.
The RTL leaves entries 6 and 7 of ``multiple``, ``r_after`` and ``q_after`` undefined, and the miter reads them as 0 in both copies.
With an independent free value in each copy, the induction step fails at ``g1_m`` from a start state with ``g0_r`` at 6 or 7.
``make -j4 unit-equiv unit-equiv-bad`` passes in 2 min 56 s, with all 18 proofs and all 18 copies rejected.
After these changes ``make -j4 mutant-proofs`` passes again, in 2 min 3 s.

Not run or not checked
----------------------

- This record did not run sign-off's mutant check. Its draws on release 1.2's RTL are recorded in mutants-4, and only the result for mutant 92 is used here.
- The unit proofs of coreset_map and lane_prep read the undefined entries as 0 in both copies. That they are never read after a reset was not proved.
- The enable model's soundness rests on enables that are synchronous to the gate's clock. No miter drives an enable from another clock, and the pass does not check where ENA comes from.
- The fill miter was not run in the enable model on release 1.2's RTL, since its patches were retired.
