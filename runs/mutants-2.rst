mutants-2: survivors of the seed-2 draw and of the default draw
================================================================

The mutant check of sign-off was run again with ``--seed 2`` (groups design, bench and mutants) on the bench of commit 194253e.
It passed its bars but left seven survivors, three in the draw over all modules and four in the control draw.
The default draw had left three more (26, 100 and 109), which the last full sign-off carried as survivors.
Three of the seed-2 survivors read::

  note: survivor 0 (all): rtl/slot_ctrl.sv:138: 'opening && start_buf == 1'(b)' stuck at 0 as the condition of 'dropped[b] <= '0;', in the logic of u_slot_ctrl.dropped
  note: survivor 30 (all): rtl/slot_ctrl.sv:145: the value after 'if (close && close_buf == 1'(b)) begin' stuck at 1, in the logic of u_slot_ctrl.by_last
  note: survivor 102 (control): rtl/cfg_regs.sv:251: u_cfg.drop_count[77] stuck at 0 in 'drop_count[i] <= drop_count[i] + 16'd1;', in the logic of u_cfg.drop_count (Yosys's $mux, pin A, bit 13 of 16)

Each survivor got either a bench test, an induction proof of the mutated module beside the unchanged one, or a written reason why it cannot be seen at the ports with one lane.
The RTL is unchanged.

Causes and fixes
----------------

Mutants 0 and 30 sit inside the generate loop over the two buffers, and the check's text does not say which buffer.
We ran patched copies of the RTL in the bench to find out.
A copy without the clear on either buffer fails the errors and config runs on buffer 0 alone, so mutant 0 is the buffer-1 form, and no slot with drops on buffer 1 was ever followed by another slot there.
Mutant 30 is the buffer-0 form, since no even slot was ever closed by the first descriptor of a later slot.
Mutant 102 shows only after 8,193 drops by check 4, and the bench had one.

The errors run now ends with three more slots after the saturated slot 7.
Slot 9 takes two DCIs on buffer 1 and is closed by the first descriptor of slot 10, which then takes 8,200 DCIs on the disabled CORESET 2 and is closed by the marker of slot 11.
The three mutants fail as follows::

  mutant 0:   buffer 1 status word 0x80ff0209, expected 0x80000209
  mutant 30:  buffer 0 status word 0x81ff010a, expected 0x80ff010a
  mutant 102: APB read of 0x050 returned 0x00000009, expected 0x00002009

Mutant 95 inverts one bit of the write mask of the active set at slot start.
When a CORESET of buffer 1 is enabled with a duration of 0, the write that zeroes its CCE count also clears group 15 of CORESET 2.
No run had a CORESET enabled at zero duration.
The config run now adds slots 7 and 8 with CORESETs 0 and 1 at zero duration and CORESET 2 over groups 10 to 21, and mutant 95 leaves RBs 90 to 95 of slot 7 empty::

  buffer 1 slot 7 symbol 0 RB 90 (word 45): read 0x00000000, expected 0xcc9453ee

Mutants 92 and 109 set a valid flag of the input interleaver's pipeline for good.
The flags only gate the write pointer and the c' register's clock gate, and the counts behind them are zero whenever no group is in flight, so nothing changes once the three stages without reset have been flushed.
``tests/mutants/`` places the unchanged ``lane_input_il`` and the patched copy side by side and proves by k-induction (24 solver steps, 12 clock cycles) that ``done`` and ``cprime`` never differ.
Both designs start from zeros, and every reset pulse lasts at least four cycles, which the 40 ns minimum of rst_n more than covers.
``make mutant-proofs`` runs both proofs and the stuck-at-0 form of ``pick_valid``, which must end with a counterexample::

  [sby_pick_valid] summary: successful proof by k-induction.
  [sby_rank_valid] summary: successful proof by k-induction.
  [sby_pick_stuck_low] summary: engine_0 (smtbmc yices) returned FAIL for basecase

We tried the equivalence checker first.
With mutant 109's RTL as the reference against the synthesized netlist, the same job as ``make equiv`` had no answer after 1,740 s with one point still open, and we stopped it.
On ``lane_input_il`` synthesized alone it gave no answer (exit 2) when its 430 s search share ran out.
The induction proof takes two minutes for each mutant.

