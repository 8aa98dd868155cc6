mutants-gated-core: survivors of the gated RTL in the configuration registers and the DMRS generator
====================================================================================================

Sign-off's mutant check ran on the gated RTL of release 1.1 in the default draw and with ``--seed 2``, and both draws pass their bars.
This record covers the two survivors of the seed-2 control draw that sit in the configuration registers and in the DMRS state store.
Sign-off printed them as::

  survivor 92 (control): rtl/cfg_regs.sv:417: u_cfg.g_drop[4].cleared inverted in 'cleared || counted', in the logic of u_cfg.g_drop[4].drop_count_en
  survivor 108 (control): rtl/dmrs_gen.sv:358: u_dmrs.current stuck at 0 in 'current == 1'(B)', in the logic of u_dmrs.g_state[1].x2_state_next

Neither mutant is output-neutral at the ports of its unit, so each miter must end with a counterexample.
Each also has a unit test that passes on the RTL and fails on the patched copy.
The RTL and the locked testbench are unchanged.

Causes
------

Mutant 92 turns the gate enable of drop counter 4 (DROP_CORESET) into ``!cleared || counted || !rst_n``.
The gate now opens in every cycle without a write of that counter, which costs power but changes nothing, since the next value is then the count or the count plus a drop.
It closes on a write that comes without a counted check-4 drop, so the clear of a non-zero counter is lost.
The testbench clears DROP_FRAMING and DROP_FIELD in the errors run but never writes DROP_CORESET, although the same run counts 8,200 check-4 drops.

Mutant 108 sits in the generate loop over the 18 stored states, and ``g_state[1]`` is entry 1, so B is 0 and the state is buffer 0, CORESET 0, symbol 1.
With ``current`` read as 0 the comparison always holds for buffer 0, and the entry's next value becomes ``load_state`` in load step 1 of every run, buffer 1's included.
The entry's clock gate still opens only in its own load step with ``current`` at 0, or in reset.
In a buffer-1 run the gate is closed at load step 1, so the wrong next value never reaches the flop, and every state of both buffers comes out right in the testbench.
The one way through is reset, because the gate is open while ``rst_n`` is low and ``load_step`` is cleared only at that reset's first edge.
A reset whose first cycle falls in load step 1 of a buffer-1 run therefore writes buffer 1's CORESET 0, symbol 1 state into buffer 0.
At the top level this stays hidden, because reset clears both DMRS flags and a lane requests a buffer's states only while its flag is high, after a finished run that has loaded the entry again.

The gating checks of ``make gating-sim`` report mutant 108 in the first buffer-1 run.
We ran the basic run once with the patched copy and the gating checks bound in, and the testbench passed while the check failed::

  GATING FAIL at 15285.725 ns: dmrs.x2_state in pdcch_tx_tb.dut.u_dmrs.u_state_checks.g_state[1].u_check_x2_state loads 3a328ea6 over 03056529 with its gate closed
  BENCH PASS

Sign-off runs the testbench without these checks.

Proofs
------

Both miters place the unchanged unit beside its patched copy behind the real clock gate cell model, in multiclock mode as for ``reg_fmt``.
The open clock gate of the existing DMRS proofs cannot serve here, since it loads every next value on every edge.
With it, mutant 92 would pass as equal and mutant 108 would differ in every buffer-1 run.
Both copies start from zeros, and ``scan_en`` is held low.

- ``cfg_regs_miter`` compares every output of ``cfg_regs`` with two lanes. With free inputs (task ``clear_inverted``) the solver finds a difference at step 6, in three cycles: a check-4 drop, then a write of DROP_CORESET (0x050) without one, then a read of 0x050, which returns 0x00000000 from the RTL and 0x00000001 from the copy.
- The same miter with one assumption (task ``clear_inverted_no_idle_clear``) passes by k-induction at depth 4 (two cycles). The assumption is that a write of DROP_CORESET finds counter 4 at zero or comes with a check-4 drop that is counted, as every such write in the testbench does. We ran this task once on a copy whose counter 4 steps by two, and it ended with a counterexample in the base case, so the assumption does not make it pass by itself.
- ``dmrs_state_miter`` compares ``dmrs_bits`` and ``dmrs_ready`` of ``dmrs_gen`` with one lane. Its difference comes at step 56, 28 cycles in, which is as early as the timing of a run allows: a start of buffer 1 in cycle 0, reset in cycle 15 (load step 1 of that run), a request of buffer 0, CORESET 0, symbol 1 at RB 262 in cycle 16, and 12 cycles later ``dmrs_bits`` reads 001001 from the RTL and 000100 from the copy.

The DMRS search did not finish with every input free.
Yices stalled at step 52 and was stopped by the 20-minute time-out, ABC's bmc3 had reached step 41 after 8 minutes, and Yices with steps 0 to 54 skipped spent more than 5 minutes on step 55 without an answer.
The task ``state_current_low`` therefore holds both active sets and slots at zero and skips the assertions of steps 0 to 54.
Both only narrow the search, and its counterexample is a counterexample of the unit with free inputs.
It ends at step 56 in 50 s.

