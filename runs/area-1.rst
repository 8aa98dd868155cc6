area-1: standard-cell area and hold buffers of release 1.2
==========================================================

Release 1.1 met its power goal with 8,981.8 um2 of standard cells, against release 1.0's 8,468.5 um2, and 4,613 hold buffers against 2,939.
We measured where the area went, took the hold legs out of the gated register groups, fed the SRAM gates by arrival, copied the register gates whose flops spread across the die, and moved hold padding to the routed layout.
The closing run has 8,160.1 um2 of standard cells and 2,782 hold buffers, with power over DCI traffic at 41.5 mW and setup at +122.0 ps.
Two read pins of the SRAMs stay up to 0.6 ps outside their 10 ps window at the final step (signoff/pending).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - release 1.0 and 1.1
     - ``make breakdown`` on the build of release 1.0's layout (signoff-3 run F) and on that of release 1.1's release run (b38d329)
   * - trials
     - ``make layout`` at 8 threads in a working clone, with hold buffers counted by ``scripts/hold_buffers.py`` and setup from the flow's final report; the table below
   * - first closing run
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 7de3544: SIGNOFF PASS, but the read port's rd_clk mean was 205.5 ps
   * - closing run
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 45f5023: SIGNOFF PASS with 28 checks, every own check passing but ``clock-pins``

Area by kind
------------

``make area-report`` counts a synthesized cell at its synthesized master (a flop at its scan twin) and puts every change of master into "upsized", and its routed total must equal sign-off's ``cell_area_um2``.
A hold multiplexer is the cell in front of a gated flop that reads that flop's own output, so counters and shifts that read their own state count too, and the class is an upper bound.

.. list-table:: Routed standard-cell area (um2)
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - flops
     - 4,331.2
     - 4,331.4
     - 4,331.2
   * - clock gates
     - 2.1
     - 43.3
     - 60.6
   * - hold multiplexers of gated groups
     - 100.6
     - 750.3
     - 175.6
   * - other logic
     - 3,406.7
     - 2,959.9
     - 2,968.8
   * - ties
     - 3.6
     - 3.6
     - 4.2
   * - clock tree
     - 70.1
     - 129.1
     - 130.5
   * - hold buffers
     - 256.0
     - 369.7
     - 191.0
   * - repair buffers and inverters
     - 256.3
     - 315.6
     - 234.2
   * - upsized, net
     - 42.0
     - 78.9
     - 64.0
   * - total (sign-off)
     - 8,468.5
     - 8,981.8
     - 8,160.1

Synthesis gave 52,799 cells (6,997.2 um2) in release 1.0, 55,406 (7,250.0 um2) in release 1.1 and 49,302 (6,673.3 um2) now.
``make synth-units`` synthesizes each unit with gated groups alone at release 1.1 and now; the hold legs took 6,832 cells and 582.2 um2 out of the 18 units, most of them in ``lane_reg_fmt`` (-1,599 cells), ``dci_ingress`` (-991), ``lane_fill`` (-761), ``dmrs_gen`` (-714) and ``lane_rate_match`` (-686).

Hold buffers by class
---------------------

``make hold-report`` follows each hold buffer to its first loads, and times the worst hold path into each load at the fast corner alone on the final parasitics.
Skew is the capture clock less the launch clock, with the derates and without pessimism removal.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Skew, mean / worst (ps)
   * - SRAM inputs
     - 2,104
     - 3,403
     - 755
     - 16.9 / 22.9
   * - port registers
     - 20
     - 24
     - 124
     - 21.9 / 26.0
   * - scan hops
     - 185
     - 308
     - 403
     - 23.7 / 42.2
   * - scan input from a port or logic
     - 41
     - 39
     - 22
     - 26.1 / 32.5
   * - pairs of gated and free registers
     - 522
     - 755
     - 1,456
     - 25.5 / 37.3
   * - rest
     - 67
     - 84
     - 22
     - 26.3 / 36.4
   * - total
     - 2,939
     - 4,613
     - 2,782
     -

Each class was taken at its cause before the repair padded it:

- SRAM inputs: the SRAM pins now arrive at their clock's register mean, on a tap shared with the registers that launch into them, so the derates of the common path cancel. The 512 write data bits of the banks take 513 buffers, against 2,446 in release 1.1.
- All classes: the tree and global-route repairs padded each failing end to 8 ps on estimated wires, and those ends came out 10 to 20 ps above that once routed. These repairs now pad only ends that fail, and the routed repair pads to 9 ps on extracted wires. The tree stage may also use the HB1xp67 to HB4xp67 hold cells.
- Pairs of gated and free registers grew, because a group without a hold leg loads its source directly (``rb_map`` into ``dci_map``, ``scan.info`` into ``fill.info_shift``, the ingress beats into ``desc``), where the hold leg had added a cell of delay. The skew behind them is mostly the 5% derates below the gates.
- Scan hops and port registers rose with the copied gates, whose flops now sit under more and smaller subtrees.

Clock trees
-----------

