mutants-3: the mutant check on the gated RTL
============================================

Sign-off's mutant check was run on the gated RTL before the enable logic was settled, in the default draw and with ``--seed 2``, each with the groups design, bench and mutants and its own ``--out``.
The RTL was that of commit 0d891ea, which the closing run of power-1 (default draw) used as well.
Both draws pass their bars with the locked testbench alone.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - release 1.0, default
     - 29 of 30
     - 18 of 20
     - 26, 100, 109
   * - release 1.1, default
     - 27 of 30
     - 19 of 20, 5 more proved equivalent
     - 15, 18, 27, 108
   * - release 1.1, seed 2
     - 29 of 30, 1 more proved equivalent, 1 set aside
     - 15 of 20, 3 more proved equivalent
     - 28, 92, 96, 98, 108, 111

Sign-off proved nine mutants equivalent, five of them in the new gate enables (16, 91 and 103 of seed 2, 106 and 111 of the default draw), for example::

  106,control,equivalent,,"rtl/cfg_regs.sv:417: u_cfg.g_drop[1].cleared stuck at 1 in 'cleared || counted', in the logic of u_cfg.g_drop[1].drop_count_en"
  111,control,equivalent,,"rtl/lane_reg_fmt.sv:409: '!rst_n' stuck at 1 in '(in_flight[DMRS_LATENCY-1] && dmrs_ptr[3:0] == 4'(i)) || !rst_n', in the logic of g_lane[0].u_lane.u_reg_fmt.g_entry[13].entry_dmrs_en"

and set aside the table gate's enable held high at the macro's ``ce_in``, since it changes only the pins of an idle RAM.
Enables that reuse a unit's load condition gave what we had hoped for: a stuck-low enable loses loads that the bench sees, and a stuck-high one only adds clock edges.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Proof of the patched unit
     - Unit test
     - Record
   * - 15 (default)
     - bank 4's read gate enable held high
     - equal (k-induction, depth 2)
     - grid bank bench fails on the copy
     - mutants-gated-lane
   * - 18 (default)
     - ``group_valid`` lost from the fill stage's shift condition
     - equal, every register included (k-induction, depth 4)
     - none possible, no register ever differs
     - mutants-gated-lane
   * - 96 (seed 2)
     - the divisor of the CORESET map loaded one cycle late
     - equal (k-induction, depth 4)
     - CORESET map bench fails on the copy
     - mutants-gated-lane
   * - 92 (seed 2)
     - drop counter 4's gate closes on a clear
     - counterexample in three cycles (a lost DROP_CORESET clear)
     - APB bench fails on the copy
     - mutants-gated-core
   * - 108 (seed 2)
     - one stored DMRS state takes the load of either buffer
     - counterexample through a reset in load step 1 of a buffer-1 run
     - DMRS bench fails on the copy
     - mutants-gated-core
   * - 27 (default), release 1.0's 26
     - DMRS ``pending`` reset value
     - equal under the lane's input assumptions (``make mutant-proofs-long``)
     - none
     - mutants-2, assumptions-1
   * - 108 (default), release 1.0's 100
     - the REG walk's count steps without an issue
     - equal under the input assumptions
     - none
     - mutants-2, assumptions-1
   * - 28, 98, 111 (seed 2)
     - rate-match bit 124, input interleaver ``rank_valid``, DMRS abort on buffer 0
     - equal (the rate_match-bit124, rank_valid and dmrs_start-abort_zero proofs)
     - none
     - mutants-2

``make mutant-survivors-lane mutant-survivors-core`` runs the new proofs, their must-fail copies and the unit benches on the patched copies, and CI runs it.
Mutants 92 and 108 change the ports only in cases that the locked bench does not make (a DROP_CORESET clear, a core reset in one cycle of a DMRS run), so they stay survivors at the release.
Release 1.0's survivor 109 (``|step`` in the input interleaver) was caught in both draws of the gated RTL.

Not done
--------

- The mutant check was not run again after the survivors' tests, since it reads neither unit benches nor our proofs, and the release bars count only the locked bench.
- The proof that mutant 108 cannot reach the ports under the lane's input assumptions did not end (mutants-gated-core).
- The older survivors 27, 108 (default) and 28, 98, 111 have proofs but no unit test of their own.