We also tried to prove the DMRS copy equal under the lane assumption of the proof of mutant 26, that a lane requests a buffer's states only while its DMRS flag is high.
ABC's PDR had no answer after 30 minutes, and we stopped it.
k-induction with stated invariants (every register alike but entry 1 and the jump stages, entry 1 alike while buffer 0's flag is high or from load step 2 of a buffer-0 run, each stage alike while its valid is high) passed its base case in 3 s.
Its induction step had no answer after 7 minutes on z3 at depth 6 or after 3 minutes on Yices at depth 4, and we stopped both.
Neither attempt is committed.

Unit tests
----------

- The APB bench (``apb_tb``) now clears every drop counter from a count, with no drop in the cycle of the write, and reads it back. It also counts the pulses of each counter's gated clock and checks them against the loads in every cycle from the end of the first reset: a pulse exactly in the cycles with a counted drop, a write of that counter, or reset.
- The DMRS bench (``dmrs_gen_tb``) now sweeps a two-cycle reset over the first 24 cycles of each buffer's run, and after each reset it requests all nine states of the other buffer, which was loaded before the sweep and must hold its states through the reset.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Patched copy
     - First failing check on the copy
   * - ``apb_tb``
     - 3,184 passed, 0 failed
     - 3,182 passed, 2 failed
     - read 0x050 data 0x00000002 expected 0x00000000, and 137,998 cycles of drop counter clock without a load
   * - ``dmrs_gen_tb``, one lane
     - 8,776 passed, 0 failed
     - 8,766 passed, 10 failed
     - lane 0 slot 3 symbol 1 coreset 0 rb 0: got 010101 expected 101000
   * - ``dmrs_gen_tb``, two lanes
     - 17,463 passed, 0 failed
     - 17,444 passed, 19 failed
     - lane 0 slot 3 symbol 1 coreset 0 rb 88: got 111111 expected 000110

The DMRS failures begin at the sweep's offset that puts reset in load step 1, and they go on for the rest of the sweep, because buffer 0 is not started again.

Results
-------

``make mutant-survivors-core`` runs both must-fail miters, the proof and the three unit runs on the patched copies, in 56 s.
A unit run passes only when its bench ends with a summary, some checks fail and one of them is the check written for the mutant.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Patch
     - Proof
     - Unit test
   * - 92, ``cfg_regs.sv:417``, counter 4 only
     - ``cfg_regs_clear_inverted``
     - counterexample at step 6 (smtbmc yices, 3 s), and k-induction passes at depth 4 under the testbench's clears (smtbmc yices, 3 s)
     - ``mutant-unit-cfg_regs-clear_inverted``, fails on the copy
   * - 108, ``dmrs_gen.sv:358``, entry 1 only
     - ``dmrs_state_current_low``
     - counterexample at step 56 (smtbmc yices, BMC with sets held at zero, 50 s)
     - ``mutant-unit-dmrs-state_current_low``, fails on the copy at one and two lanes

Each must-fail target was also run once on an unchanged copy in place of the patched one, and each failed there.
The ``clear_inverted`` task ended UNKNOWN (the base case passes to depth 20 and induction fails without invariants), ``state_current_low`` ended PASS after 1 min 41 s, and both unit runs ended with 0 failed.
``make unit`` passes all 11 benches.

Not run or not checked
----------------------

- We did not run the mutant check again, so both mutants stay on its list. Each patch is the change as the check's text describes it, applied to the named instance only.
- The claim that mutant 108 cannot show at the top level rests on the lanes reading a buffer's states only while its DMRS flag is high, as the proof of mutant 26 assumes. The proof of the DMRS copy under that assumption did not end (above).
- The DMRS counterexample was found with the active sets held at zero. No search with every input free ended.
- The gating check was run on the patched copy of mutant 108 in the basic run only.

Retired on release 1.2's RTL
----------------------------

Release 1.2 takes the hold leg out of every gated group that has one, and the stored DMRS states now load ``load_state`` directly behind their gates.
The line that mutant 108 changes (``current == 1'(B)`` in the logic of ``x2_state_next``) is gone with ``x2_state_next``, and ``dmrs_state_current_low.patch`` no longer applies (its hunk fails at line 355).
Its must-fail miter (``mutant-reject-dmrs_state-state_current_low``) and its unit run at one and two lanes (``mutant-unit-dmrs-state_current_low``) were taken off the lists, and the patch, the miter ``dmrs_state_miter.sv`` and its SBY file were removed.
The same comparison now stands only in the enable term of each entry's gate, where sign-off's mutant check on the new RTL will draw its own mutants.

Mutant 92 had its proof under the bench's clears retired as well.
Its patch still applies (39 lines earlier), but without the hold leg the changed gate makes drop counter 4 load its count plus one in every cycle that the inverted clear opens it, and that is every cycle without a write of DROP_CORESET.
The copy's counter 4 therefore runs free from the first cycle after reset, a read of 0x050 sees it, and the proof failed at step 1::

  [sby_clear_inverted_no_idle_clear] summary:   failed assertion cfg_regs_miter._witness_.check_1113 at cfg_regs_miter.sv:96.5-96.57 step 1

Sign-off's mutant check on release 1.2's RTL (e3d81e5) drew the same change as seed-2 mutant 90, and the locked testbench caught it with test=basic, so it is no longer a survivor.
``mutant-proof-cfg_regs-clear_inverted_no_idle_clear`` was taken off the list, and the task ``clear_inverted_no_idle_clear``, its assumption on the DROP_CORESET clears and the register-pair assertions that only that task read were removed from ``cfg_regs_miter.sv`` and ``cfg_regs.sby``.

The patch, the must-fail miter and the unit run were kept as further cover, since both still fail on the copy as designed (``make -j2 mutant-survivors-lane mutant-survivors-core`` on the current RTL):

- ``mutant-reject-cfg_regs-clear_inverted`` ends with a counterexample at step 2.
- ``mutant-unit-cfg_regs-clear_inverted`` ends with 3,181 passed, 3 failed on the copy, among them ``read 0x050 ... expected 0x00000000``.

This record did not run the mutant check itself.
