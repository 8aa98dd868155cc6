mutants-gated-lane: survivors of the gated RTL in the grid bank, the fill stage and the CORESET map
===================================================================================================

Sign-off's mutant check ran on the gated RTL of release 1.1 in the default draw and with ``--seed 2``, and both draws pass their bars.
This record covers three survivors, two from the default draw and one from the seed-2 control draw.
Sign-off printed them as::

  survivor 15 (all): rtl/clock_gate.sv:9: u_read.bank_ren[4] stuck at 1 at pin ENA of g_bank[4].u_bank.u_rgate.u_icg
  survivor 18 (all): rtl/lane_fill.sv:143: g_lane[0].u_lane.u_code.u_fill.group_valid stuck at 0 in 'prepare || split_valid || group_valid', in the logic of g_lane[0].u_lane.u_code.u_fill.info_shift_next
  survivor 96 (control): rtl/coreset_map.sv:298: 'state == DERIVE' inverted as the condition of 'if (state == DERIVE) begin', in the logic of g_lane[0].u_lane.u_prep.u_map.bundles_total_next

All three are output-neutral, and each has a miter proof of its patched unit beside the unchanged one.
Mutants 15 and 96 also have a unit test that passes on the RTL and fails on the patched copy.
Mutant 18 changes no register value in any state that reset reaches, so no bench can see it.
The RTL and the locked testbench are unchanged.

Causes
------

Mutant 15 holds the enable of bank 4's read clock gate high, so the macro's read clock pulses on every rd_clk edge.
The macro loads ``rdata`` only on an edge with ``ren_in`` high, and the gate's latch holds exactly that ``ren`` at the edge, so the loads and the data are the same.
Only the read clock's power changes.
The gating checks of ``make gating-sim`` judge a gate only in cycles with its enable low, so they would not flag it either (we did not run them on this copy).

Mutant 18 drops ``group_valid`` from the condition that shifts the fill stage's 512-bit info register.
The register is loaded at ``start`` together with a count of 32 groups, and each of the 32 prepare cycles shifts out 16 bits, so it holds zeros once the last group is prepared.
The only cycle in which ``group_valid`` alone is high is the second drain cycle after the last group, where a shift by 16 leaves the zeros as they are.
A restart or a reset reloads or stops the count with the register, so no reachable state breaks this.

Mutant 96 inverts the select of the ``bundles_total`` assignment only, as the check's text says, and the other three assignments under the same ``if`` keep theirs.
The copy holds its divisor in the DERIVE cycle and loads N_REG / L in every DIVIDE cycle and in reset (the divide gate is open in DERIVE, DIVIDE and reset), so its divisor is stale in DIVIDE step 0, the first step that reads it.
In that step the remainder is zero and the top bit of the shift is zero, because the shift is nine bits wide, so the trial value is zero and the step gives a remainder of zero with either divisor.
The stale divisor also reaches ``shift_minus_total`` and the wrapped sums of the index pipeline, but those are loaded again from the right divisor before GEN, and no index is valid before GEN.

Patches
-------

