area-2: SRAM read pins within 10 ps of the register mean
========================================================

Release 1.2's first cut (area-1, commit f91ae96) left the read pins of banks 2 and 7 10.5 and 10.6 ps after the read registers' mean at the final step, and four read pins 10.4 to 14.7 ps after it after the tree, against the plan's 10 ps.
We found why the tap search could not close that gap, gave the clock-tree step a last choice of gate and tap buffer cells, and ran the sign-off again.
Every SRAM pin now lies within 8.1 ps of its clock's register mean at the slow corner, after the tree and at the final step, and every other figure of release 1.2 is held.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - probes
     - One-off router scripts, not committed, on the tree database of release 1.2's release build (``4_cts.odb``, placement parasitics, slow corner): the rd_clk tree's nets, cells and arrivals, and each read gate's pin against the register mean with each gate cell, directly on the root buffer's net and behind tap buffers of each size
   * - trial
     - ``make layout`` at 8 threads in a working clone, from release 1.2's placement, with the change below; ``make clock-pins`` and ``scripts/hold_buffers.py`` on its result
   * - closing run
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ad2a431: SIGNOFF PASS with 28 checks, goals 5 of 5, every own check passing, ``clock-pins`` included, in 43 min 20 s
   * - layout check after the release
     - ``make layout`` at 8 threads in a working clone at 7095b92, where the larger-gate step of the tap passes and the cell choice share one procedure, from release 1.2's placement: final database, DEF and netlist identical to the release build's (same MD5)

Cause
-----

The probes read the rd_clk tree of area-1 as the tree step leaves it.
The root buffer (BUFx16f beside the read port, late arrival 81.8 ps at its output) drives one net that feeds nine leaf buffers, one branch buffer, the five copies of the read address gate and the read gates.
The leaves' outputs come about 70 ps later, so that net is the only tap early enough for a read gate, and the next level is too late for any gate cell.

* Moved alone directly onto that net, a read gate with an ICGx8DC lands 3 to 21 ps early, except bank 2's, which lands 17 ps late, and the smaller gate cells make it up to 48 ps later. Moving every read gate there slows the whole tree, since the net then carries about 80 fF: the register mean rose from 158.1 to 175.6 ps.
* Behind a BUFx6f tap buffer placed at the root buffer, a gate lands 9 to 15 ps late: the tap buffer drives up to 53 um of wire to the gate beside its bank.
* The tap passes move a gate only between taps and tap buffers, and try larger gate cells only for a late gate, so a gate left between those two outcomes stays outside the tolerance. In area-1 the passes ended after eight rounds with six to eight gates outside 5 ps.
* With a BUFx12f instead, the same gates lay -1.5 to +8.4 ps from the mean, and an early direct gate comes within 1 ps with a smaller gate cell (bank 3: ICGx4DC, +0.5 ps).

A trial that put the larger tap buffers into the passes themselves was dropped: the passes then moved banks 1 to 3 onto tap buffers as well and left the read pins of banks 1 to 7 13.5 to 19.7 ps late after the tree.

Change
------

After the tap passes, a gate still outside 5 ps keeps its tap and takes the gate cell (ICGx2 to ICGx8DC) and, where it has a tap buffer of its own, the buffer cell (BUFx6f to BUFx24) that bring its pin nearest the mean, for up to three passes (``flow/cts_post.tcl``, commit ad2a431).
The gate-level simulations got models of the four smaller gate cells.
In the closing run the first pass took six gates, and the next two left one gate outside 5 ps, bank 2's read gate, at +6.6 ps by the stage's own reading; the report after the tree's repair gives +7.7 ps.
The read gates of banks 2 and 4 to 7 sit behind BUFx12f tap buffers, bank 3's is an ICGx4DC, bank 6's an ICGx6p67DC, and the rest are ICGx8DC cells.

SRAM clock pins
---------------