.. list-table:: Late arrival at SS (ps), final step
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - SRAM pins against their clock's register mean, clk
     - +12.9 to +32.2
     - +27.8 to +44.8
     - -8.3 to +1.6
   * - the same, rd_clk
     - +22.3 to +41.1
     - +26.6 to +60.2
     - -7.5 to +10.6
   * - rd_clk mean at the read port's registers, midway between early and late
     - 95.5
     - 166.3
     - 133.9
   * - clk mean at all registers
     - -
     - 260.3
     - 242.5

After the tree the SRAM pins lay between -7.5 and +14.7 ps of their means (``4_cts_gates.rpt``), and the read pins of banks 2, 4, 5 and 7 were 10.4 to 14.7 ps late.
At the final step the read pins of banks 2 and 7 are 10.5 and 10.6 ps late, against the plan's 10 ps.

Before the copies, the 56 read address flops of the eight banks sat behind one gate with a subtree of three levels, which took 115 ps below the gate, and the tree builder delayed every free rd_clk register to match.
The first closing run (7de3544) had a read port mean of 205.5 ps there, and the clk mean was 289.0 ps.
With a copy of each gate for every part of its flops that fits 40 um (66 copies of 165 gates), the clk tree shrinks from 283 to 301 ps of insertion to 227 to 253 ps, and rd_clk from 204 to 206 ps to 132 to 141 ps (CTS-0901 lines of the tree step).
The shallower rd_clk tree has no net near banks 0 to 3 that comes early enough for a gate there, which is what leaves banks 2 and 7 late.

Repair and resizing
-------------------

Setup repair aims at 50 ps at every stage, which leaves the routed layout at +122.0 ps at SS in sign-off.
The resize-down stage after the global-route repair found 12,027 cells larger than their synthesized masters, 11,868 of them scan flops, which stay.
It took 154 cells back to their synthesized masters and kept 5 for setup, in the trial of 9b00e74; most of the rest were cells of sizes that the layout bars (``*xp*``), which repair had to replace.
The router's own power recovery (``repair_timing -recover_power``) resized nothing on this design.

Trials
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers
     - Area (um2)
     - Setup, flow (ps)
     - Kept
   * - release 1.1's netlist, SRAM gates fed by arrival
     - 3,101
     - -
     - +68.8
     - yes
   * - and taps shared with the launching registers
     - 2,903
     - 8,824.1
     - +60.6
     - yes
   * - and the tree stage's hold margin at 0
     - 3,250
     - -
     - -
     - no, the global-route repair added 935
   * - release 1.2's RTL, release 1.1's margins
     - 4,037
     - 8,310.8
     - +62.3
     - -
   * - and HB cells at the tree stage
     - 3,121
     - 8,213.0
     - +67.5
     - yes
   * - and every small cell allowed
     - 3,357
     - 8,206.8
     - -
     - no
   * - and hold padded on the routed layout
     - 2,729
     - 8,190.0
     - +59.3
     - yes
   * - and setup aimed at 50 ps
     - 2,726
     - 8,191.4
     - +142.3
     - yes
   * - and resizing to synthesized masters of barred sizes
     - 3,486
     - 8,218.6
     - +85.2
     - no
   * - and resizing within the allowed sizes
     - 2,722
     - 8,187.3
     - +123.5
     - yes (sign-off +131.0 / +8.9 ps)
   * - and tap passes until every pin is in, gates kept from repair
     - 2,550
     - 8,164.9
     - +128.4
     - yes
   * - and the reset synchronizer's kept net (first closing run)
     - 2,299
     - 8,089.2
     - +78.4
     - no, rd_clk mean 205.5 ps
   * - and register gate copies
     - 2,800
     - 8,152.8
     - +118.6
     - yes, read pins up to +19.4 ps
   * - and SRAM gates on buffers from the clock port
     - -
     - -
     - -
     - no, read pins up to +114 ps
   * - and a branch from the port to the late gates
     - -
     - -
     - -
     - no, worst pin +32.9 ps against +19.4
   * - and larger gate cells for late SRAM gates, 3 ps aim
     - 2,738
     - 8,153.3
     - +125.0
     - no, read pins up to +12.1 ps
   * - the same with a 5 ps aim (closing run)
     - 2,782
     - 8,160.1
     - +114.7
     - yes

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (power-1)
     - Release 1.2 (closing run)
   * - cell_area_um2
     - 8,981.8
     - 8,160.1 (goal at most 8,468)
   * - power over DCI traffic, TT
     - 41.8 mW
     - 41.5 mW
   * - setup at SS / hold at FF
     - +119.6 / +6.7 ps
     - +122.0 / +9.9 ps
   * - static drop, VDD / VSS
     - 0.63 / 0.66%
     - 1.02 / 0.66%
   * - synthesized / placed cells
     - 55,406 / 64,140
     - 49,302 / 55,284
   * - clock slew at TT
     - 39.3 ps
     - 38.9 ps

Every SRAM pin has at least the block's worst hold slack at FF, +9.9 ps, against release 1.0's +5.6 ps.
The worst drop on VDD moved from bank 2's macro to a clk leaf buffer beside the banks.

.. image:: area-1.png

Not done
--------

- The read pins of banks 2 and 7 stay outside 10 ps (pending row ``clock-pins``).
- The hold buffers between gated and free registers were not worked down further, and the copies added scan hops.
- The plan's resize-down removed little, because the cells that repair made larger are mostly replacements of barred sizes.
