pdcch_tx integration notes
==========================

pdcch_tx is a hard block with nine SRAM macros, one instance per 100 MHz carrier, so the processor carries four of them.
It is timed and signed off on its own, with each port group budgeted against its neighbour, and the processor sees it through the views listed below.
Release 1.1 gates the clocks of the SRAM macros and of most register groups, which brings the block's power over DCI traffic down from 86.2 mW to 41.8 mW.
Release 1.2 brings the standard-cell area back to 8,158.5 um2, from 8,981.8 um2 in release 1.1 and 8,468.5 um2 in release 1.0.
Release 1.3 signs the block off in the capture and at-speed test modes as well, hands off the views of all four modes, a scan chain view and the test notes below, and holds every input's hold slack at 0 or more with ideal input edges.
Release 1.4 is a new base layout of the same RTL with 66 spare groups in its rows (Spare cells), so that a later fix of control logic can be made in the metal and via layers alone.
No port, pin, pin order, orientation, function or interface behaviour changed in releases 1.3 and 1.4.
Release 1.5 adds STATUS bit 12 ``idle`` in the metal and via layers alone, with spare cells of release 1.4 (Release 1.5 change). Its pins, pin order, LEF abstract and SDC are release 1.4's.

Release 1.5 was signed off in all four modes by the record run eco-1, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit a294d00, with its own configuration and a ``[frozen]`` table against release 1.4.
The ECO changed 32 nets and no cell, so the layout figures below that are labelled spare-1 are release 1.4's, and eco-1 gave the same values, sign-off's worst slacks within 0.9 ps, the port path delays of ``make measure`` within 0.2 ps and their slacks within 4.8 ps, and the power over DCI traffic within 0.001 mW (comparison in eco-1), unless an eco-1 figure is given.
Release 1.4's figures come from the record run spare-1, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 2bb7b29, which built release 1.4's layout with its input hold stage and signed it off in all four modes (SIGNOFF PASS, 28 checks).
Figures labelled spare-1 are release 1.4's and come from that run, and the measurements (``make measure``), the views and their check now run on the released layout.
A few one-off figures came from a single reading outside ``make signoff`` or from a comparison with another run, so they could not be taken again from spare-1's build.
Each of them keeps the label of the run that made it: release 1.1's closing run (power-1), release 1.2's record run (area-2) or release 1.2's first build (commit f91ae96).
Releases 1.4 (commit a736b36), 1.3 (commit c2ddad9), 1.2 (commit 9fb300c), 1.1 (commit b38d329) and 1.0 (commit 5700f43) remain rebuildable from their commits.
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
   * - Cells
     - 56,375 standard cells, 9 macros
   * - Utilization
     - 49.7% without physical-only cells, 97.1% with taps and fillers (macros counted in both)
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
The positions inside a span come from the pin placer, and the final DEF gives them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span allowed (um)
     - Span used (um)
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
     - x 94.19 to 98.89
     - scan_en, scan_mode, scan_in[k] and scan_out[k] in pairs for k = 0 to 23 (50)

The pin placer may also use M6 on the west and east edges, and in this layout it used M4 only.
The spans used are the pin centres in the final DEF.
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
     - y 2.15 to 118.00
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
Sign-off's routing check found no signal net above M7, and the floorplan check counted 1,004 of the 3,011 M7 tracks (33.3%) reserved in 251 stripes.
We also scanned the final DEF of release 1.1 (power-1) once for wires in the stripes, and none of its 2,389 M7 signal segments, 4,079 M6 to M7 signal vias and 1,764 M7 vias of the grid lay in a stripe.
That scan is not part of ``make signoff`` and was not repeated on the later layouts.
In spare-1 the views check found all 251 stripes open in the abstract.

Clocks
------

