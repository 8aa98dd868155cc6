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

Mutants that stay unproved
--------------------------

Mutants 26, 100, 27 and 103 change a module's outputs, but only in states that the rest of the block never produces with one lane.
We found no test for them and have no proof at the ports, so they remain survivors:

- 26 resets ``pending`` of ``dmrs_gen`` to 2'b10, so every core reset starts a DMRS run for buffer 1 from the all-zero active set. The run ends 23 cycles later with ``dmrs_ready[1]`` high. No slot can start that soon, because the first descriptor and the 52-cycle clear come first. The first slot on buffer 1 clears the flag and reloads every state of the buffer before any lane asks for them.
- 100 decrements ``count_left`` in ``lane_reg_fmt`` in every cycle in which a running lane does not issue. With one lane the grid writer keeps ``reg_ready`` high, the REG queue only holds the 12-cycle DMRS round trip, below the 15 entries that stop issue, and a DCI reaches the REG walk well after its buffer's DMRS states are ready, so a running lane always issues.
- 27 inverts the bit that the N = 128 shift brings from position 14 to position 124. An AL1 DCI reads six 18-bit words, after zero to five shifts, and the bit would reach the read window only after the seventh shift. The next load overwrites the whole buffer.
- 103 compares the buffer of a DMRS abort with 0 instead of ``dmrs_buf``. An abort needs a slot start while the DMRS generator is busy, and two slot starts are at least 55 cycles apart against a 23-cycle run. No run of the bench reaches the abort branch (``dmrs_gen.sv:200``), which coverage lists as uncovered.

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
     - Open, argued
     - read window of AL1 above
   * - 103
     - 2
     - ``dmrs_gen.sv:142``, abort compares ``current`` with 0
     - Open, argued
     - abort branch uncovered in every run
   * - 26
     - default
     - ``dmrs_gen.sv:151``, ``pending`` resets to 2'b10
     - Open, argued
     - timing of the first slot start above
   * - 100
     - default
     - ``lane_reg_fmt.sv:164``, ``count_left`` decrements without ``issue``
     - Open, argued
     - one lane never stalls above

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
- Mutants 26, 100, 27 and 103 have neither a test nor a proof. Each argument above rests on one lane.
- The induction proofs cover the input interleaver alone, from a start of zeros and with reset pulses of at least four cycles.
