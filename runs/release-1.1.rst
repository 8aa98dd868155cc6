release-1.1: pdcch_tx release run
=================================

Release 1.1 is commit b38d329.
It gates the clocks of the nine SRAM macros and of 148 register groups (power-1).
``make signoff`` from a clean checkout of that commit ended SIGNOFF PASS with every own check passing and exited with 0 after 36 min 12 s on 8 threads, beside a CI run.
It rebuilt the layout of the closing run of power-1 at commit 0d891ea, with the same final DEF and routed netlist (same SHA-256), since the commits in between change no input of the layout.
We then ran the sign-off command with the release bars on its result::

  signoff run signoff/pdcch_tx.toml -j 8 --release --out build/signoff/release

It ended after 23 min 34 s with::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_slot_cycles=3301 bench_dci_interval_cycles=96 synth_cells=55406 die_area_um2=23150 core_area_um2=21817 cell_area_um2=8981.8 wire_length_um=3.6456e+05 power_mw=41.771 period_ns=0.909 setup_slack_ns=0.11961 hold_slack_ns=0.006749 timed_endpoints=50419 exceptions=28 excepted_endpoints=3764 max_delays_ns=12.943
  SIGNOFF PASS pdcch_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open.
The goals check held power over DCI traffic to its goal (``power_mw | 41.771 (at most 50)``), and the record check compared every figure with runs/signoff.csv, which the closing run of power-1 had written with ``--record``.
Every figure matched exactly.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup slack, slow corner
     - +119.6 ps
     - 0.11961 ns, ``u_fill.info_shift[10]`` to ``u_fill.split_count[6]``
   * - Hold slack, fast corner
     - +6.7 ps
     - 0.006749 ns, ``map_rd_addr[5]`` to ``u_read.request_addr[5]``
   * - Power over DCI traffic
     - 41.8 mW, at most 50 mW
     - 41.771 mW
   * - Static IR drop
     - 0.63% on VDD, 0.66% on VSS
     - 0.62914% (4.4 mV, bank 2), 0.66043% (4.62 mV, the table)
   * - Synthesized cells
     - 55,406
     - 55,406
   * - Die area
     - 23,149.5 um2
     - 23,150 um2 (at most 23,150)
   * - Coverage
     - 99.4% of lines, 99.1% of branches
     - 99.351% (1,991 of 2,004), 99.078% (645 of 651)
   * - Mutants, default draw
     - 27 of 30 and 19 of 20
     - 27 of 30 caught (all), 19 of 20 caught and 5 proved equivalent (control), survivors 15, 18, 27 and 108
   * - Slot in the grid, DCI interval
     - 3,301 and 96 cycles
     - 3,301 and 96 cycles
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks

The whole-run power (35.285 mW), the cell-list, SLVT, scan, reset, floorplan, hold-buffer, measurement and view checks come from the ``make signoff`` run under this release, since the sign-off command's release run does not make them.
They gave the same results as the closing run of power-1: 0 of 64,140 cells outside the approved list, SLVT 260 cells (0.4%), 24 chains shifting at their stitched length (at most 523), 13,418 reset checks passed on the RTL and on the routed netlist, utilization 53.1%, 1,004 of 3,011 M7 tracks reserved, 4,613 hold buffers, and no failure in the views check.
CI (``HOME= bash .ci/run`` on a clean clone of b38d329) passed 22 of 22 steps in 26 min 15 s beside this run.

Not run or not checked
----------------------

- Antennas (the kit has no rules), levels and faults (nothing listed), frozen and rebuilt (nothing listed) are not applicable.
- The drc check ran on 52 of the die's 260 windows, and 20,121 markers in 14 rules that stock blocks break too are not judged. No other draw of windows was run on this layout.
- The rtl check notes that 31 of 37,012 compare points (bits of the CRC state) rest on 20,000 random cycles, not on a full proof.
- The seed-2 draw of the mutant check was not part of the release run. It passed its bars on the same RTL (mutants-3).
- Figures that involve the SRAMs rest on their typical-only views and the stated macro power, so they are estimates.