Each clock port drives its own tree, and the clocks are asynchronous to each other.
Every SRAM clock pin is behind a clock gate in its macro wrapper, 17 in all, which opens only in the cycles that access the macro (write enable for a bank's write clock, read enable for its read clock, chip enable for the table).
The macro clocks therefore pulse only on accesses.
Each of these gates is placed beside its pin and fed from the tap of its tree that brings the pin close to the mean clock arrival at the registers of its clock.
The write and table gates are ICGx4 cells apart from bank 3's write gate, an ICGx3, and the eight read gates are ICGx4, ICGx5 or ICGx5p33DC cells.
Eleven of the 17 gates sit behind a tap buffer (BUFx3, BUFx4 or BUFx6f).
At the slow corner the final gates report puts the clk pins 5.1 ps early to 3.1 ps late against that mean, and the rd_clk pins 0.1 to 5.2 ps late.
The RTL has 148 register gates, and the tree copies those whose flops spread over 40 um, so the routed netlist has 213 register gates (65 copies).
Behind them are 10,736 of the 11,558 clk flops and 56 of the 220 rd_clk flops, and pclk has none.
``scan_en`` opens every gate, so shift clocks every flop and macro pin.
The port budgets of the block's SDC count from the mean clock arrival at all registers of the clock.
The table gives that mean as sign-off's clock check reports it, with the port registers (those that capture from a port or launch to one) that the check compares against it in func.

.. list-table:: Mean clock arrival at the registers (ps, sign-off of spare-1, extracted parasitics)
   :header-rows: 1

   * - Clock
     - Period
     - Port registers
     - Slow
     - Typical
     - Fast
     - Largest port register offset
   * - clk
     - 0.909 ns
     - 112
     - 229.9
     - 169.7
     - 136.6
     - 11.8 (slow)
   * - rd_clk
     - 2.034 ns
     - 80
     - 141.5
     - 101.6
     - 79.2
     - 3.4 (slow)
   * - pclk
     - 10.0 ns
     - 81
     - 97.6
     - 74.1
     - 61.0
     - 1.1 (fast)

The processor's clock should therefore reach the block's clock port that much earlier than it reaches the neighbour's registers.
``make measure`` gives the insertion delay at the port registers below.
It counts from the clock edge at the driving cell of the clock port, as the port budgets do, and takes each register's delay midway between its early and late arrival.
The earliest and latest arrivals are the extremes with the SDC's derates applied.
It counts one more port register in each clock than sign-off's clock check.

.. list-table:: Clock insertion delay at the port registers (ps, ``make measure`` in spare-1)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Skew
     - Earliest
     - Latest
   * - clk
     - slow
     - 113
     - 214.8
     - 224.6
     - 232.9
     - 18.1
     - 195.8
     - 254.6
   * - clk
     - typical
     - 113
     - 159.3
     - 166.0
     - 173.9
     - 14.5
     - 145.4
     - 188.5
   * - clk
     - fast
     - 113
     - 128.2
     - 133.9
     - 141.3
     - 13.2
     - 117.3
     - 152.8
   * - rd_clk
     - slow
     - 81
     - 139.2
     - 140.6
     - 145.1
     - 5.8
     - 127.8
     - 158.6
   * - rd_clk
     - typical
     - 81
     - 99.8
     - 100.9
     - 104.2
     - 4.4
     - 91.8
     - 113.6
   * - rd_clk
     - fast
     - 81
     - 77.7
     - 78.7
     - 81.5
     - 3.8
     - 71.8
     - 88.5
   * - pclk
     - slow
     - 82
     - 96.6
     - 97.3
     - 98.0
     - 1.4
     - 87.7
     - 107.1
   * - pclk
     - typical
     - 82
     - 72.7
     - 73.7
     - 74.5
     - 1.8
     - 66.3
     - 81.2
   * - pclk
     - fast
     - 82
     - 59.4
     - 60.5
     - 61.4
     - 2.0
     - 54.5
     - 66.5

The largest clock slew at a register is 39.4 ps at the typical corner, against the limit of 60 ps (sign-off, spare-1).
Shift mode uses the same trees, so the same insertion delays hold there.

Port paths
~~~~~~~~~~

The longest path inside the block for each port group, without the outside delay and the clock tree, is listed below.
The longest output of each group starts at the reset synchronizer of its domain at every corner, since that synchronizer's output gates the handshake and data outputs (pdcch_tx interface, Resets).

.. list-table:: Longest path inside the block (ps, ``make measure`` in spare-1)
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
     - 181.2
     - 117.1
     - 87.7
     - 273.4
   * - ``dci_``
     - out
     - 360
     - 317.6
     - 219.6
     - 166.0
     - 171.1
   * - ``map_``
     - in
     - 1,000
     - 126.0
     - 81.9
     - 56.7
     - 793.1
   * - ``map_``
     - out
     - 900
     - 299.1
     - 198.5
     - 142.9
     - 765.7
   * - ``apb_``
     - in
     - 4,000
     - 144.5
     - 94.1
     - 66.0
     - 5,483.7
   * - ``apb_``
     - out
     - 4,000
     - 304.4
     - 203.8
     - 147.4
     - 5,390.3

The table counts paths to register data pins, except the ``dci_`` input at the fast corner, which ends at a clock gate enable. ``dci_valid`` also reaches the enable of the input data register's clock gate through one AO21, the only input that meets logic before a register (pdcch_tx interface, Ports). In release 1.2 the gate has copies, and sign-off's worst path of this kind ends at the enable of ``u_ingress.u_data_q_gate.u_icg_copy3``. Sign-off gives it +308.1 ps of setup slack at the typical corner and +354.8 ps at the fast one, and at both corners it is the worst setup path that ends at a register or gate inside the block. At the fast corner such a path is also the longest ``dci_`` input of ``make measure`` (87.7 ps, to the enable of ``u_icg_copy5``). Its slack at the slow corner is release 1.1's (+206.8 ps, power-1), from a one-off OpenSTA run, because neither sign-off nor ``make measure`` reports it.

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
With ``scan_mode`` at 1 the raw reset ports drive the domains in place of the synchronizers, so the tester controls reset directly (Test).

Test
----

The block has 24 scan chains of scan flops, stitched inside the block, and four timing modes.
The SRAM macros are not in the chains, and the block has no memory BIST (SRAM macros).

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
     - Resets
     - Clocks
     - Outside delay of the ports (each way, min 0)
   * - func
     - 0
     - 0
     - through the synchronizers
     - clk 0.909 ns, rd_clk 2.034 ns, pclk 10 ns
     - functional budgets, scan ports 100 ps
   * - shift
     - 1
     - 1
     - raw ports, bounded to the 10 ns period
     - 10 ns on every clock port
     - functional budgets, scan ports 3 ns
   * - capture
     - 0
     - 1
     - raw ports, changed only in a cycle without a capture pulse
     - 10 ns, one clock a pattern
     - ``dci_``, ``map_`` and ``scan_`` 3 ns, ``apb_`` 4 ns
   * - at_speed
     - 0
     - 1
     - raw ports, held high
     - clk 0.909 ns, rd_clk 2.034 ns, pclk 10 ns, two pulses of one clock a pattern
     - functional budgets, scan ports 100 ps

``scan_mode`` stays at 1 through all test, and the tester holds it and ``scan_en`` at the values above.
Each port budget counts against the port's own clock (Port paths).

A pattern runs as follows:

* Shift. With ``scan_en`` at 1 every clock port carries the 10 ns test clock, and the chains of all three clocks may shift together. The tester applies ``scan_in`` up to 3 ns after a clock edge and samples ``scan_out`` up to 3 ns before the next one. Every clock gate is open.
* Capture. With the clocks stopped, ``scan_en`` falls. The tester then pulses one of clk, rd_clk and pclk once, with the data ports held. ``scan_en`` rises again before the next shift clock. The three domains are not balanced to each other, so a pattern never pulses two clocks, and the crossings between them have no hold check in any mode.
* At speed (launch off capture). ``scan_en`` falls and stays low while one clock pulses twice at its functional period, the first pulse launching and the second capturing. No at-speed scan enable is needed. The resets stay high.
* In both capture modes every clock gate follows its functional enable.

With ``scan_mode`` at 1 each raw reset port passes its synchronizer and reaches every reset-cleared flop of its domain and the gated port outputs at once.
In func the gated outputs follow the port two clock edges later, on assertion and on release, so ``dci_ready`` stays high for two clk edges after ``rst_n`` falls.
In capture a reset may change only in a tester cycle without a capture pulse, so it is bounded to the 10 ns period with no hold check, and in at_speed it is held inactive.

In shift a reset port may change in any cycle without disturbing the shift.
``scan_en`` selects the scan input of every scan flop, so the synchronous reset terms at the D inputs are not captured.
It also opens every clock gate through its test enable, so the reset terms in the gate enables stop no clock.
The chains themselves run from flop output to scan input and contain no reset logic.
What the reset can still change in shift is the gated port outputs, through one gate each, the first stage of its own synchronizer, as in func, and the synchronous reset of the ten handshake synchronizer flops.
These flops are outside the chains, so the shift neither loads nor observes them.
The paths are bounded to the 10 ns period with no hold check.
The shift constraints hold the test enables at 0 for the timer alone (Timing models), so the timer also times the reset paths into the gate enables, which the gates ignore while ``scan_en`` is high.

The limits are:

* at most 800 flops in a chain;
* one clock domain in a chain;
* no chain ends on the first stage of a synchronizer, and the synchronizer flops are not in the chains.

Chains
~~~~~~

The chains are stitched again along the clock leaves after the tree.
In release 1.4 chains 0 to 21 hold 523 to 527 flops, chain 22 holds 214 and chain 23 holds 166 (11,934 flops, 66 of them spare flops, which never end or start a chain).
Each chain ends on a flop that reset clears, so every ``scan_out`` is known after the resets in func mode.
The kit's scan flop has only an inverted output, which feeds the next flop's scan input, so every second flop of a chain holds its scan-in bit inverted.
``scan_out`` is inverted against ``scan_in`` on 13 chains (1, 2, 4, 5, 6, 8, 10, 11, 12, 13, 14, 15 and 17), since the router also put an inverter before the port on some chains, so the inversion does not follow from the length alone.
Each flop stores its RTL register's value, not its inverse.

The chain view (``scan_chains.txt``, written by ``make scan-view`` from the routed netlist) gives, for each chain, its ports, clock, length and whether ``scan_out`` is inverted, and for each flop in shift order, from ``scan_in`` on, its instance, RTL register and bit, its inversion against ``scan_in`` and against the register, whether it captures an SRAM output, and the fewest pulses of its clock after which an unknown can reach it.
It also lists the 16 flops outside the chains with their clocks.

Unknown values for ATPG come from the SRAM outputs and from those 16 flops: the two stages of each reset synchronizer, which ``scan_mode`` bypasses, and the handshake synchronizers between the domains.
In release 1.4, 128 flops capture an SRAM output directly (``u_code.word`` of the lane and ``u_read.read_word``, 64 each).
An unknown reaches 253 flops within one pulse of their clock and 695 more within two.

Checks
~~~~~~

* The scan shift simulation (``make scan-sim``) shifts a pattern through every chain of the routed netlist and finds each chain's length equal to its stitched length.
* The capture simulation (``make capture-sim``) loads the chains of the routed netlist with random states through the scan ports, lowers ``scan_en``, pulses one clock once or twice, unloads, and compares every flop, through the chain view, with the RTL's next state from the same state. Flops that an SRAM output or a synchronizer flop can reach are masked where the two designs differ or are unknown, and counted. Each spare flop must capture 0. On release 1.4's routed netlist it compared 94,070 captures of ordinary flops and 528 of spare flops in 24 patterns with no mismatch, and 11,932 of the 11,934 scan flops in at least one pattern (the two left are ``u_read.ready_out[1:0]``, which read the rd_clk synchronizer directly). It has no delays, so it checks the capture logic and the protocol, not their timing.
* The equivalence check of the placed netlist with the RTL holds ``scan_en`` at 0 and leaves ``scan_mode`` free, so it covers the capture logic from states reached after reset. Sign-off's own comparison holds both at 0.
* The four-state reset simulation passed its 13,418 checks on the RTL and its 13,550 checks on the routed netlist, where each spare flop must hold 0 after its first clock edge and at the end of the run.

Sign-off times all four modes at every corner (sign-off of spare-1), with setup slack of +91.7 ps in at_speed and +5,418.4 ps in capture at the slow corner, and hold slack of +9.9 ps in both at the fast corner. The timing models of each mode are under Timing models.

SRAM macros
~~~~~~~~~~~

The macro inputs are driven from scan flops and the macro outputs are captured by scan flops (the 128 under Chains), so scan covers the logic around the macros, but not the macros, whose outputs are unknown to it.
The block has no memory BIST, and the kit stand-ins have only functional pins.
The macros can therefore be tested only with functional accesses from the ports, and these reach the table and the banks to a different extent.
No memory test was written or run for the block.

.. list-table::
   :header-rows: 1

   * - Macro
     - Written through
     - Read through
     - Reach from the ports
   * - Table of lane 0
     - APB (TABLE_LO, then TABLE_HI of the same word)
     - APB (TABLE_LO or TABLE_HI), and the lane's scan of words 73 to 0 for each DCI
     - Every bit of the 128 words, with any data, in any address order
   * - Grid banks 0 to 7
     - The descriptor stream, through the lane and the grid writer
     - The read port (``map_rd_addr`` on rd_clk)
     - 412 words of each buffer (824 of 1,024), with data that the coding chain sets

A write of TABLE_HI writes the whole word with the low half that TABLE_LO staged, and a read of either half reads the word through the output register that the lane also uses (pdcch_tx interface, APB registers).
Words 74 to 127, bit 63 and the entries past 511 in word 73 are never used by the lane, and APB reaches them the same way.
Each APB access is a single macro cycle, and the next one starts only after the transfer has crossed back to pclk, so a march test over APB runs far below the clock rate, and no two APB accesses reach the macro in consecutive clk cycles.
The lane reads words 73 down to 0 in consecutive clk cycles, but those reads are seen only through the REGs of the DCI.

Word w of a buffer is row {buffer, w[8:3]} of bank w[2:0].
At each slot start the grid writer writes zero to rows 0 to 51 of the buffer in every bank (words 0 to 415).
The lane writes one 32-bit REG a cycle under the half-word write mask, and two REGs of one word go in one write when the odd RB directly follows the even one.
Bank 7 takes the status word in row 63.
The read port reads words 0 to 410 and 511, one a cycle, and returns zero for words 411 to 510 without a bank access.
This leaves the following out of reach:

* Within each buffer, rows 52 to 62 of every bank and row 63 of banks 0 to 6 are never written or read (190 words for both buffers), and row 51 of banks 3 to 7 is cleared but never read (10 words).
* Grid RBs 270 to 272 lie outside every frequency map (pdcch_tx interface, Grid), so words 135, 136, 272, 273, 409 and 410 of each buffer hold only the zeros of the clear.
* Every written REG has its occupied flag (bit 31 or 63 of the word) at 1 and the power index of its descriptor in the seven bits below. Its 24 symbol bits are the coded and scrambled DCI and the DMRS, which a test sets only through the descriptor and CORESET fields, with the reference model giving the expected word.
* The status word always has bits 63:32, 30:25 and 7:5 at 0 and bit 31 at 1.

A march algorithm therefore cannot run on the banks.
A test can compare every readable word with the reference model after a slot, but coupling and address faults are found only where the traffic happens to expose them.
The bank writes and reads and the lane's table reads run at the clock rate, but the table is written only over APB, in single cycles far apart, so a table write followed at once by another access is never tested at speed.

Power
-----

Power is signed off at the typical corner (TT, 0.70 V, 25 C) over the DCI traffic of the workload run, from its first descriptor beat (11,481 ns) to its end (20,327 ns).
Before that window the testbench loads the table and the CORESETs over APB while the lane and the grid idle, so the average over the whole run is lower.

.. list-table:: Power at the typical corner (mW, spare-1)
   :header-rows: 1

   * - Group
     - DCI traffic
     - Whole run
   * - SRAM macros
     - 30.9
     - 28.8
   * - sequential (registers)
     - 6.0
     - 3.4
   * - clock tree and clock gates
     - 3.1
     - 2.3
   * - combinational
     - 1.8
     - 0.8
   * - total
     - 41.8
     - 35.3
   * - leakage, included above
     - 1.2
     - 1.2

The macro figures are the stand-ins' Liberty power at the run's activity plus the 3 mW a bank and 2 mW for the table that the specification gives (26 mW in all), so they are estimates. Over the window the Liberty part is about 0.3 mW a bank and 2.3 mW for the table.
The activity comes from a simulation without cell delays, which leaves glitch power out.
Release 1.1 drew 41.8 mW over the window and 35.3 mW over the whole run (power-1).
Release 1.0 drew 82.7 mW over the whole run (signoff-2) and 86.2 mW over the same window (pdcch_tx plan, Clock gating), most of the difference being the macro clock pins, which then took every edge.

IR drop
-------

The processor's budget is a static drop of 2% of the supply on each rail, and drops add across the levels.
The processor's own drop to the block's M9 pins and the block's drop from those pins to its cells must together stay within 2%.

.. list-table:: Static drop of the block from its M9 pins over DCI traffic (spare-1)
   :header-rows: 1

   * - Rail
     - Typical, signed off (0.70 V, 41.8 mW)
     - Slow (0.63 V, 40.1 mW)
     - Worst point, typical
   * - VDD
     - 0.63% (4.43 mV)
     - 0.78% (4.89 mV)
     - register ``g_lane[0].u_lane.u_code.word[33]``, (66.825, 98.55)
   * - VSS
     - 0.66% (4.59 mV)
     - 0.81% (5.10 mV)
     - table, (56.584, 106.752)

Both columns use the activity of the DCI traffic window, the higher of the two power figures above.
The typical column is the signed-off one, and the slow one comes from a run of the power and drop checks alone at the SS corner (``signoff/pdcch_tx.slow_window.toml``).
At the slow corner the worst VDD point is bank 2, at (158.694, 86.688), and the worst VSS point is the same table pin.
The analysis assigned about 3.3 mW to each bank and 4.3 mW to the table, their Liberty power over the window plus the 3 mW and 2 mW that the specification gives for IR analysis, so these figures lean to the high side.
The block therefore leaves at least 1.22% of the supply on VDD and 1.19% on VSS for the processor's own grid up to the block's M9 pins.
Release 1.1 left 1.37% and 1.34% (power-1), and release 1.0 left 0.60% and 0.67% (signoff-2).

The layout flow's own final report prints a larger static drop, 2.47% on VDD and 2.46% on VSS at 79.3 mW (spare-1).
It analyses the slow corner with the flow's default switching activity on every net, not a simulated workload, so it draws about twice the power of the DCI traffic window at that corner.
That figure is not the block's drop and is not compared with the budget.

Spare cells
-----------

The base layers hold 66 spare groups for metal-only fixes of control logic, 52 on a staggered grid of 17 um over the core and 14 beside control registers that the grid leaves further away.
Each group has two INVx1, two NAND2xp5, two NOR2xp67, one AOI21xp5, one OAI21xp5, one AOI22xp5, one XOR2xp5 and one BUFx2, all R, with its own TIELOx1 and TIEHIx1 and one scan flop of the design's own type (SDFHx1 L).
The instances are named ``spare_<group>_<role>`` (roles ``inv0``, ``inv1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi21``, ``oai21``, ``aoi22``, ``xor``, ``buf``, ``flop``, ``tielo``, ``tiehi``), and ``scripts/spare_spread.py`` lists them by group from any DEF of the block.

* Every gate input and each flop's D are tied to the group's TIELO (net ``spare_<group>_low``), every gate output is open, and the TIEHI output is open for a change that needs a constant one. The gates and ties are ``dont_touch``.
* Every register of the APB front end, the configuration registers, ingress, slot control, the lane's sequencer and preparation stage, the grid writer (apart from its write data) and the read port has a complete group within 20 um, Manhattan between cell centres to the group's furthest cell.
* Each spare flop is clocked in the base from an ungated leaf of its domain (64 on clk, one on rd_clk beside the read port and one on pclk beside the APB front end), 33 of them behind a BUFx4 of their own where no ungated register is within 10 um, and sits inside a scan chain of its domain, never at either end. Its clock arrival is therefore close to its leaf's, but it has no timed path in func, and its own arrival is not balanced against the registers around it.
* A metal-only change disconnects the inputs of the spare gates that it uses from the tie net and connects them and their outputs with new wires. A spare flop used as a state bit keeps its clock, SE and chain hops, and only its D and QN net change, so the clock tree and the chains stay as they are. The new paths must then be timed like any other change, and a spare flop behind its own buffer should be checked for hold against its new neighbours.
* The XOR matrices of the datapath (CRC, polar, scrambler, DMRS) are not served, and a fix there needs new base layers.

The chain view marks each spare flop in its chain, the capture simulation expects every spare flop to capture 0, and the four-state reset simulation holds each one at 0 after its first clock edge.
For ATPG a spare flop is an ordinary scan flop whose D is constant.

Release 1.5 change
------------------

Release 1.5 joins 14 spare gates of groups 26, 53, 55 and 60 into the read data of STATUS bit 12 and routes the 32 changed nets on M2 to M5.
A chip team that holds release 1.4's masks remakes those of M1, V1, M2, V2, M3, V3, M4, V4 and M5. The base layers, M6 to M9 and the vias from V5 up are release 1.4's (sign-off's ``[frozen]`` check, eco-1), and so are the pins, the LEF abstract and the SDC of all four modes, which ``make idle-views-same`` compares with release 1.4's.
The timing models and the SPEF change with the new wires. Sign-off's worst slacks moved by at most 0.9 ps, and the paths through the changed nets are given in eco-1.

Software reads ``idle`` to load a reliability table safely: it stops the L1 controller after the last beat of a descriptor, reads STATUS until bit 12 is 1, and then writes the table (interface document, STATUS ``idle``).

After the ECO, 62 spare groups are complete and unused, and the four used groups still hold 9 to 12 unused cells each, among them their spare flops, the XOR, the AOI22 and the BUFx2.
The APB front end and the configuration registers keep a complete unused group within 20 um, but 53 control registers are now further from one, 48 of them in the ingress, 3 in slot control and 2 in the lane, at most 26.11 um (``u_ingress.drop_buf``). A later change there takes the remaining cells of groups 26 and 55 or routes further (``make spare-use``).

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
The routed netlist of spare-1 had 0 of 56,375 cells outside the list, and 263 of them (0.5%) were SLVT cells.

Views
-----

``make views`` builds the hand-off views from the final database into ``build/views/``.
In spare-1 they were built from release 1.4's layout, the one that the input hold stage leaves, and ``make views-check`` passed on them with no failure.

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
   * - Timing, func
     - ``pdcch_tx_slow.lib``, ``pdcch_tx_typ.lib``, ``pdcch_tx_fast.lib``
     - slow, typical, fast
   * - Timing, shift
     - ``pdcch_tx_shift_slow.lib``, ``pdcch_tx_shift_typ.lib``, ``pdcch_tx_shift_fast.lib``
     - slow, typical, fast
   * - Timing, capture
     - ``pdcch_tx_capture_slow.lib``, ``pdcch_tx_capture_typ.lib``, ``pdcch_tx_capture_fast.lib``
     - slow, typical, fast
   * - Timing, at_speed
     - ``pdcch_tx_at_speed_slow.lib``, ``pdcch_tx_at_speed_typ.lib``, ``pdcch_tx_at_speed_fast.lib``
     - slow, typical, fast
   * - Netlist
     - ``pdcch_tx.v`` without physical-only cells, ``pdcch_tx_physical.v`` with them
     -
   * - Parasitics
     - ``pdcch_tx_slow.spef``, ``pdcch_tx_typ.spef``, ``pdcch_tx_fast.spef``
     - slow, typical, fast
   * - Constraints
     - ``pdcch_tx_func.sdc``, ``pdcch_tx_shift.sdc``, ``pdcch_tx_capture.sdc``, ``pdcch_tx_at_speed.sdc``, stand-alone
     - all four modes
   * - Scan chains
     - ``scan_chains.txt`` (``make scan-view``, in ``build/capture/``)
     -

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

The kit has one set of extraction rules, so the three SPEF files come from the same extraction, and sign-off read the same wire capacitance at every corner (50.7 pF in spare-1).
The SRAM macros are kit stand-ins without a layout, so their cells in the GDS are empty, and timing, power and drop that involve them are estimates.

Timing models
~~~~~~~~~~~~~

Each model describes the cell ``pdcch_tx`` in one mode at one corner, and its library has the name of its file (``pdcch_tx_slow`` in func, ``pdcch_tx_shift_slow``, ``pdcch_tx_capture_slow`` and ``pdcch_tx_at_speed_slow`` in the others).
A top reads the models of each mode in its scenarios of that mode.
Every model was written from the stand-alone SDC of its mode without the driving cells, so the inputs switch ideally, and the top must apply the block's derates (0.95 early, 1.05 late) to the cell.
scan_en and scan_mode have no arcs in any mode, and the top must hold them at the values of the mode (Test).

In the shift models:

* every scan_in has setup and hold arcs to its chain's clock, and every scan_out has a clock-to-output arc from it;
* the raw resets have combinational arcs to the outputs that they gate, from rst_n to dci_ready, from presetn to apb_pready and apb_pslverr, and from rd_rst_n to map_rd_data and map_slot_ready;
* the descriptor, read and APB ports keep the budgets of the shift SDC, which are those of func.

The capture models have the reset arcs of the shift models and setup arcs from each raw reset to its clock, and the descriptor, read and scan ports take 3 ns each way and APB 4 ns.
The at_speed models keep the func budgets and have no reset arcs, since the resets are held inactive.

Release 1.3's shift SDC adds its own clock gate constraints (``constraints/pdcch_tx_shift_gates.sdc``) to the released ones, which hold the test enable of every clock gate at 0 for the timer.
With the test enable held at 1, OpenSTA passes only the falling edge through a gate, so it clocks no register behind a gate in shift.
Timed flat in OpenSTA with the released shift SDC alone at the slow corner, release 1.4's routed netlist has 23 of 24 scan_in ports, 22 of 24 scan_out ports and every descriptor input untimed (spare-1).
Chains 0 to 22 each start on a register behind a clock gate, and only chain 23 (pclk) starts on an ungated one, so ``scan_in[0]`` to ``scan_in[22]`` have no timed endpoint there.
Release 1.1's reading had 18 untimed scan inputs. The five more since then (``scan_in[5]``, ``[6]``, ``[8]``, ``[9]`` and ``[13]``) start on the rate matcher's, input interleaver's and its pointer's gated registers, since release 1.2 copied the wide register gates and the chains were stitched again along the new leaves, and the stitcher does not prefer an ungated head (93% of the clk flops are gated).
The clk port budgets count from the register nearest the mean clock arrival, and where the timer resolves that reference to a gated register (in release 1.4, ``u_dmrs.x2_state[428]``), every clk port stays untimed as well until the gate file is read.
A chip team that times the block with the released shift SDC must therefore read the gate file after it, as sign-off and the views' shift SDC do. These ports were traced on release 1.4's chain view and netlist, which release 1.5 keeps, and release 1.1's figure comes from its own notes.
With the added file every port is timed, and the 1,072 paths that both readings time have the same slack within 0.01 ps (``make views-shift-flat``, which fails on the released SDC alone in ``make views-shift-flat-bad``).
Sign-off times the gated registers in either case, and the sign-off of releases 1.3 and 1.4 reads the added file in shift too.

Every input that has a hold check has hold slack of 0 or more in the models, at every corner in every mode, with ideal input edges.
``make views-check`` holds that floor and gives the worst input per mode and corner, +3.22 ps at apb_pwdata[5] at the fast corner in spare-1, the same in all four modes.

We compared every table of the func and shift models of release 1.2's first build (commit f91ae96, layout of area-1) once, outside make, and did not repeat it on later layouts.
The scan ports' arcs have the same values in both at every corner, except the setup arc of scan_in[7], which is smaller in shift by up to 7.1 ps (slow corner), 5.6 ps (typical) and 5.2 ps (fast).
Apart from the reset arcs and gated outputs above, the shift models differ from the func ones by up to 0.35 ps in the minimum pulse width of clk, by up to 0.45 ps in the clock tree paths of clk and rd_clk, and by 0.01 ps in the hold arcs of apb_psel and apb_penable.

``make views-check`` times every port of each model in a wrapper, and the routed netlist with its SPEF, both under the SDC of the model's mode without its reference registers.
The setup and hold slacks of each port must agree within 2 ps, and in shift every scan_in and scan_out must be timed on both sides.
``make views-check-bad`` shows the check rejecting an abstract with dci_ready on M3 and the first M7 stripes closed, a slow func model with dci_ready moved 30 ps later, a slow shift model with scan_in[0] and scan_out[22] moved 30 ps later, shift tables in which scan_in[3] is untimed, and a slow capture model whose dci_valid hold arc is 40 ps longer, which takes the input below 0 with an ideal edge, and in spare-1 it rejected each of them.

.. list-table:: Largest difference of the model from flat timing (ps, 278 ports, ``make views-check`` in spare-1)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -0.70 at scan_out[10]
     - -0.61 at apb_prdata[10]
   * - func
     - typical
     - +0.29 at apb_prdata[10]
     - -0.43 at apb_prdata[10]
   * - func
     - fast
     - -0.42 at scan_out[20]
     - -0.25 at apb_prdata[10]
   * - shift
     - slow
     - -0.70 at scan_out[10]
     - -0.61 at apb_prdata[10]
   * - shift
     - typical
     - +0.29 at apb_prdata[10]
     - -0.43 at apb_prdata[10]
   * - shift
     - fast
     - -0.42 at scan_out[20]
     - -0.25 at apb_prdata[10]
   * - capture
     - slow
     - -0.70 at scan_out[10]
     - -0.61 at apb_prdata[10]
   * - capture
     - typical
     - +0.29 at apb_prdata[10]
     - -0.43 at apb_prdata[10]
   * - capture
     - fast
     - -0.42 at scan_out[20]
     - -0.25 at apb_prdata[10]
   * - at_speed
     - slow
     - -0.70 at scan_out[10]
     - -0.61 at apb_prdata[10]
   * - at_speed
     - typical
     - +0.29 at apb_prdata[10]
     - -0.43 at apb_prdata[10]
   * - at_speed
     - fast
     - -0.42 at scan_out[20]
     - -0.25 at apb_prdata[10]

We read the shift models of release 1.1's closing run once in OpenSTA 3.1.0, outside make, in the same wrapper and with the same SDC, and every port with arcs got the slack of the check within 0.001 ps (power-1). That reading was not repeated on the later models.

What stays open
---------------

The block is signed off (SIGNOFF PASS in eco-1 for release 1.5's configuration in all four modes, and in spare-1 for release 1.4's).
What follows was not done or is not covered by that:

* The bench sees the lane term of ``idle`` only in two reads after a lone AL16 DCI, since from the ports a lane's hold time has only a loose lower bound, and its bound for a settled 1 is generous (400 clk edges after the last beat, or the slot's ``map_slot_ready``). A second lane was not built, so the lane term of ``LANES`` = 2 has not been run.

* Three one-off figures were not repeated on later layouts and are release 1.1's (power-1): the DEF scan for wires in the M7 stripes, the slow-corner slack of the ``dci_valid`` path to the clock gate enable, and the OpenSTA reading of the shift models against their check. The comparison of the func and shift model tables comes from release 1.2's first build (f91ae96) and was not repeated on later layouts.
* The views have not been read at the processor level. Their own check compares the timing models of all four modes with flat timing of the routed block within 2 ps, holds every input's hold slack with ideal edges at 0 or more, and reads the abstract back.
* With ideal input edges the worst input hold is +3.22 ps, at apb_pwdata[5] at the fast corner, in every mode (spare-1). A top that times the block flat can read a few picoseconds less than the block alone, so it should check the inputs with the least margin.
* The worst hold slack inside the block is 9.9 ps at the fast corner, on the scan hop from ``spare_61_flop`` to ``u_dmrs.g_lane[0].valid[3]`` in the DMRS generator (sign-off, spare-1). Into the SRAM pins behind hold buffers it is 14.3 ps, at a read address pin of bank 3 (``make hold-report`` in spare-1), where the 50 ps hold time comes from the SRAM's typical-only view. On release 1.2's layout a one-off reading of all 1,242 SRAM input pins gave the same minimum as the hold report (16.2 ps, area-2), and that reading was not repeated. Flat timing of the processor with the block's netlist can read a few picoseconds less than the block alone, so a top that times the block flat should check these paths.
* The capture simulation has no delays, so capture timing rests on sign-off's timing of the capture and at_speed modes. The block's own patterns are random states, not ATPG patterns, and no fault coverage was computed.
* The SRAM macros are stand-ins with typical-only views and no layout, so every figure that involves them is an estimate.
* The block has no memory BIST, and no memory test was written or run. The table can be written and read in full over APB, but the banks can be reached only through the descriptor stream and the read port, which leave 200 of their 1,024 words and any chosen data pattern out of reach (Test, SRAM macros).
