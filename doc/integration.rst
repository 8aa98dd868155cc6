pdcch_tx integration notes
==========================

pdcch_tx is a hard block with nine SRAM macros, one instance per 100 MHz carrier, so the processor carries four of them.
It is timed and signed off on its own, with each port group budgeted against its neighbour, and the processor sees it through the views listed below.

Figures come from two runs on the same layout:

* run C, the full sign-off of commit bccdbaf (first full sign-off runs, run C);
* run C measured, ``make measure`` on run C's layout at commit 7e9b8fc, which writes its report into ``measure/`` of the layout folder.

The block is not signed off yet, and the closing run will renew these figures.
Figures that involve the SRAMs rest on their typical-only views and are estimates.

Outline and orientation
-----------------------

The block is a rectangle with its origin at the lower left corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 192.672 x 120.150 um (23,149.5 um2)
   * - Core
     - (2.160, 2.160) to (190.512, 117.990) um
   * - Cells (run C)
     - 65,300 standard cells, 9 macros
   * - Utilization (run C measured)
     - 53.0% without physical-only cells, 97.1% with taps and fillers (macros counted in both)
   * - Signal layers
     - M2 to M7 for wires (M1 inside the cells), with a third of the M7 tracks left to the processor
   * - Supply layers
     - M8 and M9, pins on both

The views are written for orientation R0.
MX keeps every pin on its edge and the M7 stripes and M9 straps at the same x, and mirrors the pin spans from north to south.
MY and R180 would put the descriptor and APB pins on the east edge, where the requirements put them on the west.

The instance must be placed so that the block's M7 tracks lie on the processor's M7 track grid (pitch 0.064 um, the block's first track at x = 0.016 um).

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the die.
The spans below are fixed by the team's pin order, and the order within each group is the listed one.
The positions inside a span come from the pin placer, and the LEF of the closing run gives them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span allowed (um)
     - Span used in run C (um)
     - Pins
   * - west
     - M4
     - y 62.48 to 108.14
     - y 62.51 to 69.04
     - clk, rst_n, dci_valid, dci_last, dci_data[63:0], dci_ready (69)
   * - west
     - M4
     - y 12.02 to 55.27
     - y 47.34 to 55.21
     - pclk, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0], apb_prdata[31:0], apb_pready, apb_pslverr (83)
   * - east
     - M4
     - y 45.66 to 74.49
     - y 45.71 to 53.20
     - rd_clk, rd_rst_n, map_rd_en, map_rd_addr[9:0], map_rd_data[63:0], map_slot_ready[1:0] (79)
   * - south
     - M5
     - x 11.56 to 181.11
     - x 92.94 to 97.64
     - scan_en, scan_mode, scan_in[k] and scan_out[k] in pairs for k = 0 to 23 (50)

The pin placer may also use M6 on the west and east edges, and in run C it used M4 only.
Every input is registered and every output comes from a flop or from the reset gating behind one (pdcch_tx interface, Ports).

Supply pins
~~~~~~~~~~~

VDD and VSS have pins on the M9 and M8 straps of the block's grid, 1.6 um wide.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Centres (um)
     - Extent (um)
   * - VSS
     - M9, vertical
     - 18
     - x = 4.16 + 10.8 k
     - y 2.15 to 118.36
   * - VDD
     - M9, vertical
     - 17
     - x = 9.56 + 10.8 k
     - y 2.15 to 118.36
   * - VSS
     - M8, horizontal
     - 11
     - y = 4.16 + 10.8 k
     - x 2.16 to 190.51
   * - VDD
     - M8, horizontal
     - 11
     - y = 9.56 + 10.8 k
     - x 2.16 to 190.51

The processor feeds the block on M9.
The block's drop figures below hold every M9 pin shape at the supply, so the processor's M9 must reach each strap.

M7 stripes of the processor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block leaves four of every twelve M7 tracks free for the processor's own wires.
In block coordinates the free stripes run from x = 0.768 k to 0.768 k + 0.224 um (k = 0 to 250), over the full height of the die.
Each stripe holds the four M7 tracks at x = 0.016, 0.080, 0.144 and 0.208 um past its start.
The block has no signal wire above M7 (run C), and in run C's final DEF no M7 wire or via of the block lies in a stripe.

Clocks
------

