spare-1: spare groups in a new base layout
==========================================

Release 1.3 had no spare cells, so any change of function needed new base layers.
We built a new base layout of the frozen RTL (7de3544) with 66 spare groups in its rows, clocked and scanned the spare flops with the rest, fixed input hold with ideal edges on the new layout by a stage that writes its own fix list, and signed the result off in all four modes as release 1.4.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - trial 1
     - ``make layout`` with the spare stage, the spare flops as sinks of the tree and the tree builder's own clustering
   * - trial 2
     - the same with the spare flops off the tree and hung after it on the ungated leaf whose driver is nearest
   * - trial 3
     - the same with leaf clusters of up to 32 sinks
   * - first closing attempt
     - ``signoff run signoff/pdcch_tx.toml`` on trial 3 after the input hold stage (11 delay cells): SIGNOFF FAIL in clocks alone, besides the record check of release 1.2's old figures
   * - trials 4 and 5
     - spare flop domains chosen at placement, far spare flops buffered, and in trial 5 each copied register gate moved beside its part
   * - trial 6
     - spare flop domains chosen before the tree and far spare flops buffered, on trial 3's placement and tree
   * - seed 2
     - ``signoff run signoff/pdcch_tx.toml -j 3 --only design,bench,mutants --seed 2`` on the working tree (the RTL and testbench of 7de3544): mutants 28 of 30 and 17 of 20 in control logic, survivors 20, 28, 94, 95 and 104, as in mutants-4
   * - closing run
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout (below); its mutants check drew the default set, 27 of 30 and 18 of 20, survivors 12, 16, 26, 102 and 112

Spare groups as built
---------------------

The spare stage (``flow/spares.tcl``) runs after global placement.
It finds the rows, the macros' gaps, the registers and their clock domains by query, puts a group on each of the 52 sites of a staggered 17 um grid, and adds a group beside each control register that is still more than 16 um from every site.

.. list-table:: Spare cells on release 1.4's routed layout (closing run)
   :header-rows: 1

   * - Cell
     - Per group
     - Instances
   * - SDFHx1 L (spare flop)
     - 1
     - 66
   * - INVx1 R, NAND2xp5 R, NOR2xp67 R
     - 2 each
     - 132 each
   * - AOI21xp5 R, OAI21xp5 R, AOI22xp5 R, XOR2xp5 R, BUFx2 R
     - 1 each
     - 66 each
   * - TIELOx1 R, TIEHIx1 R
     - 1 each
     - 66 each
   * - Total
     - 14
     - 924, 83.78 um2 (area report)

The stage placed 52 groups on the grid and 14 beside control registers, 66 in the 52 to 70 of the plan, and 83.78 um2 against the 88.8 um2 that the budget allowed.
Before the tree the spare flops took their domains from the registers around them (64 on clk, one on rd_clk beside the read port, and one on pclk, the one nearest to the centre of the pclk registers, 4.5 um from the nearest APB register).
After the tree 33 of them hung behind a BUFx4 of their own, since no ungated register was within 10 um.

``make spare-spread`` on the routed DEF::

  groups 66, complete 66, incomplete none
  limit 20.0 um (Manhattan, cell centres, furthest cell of the group)
  control registers 3945: max 17.63 um, 95th percentile 15.77 um, 0 over the limit
  all registers 11884: max 18.49 um, 95th percentile 16.58 um, 0 over the limit
  worst control register u_ingress.desc[60]$_DFF_P_ 17.63 um from group 17
  PASS

``make spare-spread-bad`` took out group 33 of a copy of the DEF, which left a control register 28.32 um from the nearest complete group, and the check failed on the copy as it must.

.. image:: spare-1.png
   :alt: Release 1.4's routed layout with a red box around each spare group

Each red box is one group, grown by 1 um so that it shows.
The grid's rows of groups run across the core, and the extra groups lie beside the table, the banks and the core edges.

Trials
------

Each trial is the layout rebuilt from placement with the flow of its row; the figures are the flow's own reports after the final step (setup at SS and hold at FF) and ``scripts/clock_pins.py`` on the tree and final gate reports.