The four survivors that we had only argued for (26, 100, 27 and 103) now have miters of their own.
We looked first for a bench case within the interface document's rules and found none, since each change shows only in a state that one lane never reaches: a seventh shift after an N = 128 load, a slot start during a DMRS run, a running REG walk that does not issue, or a lane that reads a buffer's DMRS flag before its first slot.
Each miter holds the smallest group of unchanged units that we could make the equality hold on, and each assumption on that group's inputs is written in the miter beside its reason.
As before, both copies start from zeros and reset may come in any cycle.

- For 103 the group is slot control, the grid writer and both DMRS generators, with every input of the group free and no assumption. The proof also shows that a DMRS start comes at least 48 cycles after the last start or reset, because the 52-row clear of the grid lies between two starts, so a start never meets a running generator and the abort branch is never taken.
- For 27 the REG walk drives both circular buffers. The changed bit enters at position 124 and moves down 18 places with each shift, so it would reach the read window at the seventh shift. The walk shifts the buffer once for each REG, and we assume that the preparation's selects are one-hot and that N = 128 comes only with an AL 1 DCI, whose REGs per symbol times the duration are at most six (one CCE).
- For 100 the REG walk runs beside its patched copy. The proof shows that the REG queue never holds more than 14 entries with one lane, so it never fills and a running walk issues in every cycle. We assume that ``reg_ready`` is the grid writer's one-lane ready, a flop that reset clears and that is high in every other cycle, and that the DMRS flag of the running DCI's buffer is high. That flag falls only when the buffer's next slot starts, after every DCI of this slot has been written, and the first DCI of a slot needs about 170 cycles to reach the back stage against the 23 of the DMRS run (pdcch_tx plan, Slot latency).
- For 26 the group is both DMRS generators, with two assumptions. Starts come at least 48 cycles after the last start or reset, which the proof of 103 shows. A lane requests states, and reads a buffer's DMRS flag, only for its own DCI's buffer, whose slot has started since reset, and it requests only while that flag is high. The ready flag of a buffer is compared from its first start after reset on, because the lane does not read it before. k-induction did not converge here (below), so this proof runs by PDR.

Each miter has a second patched copy that changes the outputs and must end with a counterexample on them, so that every miter is seen to fail once.
The copies are bit 106 of the same shift, which shows after exactly six shifts, pending flags that reset to 2'b01, a REG count that steps by two, and a multiplication that stops one step early::

  [sby_bit124] summary: successful proof by k-induction.
  [sby_abort_zero] summary: successful proof by k-induction.
  [sby_count_always] summary: successful proof by k-induction.
  [sby_pending_high] summary: engine_0 (abc pdr) returned PASS
  [sby_bit106] summary: engine_0 (smtbmc yices) returned FAIL for basecase
  [sby_pending_low] summary: engine_0 (smtbmc yices) returned FAIL for basecase
  [sby_count_double] summary: engine_0 (smtbmc yices) returned FAIL for basecase
  [sby_product_short] summary: engine_0 (smtbmc yices) returned FAIL for basecase

``make mutant-proofs`` now runs five proofs and five must-fail copies in 5 min 53 s to 7 min 31 s, in two runs beside the long proof or another run.
The proof of 103 runs on z3, that of 26 on PDR and every other run on yices, and none of them covers a 64-bit sum.

Yices stalled on both DMRS miters.
Every equality of the two jump pipelines passes through the 31 x 31 XOR matrices, and the 103 proof hung for 20 minutes in its induction step until we stated every register of both copies as equal and moved it to z3, which closes it in 15 s.
The 26 miter needs its equalities under conditions, since the patched copy's run after reset leaves its data registers and the states of buffer 1 different until the first start.
The control part alone (run flags, counters, pending and ready) passes k-induction at depth 2 in seconds.
With the data path added, k-induction at depth 2 gave no answer within 5 minutes on yices and 8 minutes on z3, and a bounded check on yices stalled at step 35, where we stopped it.
ABC's PDR proves the whole miter with all its invariants in 470 to 478 s (447 s in a first run), too long for a CI step, so it has its own target, ``make mutant-proofs-long``.
PDR is not k-induction, but it ends only with an inductive invariant, so its pass is a proof for every depth.

Mutants that stay unproved
--------------------------

No survivor of the two draws is left without a test or a proof.
Three of the new proofs rest on assumptions that we argued from the RTL and the plan but did not prove:

- 27 takes N = 128 only with at most six REGs. This rests on the preparation (``lane_prep`` gives N = 128 for ``al_code`` 0 alone) and on the CORESET map giving one CCE of six REGs.
- 100 takes the DMRS flag of a running DCI's buffer as high. This rests on the slot sequence and on the latency figures of the plan, and no committed check covers it.
- 26 takes lanes to request and read only buffers whose slot has started since reset. This rests on the slot sequence in the ingress and slot control.