Each clock port drives its own tree, and the clocks are asynchronous to each other.
The SRAM clock pins hang on buffers of their own, each fed from the net that drives the nearest register leaf buffer.
The insertion delay below is taken at the port registers, which capture from a port or launch to one (scan and reset ports included).
It is the midpoint of the early and late arrival, counted from the clock edge at the input of the driving cell that the SDC puts on the clock port.

.. list-table:: Insertion delay at the port registers (ps, run C measured, extracted parasitics)
   :header-rows: 1

   * - Clock
     - Period
     - Port registers
     - Slow (min / mean / max)
     - Typical (min / mean / max)
     - Fast (min / mean / max)
   * - clk
     - 0.909 ns
     - 99
     - 201.4 / 205.1 / 210.8
     - 147.1 / 150.8 / 156.4
     - 116.8 / 120.6 / 127.2
   * - rd_clk
     - 2.034 ns
     - 79
     - 95.8 / 100.3 / 113.0
     - 67.8 / 71.6 / 84.3
     - 52.7 / 56.3 / 69.1
   * - pclk
     - 10.0 ns
     - 83
     - 101.4 / 102.4 / 103.3
     - 75.1 / 76.2 / 77.1
     - 60.4 / 61.6 / 62.4

The skew among the port registers is at most 9.3 ps on clk, 17.2 ps on rd_clk and 2.1 ps on pclk, at any corner.
With the 5% derates of the SDC, the earliest arrival at the slow corner is 183.6 ps (clk), 87.6 ps (rd_clk) and 92.3 ps (pclk), and the latest is 228.8, 123.3 and 112.7 ps.
The largest clock slew at a register is 37.8 ps at the typical corner (run C).

The port budgets of the block's SDC count from the mean clock arrival at all registers of the clock.
Sign-off put that mean within 2 ps of the port-register mean above at every corner (206.6 ps for clk at the slow corner, run C).
The processor's clock should therefore reach the block's clock port that much earlier than it reaches the neighbour's registers.
Shift mode uses the same trees, so the same insertion delays hold there.

Port paths
~~~~~~~~~~

The longest path inside the block for each port group, without the outside delay and the clock tree, is listed below.
Each of the longest outputs starts at the reset synchronizer of its domain, whose output gates the handshake and data outputs (pdcch_tx interface, Resets).

.. list-table:: Longest path inside the block (ps, run C measured)
   :header-rows: 1

   * - Group
     - Direction
     - Budget outside
     - Slow
     - Typical
     - Fast
     - Slack at slow
   * - ``dci_``
     - in
     - 360
     - 196.1
     - 133.0
     - 96.5
     - 217.3
   * - ``dci_``
     - out
     - 360
     - 354.2
     - 242.4
     - 181.5
     - 149.9
   * - ``map_``
     - in
     - 1,000
     - 126.3
     - 78.6
     - 56.2
     - 809.6
   * - ``map_``
     - out
     - 900
     - 305.0
     - 206.5
     - 151.2
     - 761.7
   * - ``apb_``
     - in
     - 4,000
     - 107.7
     - 72.1
     - 51.9
     - 5,531.1
   * - ``apb_``
     - out
     - 4,000
     - 348.7
     - 228.5
     - 160.9
     - 5,346.3

Resets
------

The block has one active-low reset per clock domain, each synchronized on both edges inside the block, so the processor may assert and release them at any time and in any order.
A reset of one domain leaves the other domains running, and the clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
   * - rst_n
     - clk
     - 40 ns
   * - presetn
     - pclk
     - 40 ns
   * - rd_rst_n
     - rd_clk
     - 8 rd_clk cycles

The interface document (pdcch_tx interface, Resets) gives what each reset clears and when each port takes its first transfer after it.
With ``scan_mode`` at 1 the raw reset ports drive the domains in place of the synchronizers, so the tester controls reset directly.

Scan
----

The block has 24 scan chains of scan flops, stitched inside the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - scan_in[21:0], scan_out[21:0]
     - chains 0 to 21, clocked by clk
   * - scan_in[22], scan_out[22]
     - chain 22, clocked by rd_clk
   * - scan_in[23], scan_out[23]
     - chain 23, clocked by pclk
   * - scan_en
     - shift enable of every scan flop, also opens every clock gate
   * - scan_mode
     - selects the raw reset ports in place of the synchronizers

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - scan_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk 0.909 ns, rd_clk 2.034 ns, pclk 10 ns
   * - shift
     - 1
     - 1
     - 10 ns test clock on every clock port

