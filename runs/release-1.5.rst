release-1.5: pdcch_tx release run
=================================

Release 1.5 is commit 71f5ea2.
It adds STATUS bit 12 ``idle`` to release 1.4 in the metal and via layers alone, with 14 spare gates and 32 changed nets, and it holds every target of release 1.4 in func, shift, capture and at_speed (eco-1).
``make signoff`` from a clean checkout of that commit ended after 64 min 11 s on 8 threads, while CI ran beside it for 19 minutes, with every own check passing, so the run exited with 0, and the sign-off command gave SIGNOFF PASS with 30 checks, record 17 of 17 against the figures that the closing run of eco-1 at a294d00 had written.
The rebuilt release 1.4 layout matched the committed checksums, and the ECO gave the same final DEF and routed netlist as the closing run (MD5 494164ad and 424a768a).
We then ran the sign-off command with the release bars on its result::

  signoff run signoff/pdcch_tx_idle.toml -j 8 --release --out build/signoff/release

It ended after 29 min 2 s with::

  PASS  frozen       15 of 15 items passed, 226 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_slot_cycles=3301 bench_dci_interval_cycles=96 synth_cells=49512 die_area_um2=23150 core_area_um2=21817 cell_area_um2=8236 wire_length_um=3.3149e+05 power_mw=41.809 period_ns=0.909 setup_slack_ns=0.091667 hold_slack_ns=0.00986 timed_endpoints=1.013e+05 exceptions=52 excepted_endpoints=7152 max_delays_ns=12.943
  SIGNOFF PASS pdcch_tx_idle: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals check held the slot and DCI interval, the outline, the power over DCI traffic, the standard-cell area and the four metal-only goals (0 cells added, removed, resized and moved), and the record check compared every figure with the rows of runs/signoff.csv that the closing run of eco-1 had written.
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
     - 0.091667 ns, ``u_writer.g_merge[0].done_pipe[2]`` to ``u_slot_ctrl.in_flight[14]``
   * - Hold slack, fast corner, every mode
     - +9.9 ps
     - 0.00986 ns, the scan hop from ``spare_61_flop`` to ``u_dmrs.g_lane[0].valid[3]``
   * - Metal-only change
     - 0 cells added, removed, resized or moved, 32 nets
     - ``[frozen]`` 15 of 15, cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted 32
   * - Standard-cell area
     - 8,236.0 um2, at most 8,468 um2
     - 8,235.95 um2
   * - Power over DCI traffic
     - 41.8 mW, at most 50 mW
     - 41.809 mW
   * - Static IR drop
     - 0.63% on VDD, 0.66% on VSS
     - 0.63271%, 0.65614%
   * - Coverage of the patched RTL
     - 99.3% of lines, 98.9% of branches
     - 99.259% (1,742 of 1,755), 98.944% (562 of 568)
   * - Mutants on the patched RTL, default draw
     - 27 of 30 and 18 of 20
     - 90% of all and 90% in control logic, survivors 12, 16, 27, 102 and 112
   * - Slot in the grid, DCI interval
     - 3,301 and 96 cycles
     - 3,301 and 96 cycles
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks

The own checks come from the ``make signoff`` run under this release, since the sign-off command's release run does not make them.
On release 1.5's layout they gave the same results as the closing run of eco-1: 0 of 56,375 cells outside the approved list, SLVT 263 cells (0.5%), 24 chains shifting at their stitched length (at most 527), 13,550 reset checks passed on the routed netlist with every spare flop at 0, 94,070 capture comparisons and 528 of spare flops against the patched RTL with no mismatch, 0 floorplan failures, 2,728 hold buffers, every SRAM pin within 10 ps of its register mean (read port mean 140.6 ps), the base's spread of 17.63 um with its must-fail case, the spare-use report (53 control registers beyond 20 um, report only), the rewire check (32 nets, all listed, none above M5) with its must-fail copy, ``nets_rerouted`` 32 against 32 listed, the area report with the patched synthesis as sign-off's reference, the views check with an input hold of +3.22 ps, and the LEF abstract and SDC equal to release 1.4's.
The whole-run power was 35.19 mW and the slow corner over DCI traffic 40.076 mW, with 0.78% of drop on VDD and 0.81% on VSS.
Every must-fail case failed as required, and the run exited with 0.

Not run or not checked
----------------------

- Antennas (the kit has no rules), levels and faults (nothing listed) and rebuilt (nothing listed) are not applicable.
- The views have not been read at the processor level, and the SRAM macros are stand-ins with typical-only views, so every figure that involves them is an estimate.
- The bench sees the lane term of ``idle`` only at two reads after a lone AL16 DCI, and a second lane was not built (eco-1).