.. list-table:: Layouts tried and dropped
   :header-rows: 1

   * - Trial
     - Change
     - clk tree
     - rd_clk read port mean (tree, final)
     - Setup, hold
     - Why dropped
   * - 1
     - spare flops as sinks of the tree
     - 659 leaf buffers, 241 to 264 ps
     - 170.2, 156.3 ps
     - +122.2, +10.7 ps
     - the read port mean missed 166 ps after the tree, and bank 1's and bank 7's write pins were 11.1 and 10.1 ps early at the final step
   * - 2
     - spare flops off the tree, hung after it on the ungated leaf whose driver is nearest
     - 1,074 leaf buffers, 278 to 292 ps
     - 160.9, 154.7 ps
     - +94.6, +10.1 ps
     - the builder split the leaves into clusters of 8 to 11 and doubled the clock buffers (227 um2 against release 1.3's 131), and bank 3's write pin was 10.1 ps early
   * - 3
     - as 2, leaf clusters of up to 32 sinks
     - 600 leaf buffers, 234 to 256 ps
     - 154.3, 141.0 ps
     - +99.1, +10.3 ps
     - every pin within 10 ps; the first closing attempt on it failed only sign-off's clock slew, 60.8 ps at TT at ``spare_48_flop``, which hung 30 um from the nearest ungated register
   * - 4
     - spare flop domains by the registers around them, chosen at placement; far spare flops behind their own buffer
     - 250 to 270 ps
     - 209.2, 200.8 ps
     - +69.5, +11.1 ps
     - the slightly different placement took the rd_clk tree to 7 levels and 206 ps
   * - 5
     - as 4, each copied register gate moved beside its part
     - 672 leaf buffers, 250 to 270 ps
     - 254.2, 247.0 ps
     - +67.8, +11.0 ps
     - the rd_clk tree went to 252 ps
   * - 6
     - trial 3's placement and tree, domains chosen before the tree, far spare flops behind their own buffer
     - 600 leaf buffers, 234 to 256 ps
     - 154.3, 141.0 ps
     - +88.3, +11.0 ps
     - sign-off's clocks check failed port skew at ``spare_48_flop``, which headed chain 21 and hung behind another spare flop's buffer, 105 ps after the clk mean at SS

The tree builder's result moved by tens of picoseconds between placements that differed only in a few spare flops' chain positions (trials 3 and 4), so the closing layout keeps trial 3's placement and tree, and the spare flops' domains are chosen before the tree instead.
Trial 6 then became the closing layout with two more rules: no spare flop heads a chain, and no spare flop hangs behind another spare flop's buffer.
Its routing left bank 3's write pin 10.4 ps early, so the input hold stage also trims an SRAM clock gate whose pin is more than a threshold from its clock's register mean on extracted wires, with the tree stage's own gate and tap buffer cells.

.. list-table:: Trims of the SRAM clock gates tried in the input hold stage
   :header-rows: 1

   * - Trim
     - Gates trimmed
     - Result at the final step
   * - over 5 ps, onto the mean, any cell
     - bank 3's write gate, bank 4's read gate and the table's gate
     - the rerouted table pin 12.7 ps late, against the 1.0 ps that the trim estimated
   * - over 8 ps, onto the mean, any cell
     - bank 3's write gate (ICGx2 behind a BUFx16f)
     - pins -5.6 to +8.8 ps, but sign-off read 5.55 ps of hold at bank 3's write enable, under release 1.0's +5.6 ps
   * - over 8 ps, to 5 ps from the mean, any cell
     - bank 3's write gate (ICGx2p67DC behind a BUFx8)
     - the detailed placer found no room beside the wider gate and moved it 153 um, pin +62.6 ps, hold -39 ps at FF
   * - over 8 ps, to 5 ps from the mean, cells no wider than those in place (closing)
     - bank 3's write gate (ICGx3, its BUFx3 tap buffer kept)
     - bank 3's write pin from -10.4 to -2.6 ps, every pin -5.1 to +5.2 ps, hold +9.9 ps at sign-off and +14.3 ps at the worst SRAM pin

After the ECO
-------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 2bb7b29 ended with exit status 0 after 59 min 51 s on 8 threads: SIGNOFF PASS with 28 checks in func, shift, capture and at_speed, and every own check passing.
The input hold stage added 15 delay cells, one at the first register of each input under 3 ps with ideal edges (apb_pwdata[16] at -0.77 ps before it), and trimmed bank 3's write gate.
It rebuilt the layout of the working build exactly (same final DEF of the layout and of the input hold stage).

.. list-table:: Release 1.3 (test-1) and release 1.4 (closing run), sign-off (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.3
     - Setup, 1.4
     - Hold, 1.3
     - Hold, 1.4
   * - func, SS
     - +125.0
     - +91.7
     - +32.6
     - +30.7
   * - func, TT
     - +296.9
     - +299.7
     - +18.1
     - +17.0
   * - func, FF
     - +350.2
     - +350.3
     - +9.8
     - +9.9
   * - at_speed, SS
     - +125.0
     - +91.7
     - +32.6
     - +30.7
   * - at_speed, TT
     - +311.3
     - +308.1
     - +18.1
     - +17.0
   * - at_speed, FF
     - +356.7
     - +354.8
     - +9.8
     - +9.9
   * - shift and capture, SS
     - +5,415.6
     - +5,418.4
     - +32.6
     - +30.7
   * - shift and capture, TT
     - +5,511.5
     - +5,513.2
     - +18.1
     - +17.0
   * - shift and capture, FF
     - +5,566.3
     - +5,567.8
     - +9.8
     - +9.9

.. list-table:: Release 1.3 and release 1.4, other figures
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Standard-cell area (limit 8,468 um2)
     - 8,158.8 um2
     - 8,236.0 um2
   * - of which clock tree, hold buffers, repair buffers
     - 130.5, 188.6, 235.1 um2
     - 151.0, 180.4, 236.6 um2
   * - of which spare groups
     - none
     - 83.8 um2
   * - Placed cells
     - 55,252
     - 56,375
   * - Hold buffers (limit 2,939)
     - 2,750
     - 2,728
   * - on SRAM inputs, gated and free registers, scan hops, port registers, scan inputs, rest
     - 758, 1,430, 395, 127, 22, 18
     - 748, 1,298, 493, 164, 21, 4
   * - Power over DCI traffic (TT), whole run
     - 41.521 mW, 35.09 mW
     - 41.808 mW, 35.33 mW
   * - IR drop at TT, VDD and VSS
     - 1.02% and 0.66%
     - 0.63% and 0.66%
   * - SRAM clock pins against their register mean at SS, after the tree and final
     - -4.5 to +7.7 ps, -8.1 to +6.7 ps
     - -1.4 to +5.3 ps, -5.1 to +5.2 ps
   * - rd_clk mean at the read port, SS, final
     - 136.4 ps
     - 140.6 ps
   * - Worst SRAM pin hold (hold report)
     - +16.2 ps
     - +14.3 ps
   * - Worst input hold with ideal edges
     - +3.06 ps, apb_pwdata[13], fast
     - +3.22 ps, apb_pwdata[5], fast
   * - Delay cells of the input hold stage
     - 6
     - 15
   * - Scan flops, longest chain
     - 11,868, 523
     - 11,934 with 66 spare, 527
   * - SLVT cells
     - 221
     - 263

Setup at SS lost 33 ps against release 1.3. The worst path is now from the grid writer's ``done_pipe[2]`` to slot control's ``in_flight[14]`` (release 1.3: the CORESET map, ``interleaved`` to ``bundles_total[8]``), and at +91.7 ps it stays well above the +60 ps that later changes must keep. The clk tree has 765 buffers against release 1.3's 607.
The hold buffers between gated and free registers fell by 132 and those on scan hops rose by 98, since the spare flops and the chains along the new leaves add hops.

Checks that see the spares, on the routed netlist of the closing run:

* cell list: 0 of 56,375 cell instances outside the approved list, spare and tie cells included; SLVT share 0.5%.
* chain view: 24 chains, 11,934 flops, 66 of them spare, longest chain 527 of at most 800; ``make scan-view-bad`` rejected the crossed chains, a chain limit one below the longest chain and a spare flop with D tied high.
* capture simulation: 94,070 captures of ordinary flops and 528 of spare flops compared in 24 patterns, 0 failures; ``make capture-sim-bad`` failed on the flipped inversion and on a spare flop tied high, as it must.
* four-state reset simulation: 13,550 checks passed on the routed netlist, each spare flop at 0 after its first clock edge; ``make reset-sim-bad`` failed exactly on the spare flop tied high.
* sign-off equivalence (equiv and rtl) passed with the spare gates unloaded and the spare flops loading only the next scan input.

What was not checked: no test loads a spare into a real change, which is release 1.5's job, and the spare flops' clock arrivals are read only through sign-off's clock checks, which held them within the slew and port skew limits once no spare flop ended a chain at a port.