Capture (``scan_en`` 0 with ``scan_mode`` 1) has no constraints of its own and was not timed.

The limits are:

* at most 800 flops in a chain;
* one clock domain in a chain;
* no chain ends on the first stage of a synchronizer, and the synchronizer flops are not in the chains;
* in shift, 3 ns of outside delay on each scan port against its chain's clock.

Chains are being reordered along the clock leaves after the tree, and the closing run gives their lengths.
Run C had shift setup slack of 5.42 ns at the slow corner and hold slack of 9.0 ps at the fast corner.
In func mode the scan outputs of run C are unknown after reset, because each chain ends on a data flop without reset (see what stays open).

IR drop
-------

The processor's budget is a static drop of 2% of the supply on each rail, and drops add across the levels.
The processor's own drop to the block's M9 pins and the block's drop from those pins to its cells must together stay within 2%.

.. list-table:: Static drop of the block from its M9 pins (run C, 0.70 V, 82.8 mW on the workload test)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst at
   * - VDD
     - 2.58% (18 mV)
     - the table macro
   * - VSS
     - 2.72% (19 mV)
     - the table macro

The analysis assigned 7.4 mW to each bank and 5.1 mW to the table, where the requirements give 3 mW and 2 mW for IR analysis.
With run C's figures the block alone uses more than the whole budget, which is open.
The table's path to the M8 mesh is being improved, and the closing run gives the figures that the processor can plan with.

Cell list
---------

The yield-approved cell list is generated from the installed ASAP7 Liberty and LEF files, and any netlist can be checked against it:

.. code-block:: sh

   python3 scripts/approved_cells.py generate --out build/cells
   python3 scripts/approved_cells.py check --list build/cells/approved.txt \
     --macro fakeram7_128x64 --macro fakeregfile_128x64 NETLIST.v

``generate`` reads the platform of ``$FLOW_HOME`` unless ``--lib-dir`` and ``--lef-dir`` name other folders, and writes the list, the withdrawn cells with their reasons and the dont-use lists.
``check`` takes one or more Verilog netlists, counts every instance of a cell that the netlist does not define itself, and skips the macros named with ``--macro``.
It prints each master outside the list with its count and reason, and exits with 1 if there is any.
A hierarchical netlist of the processor can be checked the same way, since the modules it defines count by their contents.
Within the project, ``make check-cells CHECK_NETLIST=NETLIST.v`` runs the same check.
Run C's routed netlist had 0 of 65,300 cells outside the list.

Views
-----

``make views`` builds the hand-off views from the final database into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners or modes
   * - Layout
     - ``pdcch_tx.gds``
     -
   * - Abstract
     - ``pdcch_tx.lef``
     -
   * - Timing
     - ``pdcch_tx_slow.lib``, ``pdcch_tx_typ.lib``, ``pdcch_tx_fast.lib``
     - slow, typical, fast
   * - Netlist
     - ``pdcch_tx.v`` without physical-only cells, ``pdcch_tx_physical.v`` with them
     -
   * - Parasitics
     - ``pdcch_tx_slow.spef``, ``pdcch_tx_typ.spef``, ``pdcch_tx_fast.spef``
     - slow, typical, fast
   * - Constraints
     - ``pdcch_tx_func.sdc``, ``pdcch_tx_shift.sdc``, stand-alone
     - func, shift

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
   * - slow
     - SS, 0.63 V, 100 C
   * - typical
     - TT, 0.70 V, 25 C
   * - fast
     - FF, 0.77 V, 0 C

The SRAM macros have a typical view only (0.70 V, 25 C), which the constraints derate by 10% at every corner.

The kit has one set of extraction rules, so the three SPEF files come from the same extraction, and sign-off read the same wire capacitance at every corner (50.8 pF, run C).
The SRAM macros are kit stand-ins without a layout, so their cells in the GDS are empty, and timing, power and drop that involve them are estimates.

What stays open
---------------

* Static IR drop of 2.58% on VDD and 2.72% on VSS in the block alone, against 2% for the processor.
* The scan outputs are unknown after reset in func mode, until each chain ends on a flop that reset clears.
* The chain order along the clock leaves, which changes the chain lengths and the hold buffers.
* The views are being built and have not been checked at the processor level.
* Capture mode has no constraints, so it was not timed.
