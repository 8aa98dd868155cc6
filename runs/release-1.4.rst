release-1.4: pdcch_tx release run
=================================

Release 1.4 is commit a736b36.
It is a new base layout of the frozen RTL with 66 spare groups for metal-only changes, and it holds every target of release 1.3 in func, shift, capture and at_speed (spare-1).
``make signoff`` from a clean checkout of that commit ended after 57 min 9 s on 8 threads with every own check passing, so the run exited with 0, and the sign-off command gave SIGNOFF PASS with 29 checks, record 17 of 17 against the figures that the closing run of spare-1 at 2bb7b29 had written.
It rebuilt the layout of that closing run exactly (the same final DEF and routed netlist), since a736b36 adds only the recorded figures.
We then ran the sign-off command with the release bars on its result::

  signoff run signoff/pdcch_tx.toml -j 8 --release --out build/signoff/release

It ended after 27 min 40 s, while CI ran beside it, with::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_slot_cycles=3301 bench_dci_interval_cycles=96 synth_cells=49302 die_area_um2=23150 core_area_um2=21817 cell_area_um2=8236 wire_length_um=3.3122e+05 power_mw=41.808 period_ns=0.909 setup_slack_ns=0.091666 hold_slack_ns=0.00986 timed_endpoints=1.013e+05 exceptions=52 excepted_endpoints=7152 max_delays_ns=12.943
  SIGNOFF PASS pdcch_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check held the slot and DCI interval, the outline, the power over DCI traffic and the standard-cell area to their goals (``41.808 (at most 50)``, ``8236 (at most 8468)``), and the record check compared every figure with the rows of runs/signoff.csv that the closing run of spare-1 had written.
Every figure matched exactly.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup slack, slow corner, func and at_speed
     - +91.7 ps
     - 0.091666 ns, ``u_writer.g_merge[0].done_pipe[2]`` to ``u_slot_ctrl.in_flight[14]``
   * - Hold slack, fast corner, every mode
     - +9.9 ps
     - 0.00986 ns, the scan hop from ``spare_61_flop`` to ``u_dmrs.g_lane[0].valid[3]``
   * - Standard-cell area
     - 8,236.0 um2, at most 8,468 um2
     - 8,235.95 um2
   * - Power over DCI traffic
     - 41.8 mW, at most 50 mW
     - 41.808 mW
   * - Static IR drop
     - 0.63% on VDD, 0.66% on VSS
     - 0.63271% (4.43 mV, a lane register), 0.65614% (4.59 mV, the table)
   * - Coverage
     - 99.3% of lines, 98.9% of branches
     - 99.259% (1,742 of 1,755), 98.944% (562 of 568)
   * - Mutants, default draw
     - 27 of 30 and 18 of 20
     - 90% of all and 90% in control logic (27 of 30, 18 of 20), survivors 12, 16, 26, 102 and 112
   * - Slot in the grid, DCI interval
     - 3,301 and 96 cycles
     - 3,301 and 96 cycles
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks

The own checks come from the ``make signoff`` run under this release, since the sign-off command's release run does not make them.
On release 1.4's layout they gave 0 of 56,375 cells outside the approved list, spare and tie cells included, SLVT 263 cells (0.5%), 24 chains shifting at their stitched length (at most 527, 66 spare flops counted), 13,418 reset checks passed on the RTL and 13,550 on the routed netlist with every spare flop at 0 after its first clock edge, 94,070 capture comparisons of ordinary flops and 528 of spare flops with no mismatch, and the must-fail cases of the chain view, the capture simulation and the reset simulation failing as required.
The floorplan check found 0 failures (outline, pins, routing layers, 1,004 of 3,011 M7 tracks reserved, chains), 2,728 hold buffers (at most 2,939) each with a class, every SRAM pin within 10 ps of its register mean after the tree and at the final step (read port mean 154.3 and 140.6 ps), the routed area equal to sign-off's, every control register within 17.63 um of a complete spare group with the check failing on a copy without group 33, every document parsing without warnings, no failure in the views check of four modes (worst input hold with ideal edges +3.22 ps), and every scan and descriptor port timed in the flat shift reading.
The whole-run power was 35.33 mW, and the slow corner over DCI traffic gave 40.076 mW, 0.78% of drop on VDD and 0.81% on VSS.
The measurements for chip integration (``make measure``) ran on the released layout and passed with their must-fail cases.

Not run or not checked
----------------------

- Antennas (the kit has no rules), levels and faults (nothing listed), rebuilt (nothing listed) and frozen (the configuration has no ``[frozen]`` table, since release 1.4 is a new base) are not applicable.
- No spare was used in a change; release 1.5 will do that.
- The views have not been read at the processor level, and the SRAM macros are stand-ins with typical-only views, so every figure that involves them is an estimate.
