release-1.2: pdcch_tx release run
=================================

Release 1.2 is commit 9fb300c.
It takes the standard-cell area back under release 1.0's and keeps release 1.1's clock gating, power and timing (area-1), with every SRAM clock pin within 10 ps of its clock's register mean (area-2).
``make signoff`` from a clean checkout of that commit ended SIGNOFF PASS with 29 checks, record 17 of 17, after 43 min 28 s on 8 threads, and every own check passed, so the run exited with 0.
It rebuilt the layout of the closing run of area-2 at ad2a431, with the same final DEF and routed netlist, since the one commit in between adds only the recorded figures and empties the pending list.
We then ran the sign-off command with the release bars on its result::

  signoff run signoff/pdcch_tx.toml -j 8 --release --out build/signoff/release

It ended after 21 min 26 s with::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_slot_cycles=3301 bench_dci_interval_cycles=96 synth_cells=49302 die_area_um2=23150 core_area_um2=21817 cell_area_um2=8158.5 wire_length_um=3.276e+05 power_mw=41.521 period_ns=0.909 setup_slack_ns=0.12502 hold_slack_ns=0.009789 timed_endpoints=50527 exceptions=28 excepted_endpoints=3582 max_delays_ns=12.943
  SIGNOFF PASS pdcch_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check held power over DCI traffic and the standard-cell area to their goals (``power_mw 41.521 (at most 50)``, ``cell_area_um2 8158.5 (at most 8468)``), and the record check compared every figure with runs/signoff.csv, which the closing run of area-2 had written.
Every figure matched exactly.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup slack, slow corner
     - +125.0 ps
     - 0.12502 ns, ``u_map.interleaved`` to ``u_map.bundles_total[8]``
   * - Hold slack, fast corner
     - +9.8 ps
     - 0.009789 ns, ``u_dmrs.x2_state[504]`` to ``u_dmrs.x2_state[505]``
   * - Standard-cell area
     - 8,158.5 um2, at most 8,468 um2
     - 8,158.5 um2
   * - Power over DCI traffic
     - 41.5 mW, at most 50 mW
     - 41.521 mW
   * - Static IR drop
     - 1.02% on VDD, 0.66% on VSS
     - 1.0157% (7.11 mV, a clk leaf buffer), 0.65614% (4.59 mV, the table)
   * - Synthesized cells
     - 49,302
     - 49,302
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
     - SIGNOFF PASS, 29 checks

The whole-run power (35.09 mW), the slow-corner power and drop over DCI traffic (39.833 mW, 0.99% on VDD, 0.81% on VSS), the cell-list, SLVT, scan, reset, floorplan, hold-buffer, clock pin, measurement and view checks come from the ``make signoff`` run under this release, since the sign-off command's release run does not make them.
They gave 0 of 55,246 cells outside the approved list, SLVT 221 cells (0.4%), 24 chains shifting at their stitched length (at most 523), 13,418 reset checks passed on the RTL and on the routed netlist, 1,004 of 3,011 M7 tracks reserved, 2,744 hold buffers (at most 2,939), every SRAM pin within 10 ps of its register mean after the tree and at the final step (read port mean 136.4 ps), and no failure in the views check.

First cut
---------

Release 1.2 was first cut at commit f91ae96, on the layout of area-1.
``make signoff`` from a clean checkout of it ended SIGNOFF PASS with 29 checks after 40 min 31 s, and the release bars passed on its result in 18 min 55 s (goals 5 of 5, record 17 of 17, ``cell_area_um2`` 8,160.1, ``power_mw`` 41.512, setup +122.0 ps, hold +9.9 ps).
Its own check ``clock-pins`` failed on the read pins of banks 2 and 7 (10.5 and 10.6 ps after the read registers' mean at the final step, against 10 ps), so it was not signed off by every project check, and 9fb300c replaces it.

Not run or not checked
----------------------

- Antennas (the kit has no rules), levels and faults (nothing listed), frozen and rebuilt (nothing listed) are not applicable.
