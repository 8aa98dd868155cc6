mutants-4: the mutant check on release 1.2's RTL
================================================

Sign-off's mutant check was run on the RTL of commit e3d81e5, in which the gated register groups lose their hold legs, with the locked testbench.
Later commits up to b85d294 leave rtl/ as it is.
Both draws ran the groups design, bench and mutants, each with its own ``--out``::

  signoff run signoff/pdcch_tx.toml -j 3 --only design,bench,mutants
  signoff run signoff/pdcch_tx.toml -j 3 --only design,bench,mutants --seed 2

Both end with design 14 of 14 and bench 16 of 16 passed, and with the mutants check passed in 622 s (default draw) and 585 s (seed 2).
Each draw took about ten minutes of wall time.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - release 1.2, default
     - 28 of 30
     - 18 of 20, 2 more proved equivalent, 1 set aside
     - 15, 26, 102, 112
   * - release 1.2, seed 2
     - 29 of 30, 1 set aside
     - 17 of 20, 1 more proved equivalent
     - 28, 94, 95, 104

Mutants that hung the bench count as caught, as in the earlier draws.
Sign-off set aside 95 of the default draw (``!last_q`` in the ingress beat store) and 25 of seed 2 (the table gate's enable at the RAM's ``ce_in``) by its rule for changes of idle RAM pins, unused reads, word order or scan mode, and drew others in their place.

Survivors
---------

