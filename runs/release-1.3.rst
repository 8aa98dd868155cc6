release-1.3: pdcch_tx release run
=================================

Release 1.3 is commit c2ddad9.
It signs the block off in the capture and at_speed test modes beside func and shift, hands off the views of all four modes, the scan chain view and the test notes, and holds every input's hold slack with ideal edges at 0 or more, by an ECO on release 1.2's routed database (test-1).
``make signoff`` from a clean checkout of that commit ended after 71 min 42 s on 8 threads with every own check passing, so the run exited with 0:

* release 1.2's configuration (``signoff/pdcch_tx.toml``) on the rebuilt layout of release 1.2: SIGNOFF PASS with 29 checks, record 17 of 17;
* release 1.3's configuration (``signoff/pdcch_tx.eco.toml``) on the ECO's layout in all four modes: SIGNOFF PASS with 30 checks, goals 5 of 5, frozen 7 of 7, record 17 of 17.

It rebuilt release 1.2's layout with the same final DEF as release 1.2's release build, and the ECO's layout with the same final DEF and routed netlist as the closing run of test-1 at 6399acd, since the one commit in between adds only the recorded figures.
We then ran the sign-off command with the release bars on its result::

  signoff run signoff/pdcch_tx.eco.toml -j 8 --release --out build/signoff/release

It ended after 24 min 49 s with::

  PASS  frozen       7 of 7 items passed, 255 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_slot_cycles=3301 bench_dci_interval_cycles=96 synth_cells=49302 die_area_um2=23150 core_area_um2=21817 cell_area_um2=8158.8 wire_length_um=3.2761e+05 power_mw=41.521 period_ns=0.909 setup_slack_ns=0.12502 hold_slack_ns=0.009789 timed_endpoints=1.0104e+05 exceptions=52 excepted_endpoints=7152 max_delays_ns=12.943
  SIGNOFF PASS pdcch_tx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals check held the slot and DCI interval, the outline, the power over DCI traffic and the standard-cell area to their goals (``power_mw 41.521 (at most 50)``, ``cell_area_um2 8158.8 (at most 8468)``), and the record check compared every figure with release 1.3's rows in runs/signoff.csv, which the closing run of test-1 had written.
Every figure matched exactly.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup slack, slow corner, func and at_speed
     - +125.0 ps
     - 0.12502 ns, ``u_map.interleaved`` to ``u_map.bundles_total[8]``
   * - Hold slack, fast corner, every mode
     - +9.8 ps
     - 0.009789 ns, ``u_dmrs.x2_state[504]`` to ``u_dmrs.x2_state[505]``
   * - Standard-cell area
     - 8,158.8 um2, at most 8,468 um2
     - 8,158.8 um2
   * - Power over DCI traffic
     - 41.5 mW, at most 50 mW
     - 41.521 mW
   * - Static IR drop
     - 1.02% on VDD, 0.66% on VSS
     - 1.0157% (7.11 mV, a clk leaf buffer), 0.65614% (4.59 mV, the table)
   * - Frozen against release 1.2's routed DEF
     - 6 cells added, nothing else changed
     - 7 of 7 items with 0 changes
   * - Coverage
     - 99.3% of lines, 98.9% of branches
     - 99.259% (1,742 of 1,755), 98.944% (562 of 568)
   * - Mutants, default draw
     - 27 of 30 and 18 of 20
     - 27 of 30 caught (all), 18 of 20 caught and 2 proved equivalent (control)
   * - Slot in the grid, DCI interval
     - 3,301 and 96 cycles
     - 3,301 and 96 cycles
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks

The own checks come from the ``make signoff`` run under this release, since the sign-off command's release run does not make them.
On release 1.3's layout they gave 0 of 55,252 cells outside the approved list, SLVT 221 cells (0.4%), 24 chains shifting at their stitched length (at most 523), 13,418 reset checks passed on the RTL and on the routed netlist, 93,984 capture comparisons with no mismatch and both must-fail cases of the chain view and the capture simulation failing as required, 1,004 of 3,011 M7 tracks reserved, 2,750 hold buffers (at most 2,939) each with a class, every SRAM pin within 10 ps of its register mean after the tree and at the final step (read port mean 136.4 ps), the routed area equal to sign-off's, no failure in the views check of four modes (worst input hold with ideal edges +3.06 ps), and every scan and descriptor port timed in the flat shift reading.
The whole-run power was 35.09 mW, and the slow corner over DCI traffic gave 39.834 mW, 0.99% of drop on VDD and 0.81% on VSS.
The measurements for chip integration (``make measure``) ran on release 1.2's layout and passed with their must-fail cases.

Not run or not checked
----------------------

- Antennas (the kit has no rules), levels and faults (nothing listed) and rebuilt (nothing listed) are not applicable.
- The release bars were run on release 1.3's configuration. Release 1.2's configuration passed in the same ``make signoff`` with its record check, and its release bars were run at release 1.2 (release-1.2).
- The views have not been read at the processor level, and the SRAM macros are stand-ins with typical-only views, so every figure that involves them is an estimate.