We checked the two lane assumptions once in simulation.
The eleven bench runs were built in Verilator with a probe bound into the REG walk, which we did not commit.
Over 773 DCIs taken and 19,999 cycles in which the walk ran, it never ran without issuing, and at every take the DMRS flag of the DCI's buffer was high and had been high for at least 102 cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Seed
     - Place and change
     - Answer
     - Evidence
   * - 0
     - 2
     - ``slot_ctrl.sv:138``, buffer 1's dropped field not cleared at slot start
     - Test
     - caught by test=errors
   * - 30
     - 2
     - ``slot_ctrl.sv:145``, buffer 0's bit 24 set when a later slot closes it
     - Test
     - caught by test=errors
   * - 102
     - 2
     - ``cfg_regs.sv:251``, bit 13 of DROP_CORESET lost in the increment
     - Test
     - caught by test=errors
   * - 95
     - 2
     - ``slot_ctrl.sv:271``, mask bit 563 of the active sets in the CCE count write
     - Test
     - caught by test=config
   * - 92
     - 2
     - ``lane_input_il.sv:163``, ``rank_valid`` loads 1
     - Proved
     - ``make mutant-proof-rank_valid``, k-induction passes
   * - 109
     - default
     - ``lane_input_il.sv:175``, ``pick_valid`` loads 1
     - Proved
     - ``make mutant-proof-pick_valid``, k-induction passes
   * - 27
     - 2
     - ``lane_rate_match.sv:57``, bit 124 of the N = 128 shift inverted
     - Proved, with assumptions
     - ``make mutant-proof-rate_match-bit124``, k-induction passes (22 s)
   * - 103
     - 2
     - ``dmrs_gen.sv:142``, abort compares ``current`` with 0
     - Proved
     - ``make mutant-proof-dmrs_start-abort_zero``, k-induction passes (15 s)
   * - 26
     - default
     - ``dmrs_gen.sv:151``, ``pending`` resets to 2'b10
     - Proved, with assumptions
     - ``make mutant-proofs-long``, PDR passes (470 s)
   * - 100
     - default
     - ``lane_reg_fmt.sv:164``, ``count_left`` decrements without ``issue``
     - Proved, with assumptions
     - ``make mutant-proof-reg_fmt-count_always``, k-induction passes (21 s)

Before and after, from our sign-off runs of the function groups (after: bench of commit abee3fb):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Seed 2, all modules
     - 27 of 30 caught, 1 set aside
     - 29 of 30 caught, 1 set aside
   * - Seed 2, control
     - 16 of 20 caught, 2 proved equivalent
     - 18 of 20 caught, 2 proved equivalent
   * - Default draw, all modules
     - 29 of 30 caught
     - 29 of 30 caught
   * - Default draw, control
     - 18 of 20 caught, 2 proved equivalent
     - 18 of 20 caught, 2 proved equivalent
   * - Coverage, lines and branches
     - 99.2%, 98.8%
     - 99.2%, 98.8% (1,617 of 1,630 lines, 595 of 602 branches)
   * - Bench, all eleven runs in Verilator
     - 13.4 s (sign-off run C)
     - 11.5 s
   * - errors run, simulated time
     - 108 us
     - 149 us
   * - FIGURE slot_cycles, dci_interval_cycles
     - 3,304, 96
     - 3,304, 96

The bench times are wall times on a shared machine, so they move with its load.
Every run also passes in the simulator, where slot_cycles reads 3,301.
The default draw still lists 26, 100 and 109, since the check does not read our proofs.

Not run or not checked
----------------------

- Gate-level simulation was not run with the longer errors run, which adds about 41 us of simulated time to each of its eight netlist runs.
- We did not run the mutant check again. It still lists 26, 27, 100 and 103 as survivors, since it does not read our proofs, and we did not read its table of mutants. Each patch in ``tests/mutants/`` is the change as the check's one-line text describes it, and a different encoding of the same change would need its own run.
- The assumptions of the 27, 100 and 26 proofs are argued above and not proved. The probe run above checked the lane assumptions once, and no committed bench check covers them.
- All proofs start from zeros, as the check's own analysis does. The interleaver proofs also take reset pulses of at least four cycles.
- The 26 proof runs only in ``make mutant-proofs-long``, outside CI. ``make mutant-proofs`` in CI runs the other five proofs and all five must-fail copies.