Sign-off printed the eight survivors as::

  survivor 15 (all): rtl/clock_gate.sv:9: u_read.bank_ren[4] stuck at 1 at pin ENA of g_bank[4].u_bank.u_rgate.u_icg
  survivor 26 (all): rtl/dmrs_gen.sv:152: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_dmrs.pending (Yosys's $mux, pin A, bit 1 of 2)
  survivor 102 (control): rtl/lane_reg_fmt.sv:180: g_lane[0].u_lane.u_reg_fmt.u_request_gate.en stuck at 1 as the condition of 'count_left <= count_left - 7'd1;', in the logic of g_lane[0].u_lane.u_reg_fmt.count_left
  survivor 112 (control): rtl/lane_input_il.sv:180: '|step' stuck at 1, in the logic of g_lane[0].u_lane.u_code.u_input_il.pick_valid
  survivor 28 (all): rtl/lane_rate_match.sv:58: g_lane[0].u_lane.u_rate_match.cb[14] inverted in 'cb[S128] & n128', in the logic of g_lane[0].u_lane.u_rate_match.g_bit[124].shift_bit
  survivor 94 (control): rtl/coreset_map.sv:266: 'state == DERIVE' inverted as the condition of 'if (state == DERIVE) begin', in the logic of g_lane[0].u_lane.u_prep.u_map.bundles_total_next
  survivor 95 (control): rtl/lane_input_il.sv:168: g_lane[0].u_lane.u_code.u_input_il.pick_valid stuck at 1 in 'if (!rst_n) begin', in the logic of g_lane[0].u_lane.u_code.u_input_il.rank_valid
  survivor 104 (control): rtl/dmrs_gen.sv:143: u_slot_ctrl.dmrs_buf stuck at 0 in 'current == dmrs_buf', in the logic of u_dmrs.abort

Every one of them is a change that release 1.0 or 1.1 had already left, in the same file, statement and signal, and each of those has a proof of its patched unit in tests/mutants.
Only the line numbers moved, by the lines that the hold legs took with them.
We wrote no new patch or proof for them.

Three of the texts read differently from the earlier ones, so we followed them into sign-off's mutated netlist:

- Survivor 102 names the condition of the ``count_left`` decrement after ``u_request_gate.en``, where release 1.0's survivor 100 named ``u_rate_match.advance``. Both nets carry ``issue``, since ``request_en`` and ``advance`` are each assigned ``issue`` in ``lane_reg_fmt``. In the netlist the mutant's select is ORed into that one multiplexer, which is the ``reg_fmt_count_always`` change.
- Survivor 95 names the ``if (!rst_n)`` of the interleaver's pipeline, but the changed leg is the load of ``rank_valid``. Its next value becomes ``rst_n & (pick_valid | select)``, so with the mutant on, ``rank_valid`` loads 1 outside reset, which is the ``input_il_rank_valid`` change.
- Survivor 26 gives the reset leg of ``pending`` as ``{select, 1'b0}``, so ``pending`` resets to 2'b10, which is the ``dmrs_pending_high`` change.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Earlier survivor of the same change
     - Patch
     - Evidence on release 1.2's RTL
   * - 15 (default)
     - bank 4's read gate enable held high
     - release 1.1 default 15
     - ``bank_read_open``
     - proved equal, grid bank bench fails on the copy
   * - 26 (default)
     - DMRS ``pending`` resets to 2'b10
     - release 1.0 default 26, release 1.1 default 27
     - ``dmrs_pending_high``
     - DMRS bench fails on the copy (new target), and the miter proves it with the gates as enables (mutants-5)
   * - 102 (default)
     - the REG walk's count steps without an issue
     - release 1.0 default 100, release 1.1 default 108
     - ``reg_fmt_count_always``
     - proved equal under the input assumptions
   * - 112 (default)
     - ``pick_valid`` loads 1
     - release 1.0 default 109
     - ``input_il_pick_valid``
     - proved equal
   * - 28 (seed 2)
     - bit 124 of the N = 128 shift inverted
     - release 1.0 seed 2 27, release 1.1 seed 2 28
     - ``rate_match_bit124``
     - proved equal under the input assumptions
   * - 94 (seed 2)
     - ``bundles_total`` loaded in DIVIDE and held in DERIVE
     - release 1.1 seed 2 96
     - ``map_total_inverted``
     - retired, the patch does not apply (mutants-5)
   * - 95 (seed 2)
     - ``rank_valid`` loads 1
     - release 1.0 seed 2 92, release 1.1 seed 2 98
     - ``input_il_rank_valid``
     - proved equal
   * - 104 (seed 2)
     - the DMRS abort compares ``current`` with 0
     - release 1.0 seed 2 103, release 1.1 seed 2 111
     - ``dmrs_abort_zero``
     - DMRS bench fails on the copy (new target), and the miter proves it with the gates as enables (mutants-5)
   * - 12 (default, commit 7de3544)
     - the read domain's raw reset no longer reaches its output in scan mode
     - none
     - ``reset_sync_scan_reset_high``
     - proved equal with scan_mode low, synchronizer bench fails on the copy in scan mode (new target)

The records mutants-2 and mutants-gated-lane give the reasons why each change cannot reach the ports, or reaches them only through inputs that the locked bench does not make.

Proofs on release 1.2's RTL
---------------------------

Seven of the eight patches apply to release 1.2's RTL with line offsets alone.
The patch of ``map_total_inverted`` does not apply, because its context holds the defaults of ``total_bits_next`` and ``x_first_next``, which went away with the hold legs.
We first ran the existing targets for the other seven at commit b85d294, where the two DMRS miters still read a clock gate that is open on every edge.
With the hold legs gone that model loads every gated group on every edge, so the abort proof passed without meaning and the pending proof ended on one of the miter's own invariants.
The proofs now read every gate as the enable of its flops, and the targets were run again on release 1.2's RTL (mutants-5).

.. list-table::
   :header-rows: 1

   * - Target
     - Result on release 1.2's RTL
   * - ``mutant-proof-dmrs_start-abort_zero``
     - proved, gates as enables (mutants-5)
   * - ``mutant-proof-reg_fmt-count_always``
     - proved
   * - ``mutant-proof-rate_match-bit124``
     - proved
   * - ``mutant-proof-bank-read_open``
     - proved
   * - ``mutant-proof-rank_valid``
     - proved
   * - ``mutant-proof-pick_valid``
     - proved
   * - ``mutant-proofs-long`` (``pending_high``)
     - proved, gates as enables, 568 s (mutants-5)
   * - ``mutant-unit-bank-read_open``
     - grid bank bench fails on the copy (4,149 of 25,681 checks, read clock pin pulsed) and passes on the working RTL

Unit benches for 26 and 104
---------------------------

Neither change is equal to the working DMRS generator at its own ports, and the existing DMRS bench already sees both.
``make mutant-survivors-release12`` runs it on the two patched copies at one and at two lanes, and each run must fail with the named check.
CI runs it as a step of its own.

.. list-table::
   :header-rows: 1

   * - Copy
     - One lane
     - Two lanes
     - First failing check
   * - working RTL (``make unit``)
     - 8,776 passed, 0 failed
     - 17,463 passed, 0 failed
     - none
   * - ``dmrs_pending_high``
     - 8,786 passed, 1 failed
     - 17,484 passed, 1 failed
     - single start: buffer 0 ready after 34 cycles, limit 24
   * - ``dmrs_abort_zero``
     - 8,651 passed, 116 failed
     - 17,194 passed, 251 failed
     - first of two: buffer 0 ready after 34 cycles, limit 24

The target took 3 s at ``-j2``.
The same run fails, as it must, on an unchanged copy of ``dmrs_gen.sv`` (8,776 passed, 0 failed) and on the pending copy when it is given the abort copy's check.

- With ``pending`` at 2'b10 the generator runs buffer 1 as soon as reset ends, so a start of buffer 0 in the first cycles after reset waits for that run. The bench starts buffer 0 two cycles after reset. In the locked bench a start comes at least 48 cycles after the last start or reset, and a lane reads only the flag of a buffer started since reset (both are assumption checks of assumptions-1, which we did not run on release 1.2's RTL).
- With the abort tied to buffer 0, a start of buffer 1 during a buffer-0 run aborts that run, and a second start of buffer 1 during its own run no longer cuts it short. The bench starts buffer 1 two cycles after buffer 0. The locked bench never starts the generator while a run is in progress, because its starts are at least 48 cycles apart and a run takes at most 24 cycles.

So both stay survivors at the release, as they did in release 1.1, and are now caught at the unit.

Survivor 12 after the reset synchronizer's change
-------------------------------------------------

Commit 7de3544 gates the raw reset by scan_mode on a kept net (``scan_reset_n``), and the synchronizer's output takes that net in scan mode and the second flop otherwise.
The default draw of sign-off's mutant check on that RTL, with the locked testbench, left one new survivor::

  12 survived rtl/reset_sync.sv:22: u_read_reset.rst_in_n stuck at 1 in 'rst_in_n | !scan_mode', in the logic of u_read_reset.scan_reset_n

With the mutant on, the raw reset can no longer assert the read domain's reset in scan mode.
The locked testbench holds scan_mode low throughout, and there the output comes from the second flop, so the change cannot reach it.
The patch ``reset_sync_scan_reset_high`` ties the raw reset of the OR to 1.
It changes the module, so every instance of the synchronizer (core, APB and read domains) takes the change, where sign-off's mutant touched only ``u_read_reset``.
At the unit the two are the same change.

The miter runs the patched copy beside the working unit, both from one free state of their two flops, and compares ``rst_out_n``.
With scan_mode held low, k-induction proves the copies equal for every input sequence, and the induction closes at step 2.
The same miter with scan_mode free must end with a counterexample, and it fails at step 0 (scan_mode high, raw reset low).
The new synchronizer bench checks every cycle that in functional mode the output follows the raw reset two clocks later on both edges and does not move between edges, and that in scan mode it equals the raw reset at once on both edges.
It runs in ``make unit`` and, on the patched copy, in ``make mutant-survivors-release12``, which must see it fail with the check named below.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - synchronizer bench, working RTL (``make unit``)
     - 841 passed, 0 failed
     - under 1 s
   * - synchronizer bench, ``reset_sync_scan_reset_high``
     - 645 passed, 196 failed
     - under 1 s
   * - ``mutant-proof-reset_sync-scan_reset_high``
     - proved (PASS, rc 0)
     - under 1 s
   * - ``mutant-reject-reset_sync-scan_reset_high_scan_free``
     - counterexample (FAIL, rc 2)
     - under 1 s

The first failing check on the copy reads::

  FAIL 202576: scan mode, raw reset asserted while the clock is high: output 1, raw reset 0

``make -j2 mutant-survivors-release12`` with all its runs took about 5 s of wall time, and ``make unit`` took 11 s for its 14 benches.
Each new check was also seen failing on a bad input:

- The proof target fails (rc 2) on a copy whose functional output takes the first flop.
- The must-fail target fails on an unchanged copy, since the miter then passes.
- The unit target fails on an unchanged copy of ``reset_sync.sv`` (841 passed, 0 failed).
- Run by hand, the bench fails on copies whose functional output takes the first flop (218 failed), passes the raw reset's assertion straight through (107 failed) or moves with the raw reset between edges (30 failed), and on a copy whose scan output waits for the flops to release (108 failed).

So 12 stays a survivor at the release and is caught at the unit.

Draws on the final RTL
----------------------

The reset synchronizer's change moves the draws, so both were run again on the final RTL: the default draw inside the closing run of area-1 (``make signoff`` at 45f5023) and seed 2 on its own (``signoff run signoff/pdcch_tx.toml -j 3 --only design,bench,mutants --seed 2`` at c10caa1, whose rtl/ is the same).

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - final RTL, default
     - 27 of 30
     - 18 of 20, 2 more proved equivalent, 1 set aside
     - 12, 16, 26, 102, 112
   * - final RTL, seed 2
     - 28 of 30, 1 set aside
     - 17 of 20, 1 more proved equivalent
     - 20, 28, 94, 95, 104

Survivor 16 of the default draw is the change of 15 above (bank 4's read gate enable held high), drawn under another number.
Seed 2 drew one new survivor::

  20 survived rtl/reset_sync.sv:23: u_apb_reset.scan_reset_n stuck at 1 in 'scan_mode ? scan_reset_n : stage2_n', in the logic of u_apb_reset.rst_out_n

Holding ``scan_reset_n`` at 1 gives the synchronizer the same function as holding the raw reset of its OR at 1, so the patch, proof and bench of survivor 12 cover it at the unit.
Both draws stay within their bars.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.1
     - Release 1.2
   * - Default, all modules
     - 27 of 30
     - 28 of 30
   * - Default, control
     - 19 of 20
     - 18 of 20
   * - Seed 2, all modules
     - 29 of 30
     - 29 of 30
   * - Seed 2, control
     - 15 of 20
     - 17 of 20

Release 1.1's two seed-2 survivors that a unit bench could see but the locked bench could not (92 and 108) are gone.
Release 1.1's survivor 92 of seed 2, the inverted clear term of drop counter 4, is drawn again as 90 and caught by the basic run.
Without the hold leg, a counter whose gate opens in a cycle without a clear or a drop loads its incremented value, and the basic run reads it.
For the same reason release 1.1's default mutant 106, which sign-off had proved equivalent, is drawn again as default 101 (``g_drop[1].cleared`` stuck at 1) and caught by the reset_all run.
Release 1.1's survivor 108 of seed 2 sat in the next value of a stored DMRS state, a statement that went away with the hold legs, so it cannot be drawn again.
The default draw's control count falls by one because 112 is drawn there as well as the REG count change.
mutants-3 notes that release 1.0's 109, the same change as 112, was caught in both release 1.1 draws.
The ``pick_valid`` proof passes on release 1.1's RTL (b38d329) too, in 163 s, so that change cannot reach the interleaver's ports in either release, and we do not know which form of it those draws caught.

Not done
--------

- The proof of 94 and its CORESET map bench were retired, since its patch does not apply to release 1.2's RTL, so 94 rests on sign-off's draw alone.
- Only survivors 26, 95 and 102 were followed into sign-off's mutated netlist. The other five were matched by their text.
- Of the draws on the RTL after the reset synchronizer's change (commit 7de3544), only survivor 12 of the default draw is recorded here. Its counts and the seed 2 draw on that RTL are not.
- The synchronizer proof covers the unit alone. That scan_mode is low at every instance in functional mode was not proved.