Every bank instance is the same ``grid_bank``, and the patched ``clock_gate`` is bound to the read gate (``u_rgate``) of one bank copy only, in the miter and in the unit run.
The write gate keeps the unchanged cell.
The patch of mutant 96 swaps the two values of the ``bundles_total_next`` assignment (lines 294 and 299), which inverts that one select.
A one-line edit of line 298 would invert the whole branch, and that form is the miter's must-fail copy.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Patch
     - Change
     - Must-fail copy of the same miter
   * - 15
     - ``bank_read_open``
     - ``.ENA (1'b1)`` in ``clock_gate``, read gate of the bank
     - ``bank_read_shut``, ``.ENA (1'b0)``
   * - 18
     - ``fill_group_low``
     - ``prepare || split_valid || 1'b0`` at line 143
     - ``fill_prepare_low``, ``1'b0 || split_valid || group_valid``
   * - 96
     - ``map_total_inverted``
     - ``bundles_total_next`` gets the product outside DERIVE and holds in it
     - ``map_derive_inverted``, ``if (state != DERIVE)`` at line 298

Proofs
------

All three miters run the unit behind the real clock gate cell in multiclock mode, since the open gate model of the DMRS proofs would open the bank's read gate in both copies.
``scan_en`` is held low, and every other input is free.
The fill and map miters start from zeros and take any reset at any cycle.
The bank miter starts from free macro contents, taken as equal in both copies until the first write clock edge, and its two clocks are free inputs.

- ``bank_miter`` compares ``rdata`` and all 128 rows of both macros. k-induction passes at depth 2 on z3 in 57 s.
- ``fill_miter`` compares the outputs and every register of both copies, and the shift register's next value as well. The invariants state that the bits above the groups still to prepare are zero, and that the register is zero in both drain cycles. k-induction passes at depth 4 (two cycles) on Yices in 47 s.
- ``map_miter`` compares the outputs and every register but the divisor and what is derived from it, which must agree from DIVIDE step 1, 2, 3 or 4 on. The invariants bound the sequencer's step, the interleaver rows and the indices of the six-entry tables, state that the first DIVIDE step starts from a zero remainder and a zero top shift bit, and tie each index stage's valid flags to GEN and the FLUSH steps. k-induction passes at depth 4 on Yices in 91 s.

::

  [sby_read_open] summary: engine_0 (smtbmc z3) returned pass for induction
  [sby_group_low] summary: successful proof by k-induction.
  [sby_total_inverted] summary: successful proof by k-induction.
  [sby_read_shut] summary: engine_0 (smtbmc yices) returned FAIL for basecase
  [sby_prepare_low] summary: engine_0 (smtbmc yices) returned FAIL for basecase
  [sby_derive_inverted] summary: engine_0 (smtbmc yices) returned FAIL for basecase

The must-fail copies end as follows:

- ``read_shut``, step 1: ``ren`` high while the read clock is low, then a read clock edge. The RTL loads the row and the copy keeps ``rdata``.
- ``prepare_low``, step 8: a start and two prepare cycles, in which the copy shifts the info register once where the RTL shifts it twice. ``out_bits`` differs in the fourth cycle.
- ``derive_inverted``, step 40: a start, and 20 cycles later, in the DRAIN cycle, ``reg_count`` and the first group differ (4 REGs at RB 264 in the copy, none in the RTL).

No proof covers an add wider than 13 bits.
Some first attempts did not end:

- The bank miter with the macros mapped to flops ran for 20 minutes on Yices without an induction answer, and PDR on that form had none after 15 minutes. With the memories kept as arrays, Yices had no induction answer after 15 minutes, while z3 passed at depth 4 in 6 min 8 s and at depth 2 in under a minute.
- The first fill invariant shifted the 512-bit register by 16 times the group count, and Yices had no induction answer after 15 minutes. Stated group by group it passes in under a minute.
- The map miter gave three induction counterexamples from unreachable states before the range invariants above were added.

Unit tests
----------

- ``grid_bank_tb`` (new) drives one bank on two unrelated clocks. It loads all rows, then writes random rows with random halves and gaps while it reads the other half of the bank. In every cycle each macro clock pin must pulse exactly when its enable was high at the edge, or in every cycle during scan shift, and ``rdata`` must hold between reads.
- ``coreset_map_tb`` (new) maps 300 DCIs on random plain and interleaved CORESETs, with a reset inside every 25th. It compares the RB map, REG count, first group and later groups with the model's CCE-to-REG mapping. In every DIVIDE cycle the divisor ``bundles_total`` must equal N_REG / L of the DCI being mapped, because the divisions read it in every step.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Patched copy
     - First failing check on the copy
   * - ``grid_bank_tb``
     - 25,681 passed, 0 failed
     - 21,532 passed, 4,149 failed
     - read clock pin pulsed, expected none (first read clock cycle)
   * - ``coreset_map_tb``
     - 17,077 passed, 0 failed
     - 16,781 passed, 296 failed
     - N_REG / L x in DIVIDE step 0, expected 18 (first DCI after reset)

On the copy of mutant 96 every failure is the divisor check, and the RB maps all match.
``make unit`` passes all 13 benches, each in about a second.

Results
-------

``make mutant-survivors-lane`` runs the three proofs, the three must-fail miters and the two unit runs on the patched copies, in 3 min 56 s, one at a time.
A unit run passes only when the bench ends with its summary, some checks fail, and one of them is the check written for the mutant.
We ran the map unit target once on a copy whose patch changed only a comment, and it failed there with 17,077 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - Proof
     - Unit test
   * - 15, ``clock_gate.sv:9``, bank 4's read gate
     - survivor
     - equal, k-induction depth 2 (smtbmc z3, 57 s)
     - ``mutant-unit-bank-read_open``, fails on the copy
   * - 18, ``lane_fill.sv:143``
     - survivor
     - equal, k-induction depth 4 (smtbmc yices, 47 s)
     - none possible (no register differs)
   * - 96, ``coreset_map.sv:298``, ``bundles_total`` only
     - survivor
     - equal, k-induction depth 4 (smtbmc yices, 91 s)
     - ``mutant-unit-map-total_inverted``, fails on the copy

Not run or not checked
----------------------

- We did not run the mutant check again, so all three stay on its list. The unit benches are not sign-off benches and do not count toward its bars.
- Mutant 18 has no unit test, since the proof shows that no register or next value differs from reset on.
- The patches follow the check's text, and the select of mutant 96 was encoded as a swap of two values. A different encoding of the same change would need its own run.
- The bank proof covers one bank with its write side free. It does not cover the other banks or the read pipeline, which the patch does not touch.
- ``make mutant-survivors-lane`` is not in the landing checks (``scripts/ci.sh``), and the new benches were run in the simulator of ``make unit`` only, not in Verilator.

Retired on release 1.2's RTL
----------------------------

Release 1.2 takes the hold leg out of every gated group that has one, and two of the three patches here no longer apply to the lines they change.

- ``fill_group_low.patch`` (mutant 18) and its must-fail copy ``fill_prepare_low.patch`` edit the condition ``prepare || split_valid || group_valid`` that chose between a shift and the hold value of ``info_shift``. That condition was the hold leg, and the register now loads ``start ? info : info_shift >> 16`` whenever its gate opens, so both hunks fail at line 140.
- ``map_total_inverted.patch`` (mutant 96) and its must-fail copy ``map_derive_inverted.patch`` carry the hold defaults of ``total_bits_next`` and ``x_first_next`` as context, and both defaults are gone, so the hunks fail at lines 291 and 295. The ``if (state == DERIVE)`` that mutant 96 inverts is still there, with ``bundles_total_next`` held by its default in the other states.

The targets ``mutant-proof-fill-group_low``, ``mutant-reject-fill-prepare_low``, ``mutant-proof-map-total_inverted``, ``mutant-reject-map-derive_inverted`` and ``mutant-unit-map-total_inverted`` were taken off the lists, and the four patches, both miters, their SBY files and ``global_clock.v``, which only they used, were removed.
Sign-off's mutant check on the new RTL draws the mutants of these lines again.
The bank proof of mutant 15, its must-fail copy and its unit run still pass on the new RTL, since neither the bank nor the clock gate changed.