.. list-table:: Read pins against the rd_clk register mean at SS (ps), ``4_cts_gates.rpt`` and ``6_final_gates.rpt``
   :header-rows: 1

   * - Bank
     - area-1, after the tree
     - area-1, final
     - area-2, after the tree
     - area-2, final
   * - 0
     - -3.4
     - -4.6
     - -3.9
     - -4.9
   * - 1
     - -4.0
     - -5.6
     - -4.5
     - -5.9
   * - 2
     - +14.7
     - +10.5
     - +7.7
     - +6.7
   * - 3
     - -7.5
     - -7.5
     - +0.0
     - -0.1
   * - 4
     - +10.4
     - +5.1
     - +4.0
     - -0.2
   * - 5
     - +12.7
     - +9.4
     - +0.7
     - -2.0
   * - 6
     - +9.4
     - +6.7
     - +0.5
     - -1.9
   * - 7
     - +13.0
     - +10.6
     - +0.7
     - -2.4

The write and table pins on clk kept their cells and lie within -8.1 and +1.2 ps of the clk mean at the final step (area-1: -8.3 to +1.6).
At FF every pin lies within -9.3 and +5.5 ps of its mean.
The read port's rd_clk mean, midway between early and late, is 145.8 ps after the tree and 136.4 ps at the final step at SS (area-1: 133.9 ps final; target at most 166 ps; release 1.0 95.5 ps).
The register mean on rd_clk is 151.7 ps at the final step (area-1 148.8 ps), since the five BUFx12f inputs load the root buffer's net a little more.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - area-1
     - area-2
   * - cell_area_um2
     - 8,160.1
     - 8,158.5 (goal at most 8,468)
   * - routed cells
     - 55,284
     - 55,246
   * - hold buffers
     - 2,782
     - 2,744 (at most 2,939)
   * - power over DCI traffic, TT
     - 41.512 mW
     - 41.521 mW (goal at most 50)
   * - power over the whole run, TT
     - 35.081 mW
     - 35.09 mW
   * - setup at SS / hold at FF
     - +122.0 / +9.9 ps
     - +125.0 / +9.8 ps
   * - static drop, VDD / VSS, TT
     - 1.02 / 0.66%
     - 1.02 / 0.66%
   * - power and drop at SS over DCI traffic
     - 39.83 mW, 0.99 / 0.81%
     - 39.83 mW, 0.99 / 0.81%
   * - clock slew at TT
     - 38.9 ps
     - 38.7 ps
   * - SLVT
     - 225 cells
     - 221 cells (0.4%)

The worst setup path at SS is ``u_map.interleaved`` to ``u_map.bundles_total[8]`` in the lane's preparation (+125.0 ps), and the worst hold path at FF is a scan hop in the DMRS generator, ``x2_state[504]`` to ``x2_state[505]`` (+9.8 ps).
So every SRAM pin has at least +9.8 ps of hold at FF (release 1.0: +5.6 ps).
The flow's own final report gives 2.60% and 2.72% of static drop at SS with its default activity, as in area-1.

Hold buffers by class (``make hold-report``): SRAM inputs 758 (area-1 755), port registers 122 (124), scan hops 395 (403), scan inputs from a port or logic 21 (22), pairs of gated and free registers 1,430 (1,456), the rest 18 (22).

The mutant draw of sign-off gave 27 of 30 and 18 of 20 with survivors 12, 16, 26, 102 and 112, as in area-1, since the RTL did not change.
Coverage is 1,742 of 1,755 lines and 562 of 568 branches.

.. image:: area-2.png

Not done
--------

- The probes' figures come from scripts that are not part of the project; the trial and the closing run are.
- Bank 2's read pin is the one that the cell choice leaves outside 5 ps: its tap buffer drives 53 um of wire to the top row of banks. A tap buffer of its own near the top row was probed and came later, not earlier.
- The pairs of gated and free registers still take 1,430 hold buffers, as in area-1.
