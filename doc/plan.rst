pdcch_tx plan
=============

pdcch_tx builds the PDCCH part of the downlink resource grid for one 100 MHz carrier at 30 kHz subcarrier spacing.
Descriptors come in from the L1 controller on the west edge, encoder lanes turn each one into REGs, and the REGs go into a double-buffered grid of eight two-clock SRAM banks that the resource-element mapper reads from the east edge.
What is seen at the ports is specified in the interface document (pdcch_tx interface).
This document covers how the block is built: units, clocking, budgets, floorplan and verification.

The block is implemented flat, as one sign-off level ``pdcch_tx``, in ASAP7 on the approved cell list at 1.1 GHz.
The sizing parameter is ``LANES`` (1 or 2), and the block is built with one lane.

Sizing
------

The first synthesis at full size (slow corner, approved cell list, every register kept) gave the counts below.
``LANES`` = 1 comes nearest the planned 50,000 cells, so the block is built with one lane, one table and eight banks, nine macros in all.
The lane rate and the slot latency are stated per lane, so they hold with one lane.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 2 lanes
     - Cells, 1 lane
     - Flops, 1 lane
   * - enc_lane (each)
     - 32,212
     - 32,773
     - 6,236
   * - grid_writer
     - 18,984
     - 10,588
     - 3,747
   * - dmrs_gen
     - 10,020
     - 7,318
     - 1,558
   * - dci_ingress
     - 3,176
     - 3,210
     - 1,496
   * - slot_ctrl
     - 2,996
     - 2,940
     - 782
   * - cfg_regs, apb_if
     - 2,643
     - 2,451
     - 739
   * - grid_read, banks, top
     - 3,000
     - 2,400
     - 223
   * - total
     - 105,090
     - 61,327
     - 14,781

The plan's 12,500 flops became about 21,800 with two lanes, mostly in the lanes' 512-bit stages, the bundle maps and the per-bank write queues.
The write queues are sized for two lanes (five entries a bank), which one lane does not need, and the lane's bundle map (coreset_map, about 7,000 cells) is the largest part after the 512-bit stages.

Standard-cell area
~~~~~~~~~~~~~~~~~~

Release 1.1's gating raised the standard-cell area from 8,468.5 um2 to 8,981.8 um2, and release 1.2 holds it to release 1.0's figure as a goal of its own (at most 8,468 um2, sign-off ``cell_area_um2``).
``make area-report`` splits a finished build's area by kind, and ``make hold-report`` its hold buffers by class (run record area-1).
In release 1.1 the hold multiplexers in front of gated groups took 750 um2 and the hold buffers 370 um2, 3,403 of the 4,613 buffers on SRAM inputs.

- A gated group loads only with its gate open, so it needs no leg that reloads its present value (Clock gating). The leg went from every group that had one, and synthesis lost 6,104 cells.
- Each SRAM pin comes at its clock's register mean (Clock trees), and hold is padded on extracted wires, which took the hold buffers to 2,782, under release 1.0's 2,939.
- Register gates whose flops spread over 40 um are copied, which took the clock trees' insertion down and adds 66 gates of about 0.26 um2 each.
- After the global-route repair, cells that repair made larger go back to their synthesized masters where setup keeps 60 ps. Most of what repair resized are cells of the sizes that the layout bars, which must stay replaced.

The closing run has 8,160.1 um2 of standard cells, 49,302 synthesized and 55,284 placed.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - clk
     - 0.909 ns
     - ingress, lanes, DMRS, grid write side, tables, configuration
   * - rd_clk
     - 2.034 ns
     - grid read side, slot-ready outputs
   * - pclk
     - 10.0 ns
     - APB front end

The three clocks are asynchronous.
Each domain has its own active-low reset, passed on both edges through a two-flop synchronizer (``reset_sync``) of its domain.
The domain's flops reset synchronously from that output, because no ASAP7 scan flop has an asynchronous reset.
The handshake and status outputs are ANDed with the same output, so they fall in the cycle in which the logic enters reset.
``scan_mode`` selects the raw reset port in place of the synchronizer output, and the synchronizer flops stay out of the scan chains.

The synchronizer passes both edges of its reset two clock edges late, so in func the gated outputs follow the raw reset two edges later on assertion and release alike (``dci_ready`` stays high for two clk edges after ``rst_n`` falls).
With ``scan_mode`` at 1 they follow the raw reset at once.

There are four modes, two of them for the tester's capture cycles (release 1.3).

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - scan_mode
     - Clocks
     - Ports
     - Resets
     - Between clocks
   * - func
     - 0
     - 0
     - 0.909, 2.034 and 10 ns
     - functional budgets
     - through the synchronizers
     - bounded, no hold
   * - shift
     - 1
     - 1
     - 10 ns each
     - functional budgets, scan ports 3 ns each way
     - raw ports, bounded to 10 ns, no hold
     - bounded, no hold
   * - capture
     - 0
     - 1
     - 10 ns each (stuck-at)
     - ``dci_``, ``map_`` and ``scan_`` 3 ns each way, ``apb_`` 4 ns each way, min 0
     - raw ports, bounded to 10 ns, no hold
     - one capture clock a pattern: bounded, no hold
   * - at_speed
     - 0
     - 1
     - 0.909, 2.034 and 10 ns (launch off capture)
     - functional budgets
     - held inactive
     - one capture clock a pattern: bounded, no hold

* Every clock port carries the test clock under its functional name. A chain holds at most 800 flops, never mixes domains and never ends on a synchronizer's first stage.
* Every clock gate is a ``clock_gate`` wrapper, whose test enable is ``scan_en``, so each gate is open in shift and the chains shift through it. In both capture modes the gates follow their functional enables, and ``scan_en`` stays low through both at-speed pulses, so no at-speed scan enable is needed.
* The three domains are not balanced to each other, so the tester pulses only one of clk, rd_clk and pclk in a pattern, and the crossings keep their bounds with no hold check between clocks.
* With ``scan_mode`` at 1 each raw reset passes its synchronizer to every reset-cleared flop and to the port gating. In capture the tester changes a reset only in a cycle without a capture pulse, so the reset is bounded to the 10 ns test period with no hold check. At speed it is held inactive by case analysis. The sign-off crossing entry of the resets binds func, and the test modes have one of their own. Any padding that reset timing needs in a test mode would go on the synchronizer's scan-only leg (``scan_reset_n``), never at the endpoints.
* In the test modes the descriptor, read and scan ports keep 3 ns each way in capture, the tester's share of its 10 ns cycle, and APB keeps its own 4 ns. At speed, neighbouring scanned flops of the processor drive and read the ports, so they keep the functional budgets. The modes' clocks carry the functional uncertainties (27, 60 and 300 ps setup, 10 ps hold).
* The SRAMs are not scanned, so ATPG sees their outputs as unknown, and the macros are tested outside the block's scan.
* The only scan flop of the kit has QN alone and each QN feeds the next scan input, so every second flop holds its scan-in bit inverted. The chain view of the test hand-off gives that inversion for each flop.

Clock gating
~~~~~~~~~~~~

The SRAM stand-ins draw 1.345 pJ on each edge of each of their 17 clock pins, whether the macro is accessed or not, and in release 1.0 most flops took every clk edge.
Over DCI traffic that made 38.4 mW of macro clock-pin power and 19.4 mW of registers and clock tree, out of 86.2 mW (power window below).
The activity report (``make activity``) measured on release 1.0's RTL how often each macro port is enabled and each register group of 8 flops or more changes in the window.

.. list-table::
   :header-rows: 1

   * - Port or group
     - Share of the clock's edges in the window
   * - bank write port (``wen_in``, clk), each of 8
     - 4.8 to 5.1%
   * - bank read port (``ren_in``, rd_clk), each of 8
     - 3.5 to 3.6%
   * - table (``ce_in``, clk)
     - 73.1%
   * - descriptor queue entries, active sets, stored DMRS states, CORESET registers
     - under 1%
   * - lane stages, walk and map registers
     - 1 to 52%, most under 35%

A gate costs about as much as one flop on the free clock (its clock pin and latch, 0.8 uW on average over the window against 1.5 uW for a flop clocked on every edge, in the closing run of power-1) and one OR of its enable, so it pays for a group of 8 flops or more that loads on fewer than about half of the cycles.
We therefore gate:

* each bank's write clock on ``wen``, its read clock on ``ren`` and the table's clock on ``ce``, with the gates in the wrappers ``grid_bank`` and ``table_ram``, so the macro sees an edge exactly in the cycles that access it (clears and status writes are writes like any other);
* every register group of 8 flops or more whose load condition is already a signal of its unit and that loads on fewer than about half of the window's cycles, with one gate for each entry of an array written through a pointer (descriptor queue, active sets, stored DMRS states, REG queue).

A register gate's enable is the group's load condition.
A group with reset values also opens in the unit's reset, because the flops reset synchronously and a gate closed through reset would keep stale values, and it loads the reset value or its data.
A group without reset values opens on its load condition alone and loads its data, with a multiplexer only between several sources of data and for the bits that a load leaves, so no hold leg stands in front of its gate.
Groups that loaded don't-care values in every cycle (stage registers read only with their valid, the banks' write-port registers) load only on their use condition and have no hold value.
They keep the reset term in their enable, because without it they would load other values in reset.
A few groups still hold by default, namely the active sets, the slot counters ``in_flight`` and ``written``, the frequency maps and the CORESET map's lookup pipeline with its bundle map, and the gating checks compare their next value (``NAME_next``) with the present value on the ungated clock.
Every other gated group is listed with its reason in tests/gating/gating.mk.
The ingress's input data register is the one group whose enable comes from a port: ``dci_valid`` with ``dci_ready`` opens its gate through one AND-OR cell, the only exception to registering every input before any logic (pdcch_tx interface, Ports). Sign-off times that path within the descriptor stream's 360 ps outside budget.
Groups left on the free clock load on most cycles (``bank_wen``, the DMRS valid chain, the scan's ``mark_high`` and ranks), have no load condition of their own (``dmrs_gen`` ``offset`` follows the active sets a cycle later), reload zero on every idle cycle (``clear_row``, ``crdata``), or are on pclk, where all 171 flops together cost under 0.1 mW.

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - Behind a gate, release 1.0
     - Behind a gate, release 1.1
   * - clk
     - 11,494
     - 3,426 (29.8%)
     - 10,736 (93.4%)
   * - rd_clk
     - 219
     - 0
     - 56 (25.6%)
   * - pclk
     - 171
     - 0
     - 0

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Job
   * - dci_ingress
     - 1
     - beat assembly, framing, field checks, slot tracking, four-entry queue, dispatch to a free lane
   * - slot_ctrl
     - 1
     - per-buffer DCI counts, slot start (clear, active set copy), completion, status word, slot-ready flags
   * - enc_lane
     - LANES
     - lane_code (table, CRC to sub-block interleaver) and the back stage (coreset_map, rate matching, scrambling, REG format)
   * - dmrs_gen
     - 1
     - per-buffer DMRS states, one jump pipeline per lane
   * - grid_writer
     - 1
     - pair merging, per-bank write queues, clear and status writes, DCI completion
   * - grid_read
     - 1
     - rd_clk read pipeline, slot-ready synchronizer
   * - apb_if
     - 1
     - APB slave on pclk, four-phase handshake to clk, APB_STATUS
   * - cfg_regs
     - 1
     - shadow set, counters, status, table access
   * - wrappers
     -
     - table_ram, grid_bank, clock_gate, sync_2ff, reset_sync

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Types and constants are in ``pdcch_pkg``.
All internal signals are active high unless the name ends in ``_n``.
Every module takes ``clk`` and a synchronous active-low reset ``rst_n`` from its domain's synchronizer, and ``scan_en`` where it holds a clock gate.

``coreset_cfg_t`` holds one CORESET: ``enable``, ``freq_map`` (45), ``duration`` (2), ``interleaved``, ``bundle6``, ``interleaver`` (2), ``shift`` (9), ``dmrs_ref``, ``dmrs_id`` (16), and the two fields that slot_ctrl derives when it loads an active set, ``n_cce`` (8) and ``lowest_rb`` (9).
``cfg_set_t`` is three of them (``cs[2:0]``) and ``carrier_rb`` (12).
cfg_regs drives the shadow set with the derived fields at zero, and slot_ctrl drives ``active[1:0]`` (one set per buffer) and ``active_slot[1:0]`` (5 bits each).
An active set changes only at a slot start, when no DCI of that buffer is in flight, so lanes and dmrs_gen read it directly.

.. list-table:: Signals between units
   :header-rows: 1

   * - From
     - To
     - Signals
   * - dci_ingress
     - enc_lane n
     - ``load[n]``, ``load_desc`` (256), ``load_buf``. The lane takes the descriptor in a cycle with ``load[n]``. The ingress raises ``load[n]`` only while the lane's ``free[n]`` is high, and for the lowest such n.
   * - dci_ingress
     - slot_ctrl
     - ``start_req`` and ``start_slot`` (5) held until ``start_done``; pulses ``enq``, ``drop``, ``close`` each with a buffer bit, ``close_by_last``
   * - enc_lane n
     - cfg_regs
     - table port: ``tbl_req``, ``tbl_we``, ``tbl_addr`` (7), ``tbl_wdata`` (64) held until the ``tbl_ack`` pulse, ``tbl_rdata`` (64) valid with it
   * - enc_lane n
     - dmrs_gen
     - ``dreq_valid``, ``dreq_buf``, ``dreq_coreset`` (2), ``dreq_symbol`` (2), ``dreq_rb`` (9); ``dmrs_bits`` (6) comes back exactly ``DMRS_LATENCY`` cycles after the request. ``dmrs_ready[1:0]`` is high while a buffer's states are valid.
   * - enc_lane n
     - grid_writer
     - ``reg_valid``, ``reg_buf``, ``reg_symbol`` (2), ``reg_rb`` (9), ``reg_data`` (32), ``reg_last`` (last REG of the DCI); ``reg_ready`` from the writer is a flop, and every REG offered while it is high is taken
   * - grid_writer
     - slot_ctrl
     - ``done[n]`` with ``done_buf[n]``, one pulse per DCI once all its REGs are in the banks
   * - slot_ctrl
     - grid_writer
     - ``clear_req``/``clear_buf`` held until ``clear_done``; ``status_req``, ``status_buf``, ``status_word`` (32) held until ``status_done``
   * - slot_ctrl
     - dmrs_gen
     - ``dmrs_start`` pulse with ``dmrs_buf``; dmrs_gen reads that buffer's active set and slot
   * - slot_ctrl
     - grid_read
     - ``slot_ready`` (2), clk-domain flops
   * - apb_if
     - cfg_regs
     - ``creq`` pulse, ``cwrite``, ``caddr`` (12), ``cwdata`` (32); ``cack`` pulse with ``crdata`` (32), ``cerr``
   * - grid_writer, grid_read
     - grid_bank k
     - write port on clk, read port on rd_clk, with the macro's pins

Lane
~~~~

A lane holds three DCIs at a time: one in its back stage, one whose codeword waits for the back stage, and one in the table scan.
``free`` is high when the scan stage can take a DCI.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Cycles per DCI
   * - lane_crc
     - CRC over the right-aligned payload, 64 bits a cycle, RNTI mask
     - 4
   * - lane_input_il
     - the 164-entry pattern, 8 entries a cycle
     - 21
   * - lane_frozen
     - N, mode and one of five constant pre-frozen masks
     - 1
   * - lane_scan
     - table scan from the most reliable end, 7 entries a word
     - 80
   * - lane_fill
     - u vector, 16 positions a cycle
     - 32
   * - lane_polar
     - 512-point transform, 3 butterfly levels a cycle
     - 3
   * - lane_subblock_il
     - one of three wired permutations
     - 0 (wires ahead of the back stage's register)
   * - coreset_map
     - bundle list of the DCI, sorted by RB
     - at most 60, while the codeword is built
   * - lane_rate_match, lane_scramble, lane_reg_fmt
     - 18 bits a cycle from the circular buffer, Gold scrambling, one REG a cycle
     - 6 x AL

The right-aligned payload puts the 24 CRC prefix ones and the leading zeros at positions that only depend on A, so the CRC and the interleaver need no shifter.
With E = 108 x AL and 36 <= K <= 164, N depends only on AL (128, 256, 512), the puncturing offset is 20, 40 or 80, and the pre-frozen set is one of five constant masks.
The back stage loads the codeword rotated by the puncturing offset, then rotates by 18 within N each cycle.
The Gold generator and its 1600-step jump of c_init are prepared with the bundle list, so the back stage starts each DCI without a bubble.

DMRS
~~~~

dmrs_gen keeps, for each buffer, the x2 state at position 1600 for each CORESET and symbol, and x1 at position 1600 is a constant.
At slot start the nine states of the buffer are loaded one a cycle through a constant 1600-step matrix, in 23 cycles.
A request jumps both registers by 6m, where m is ``rb`` + ``carrier_rb`` (reference at common RB 0) or ``rb`` - ``lowest_rb`` (reference at the CORESET's lowest RB), at most 2,471.
The first stage takes the three low bits of m at once, eight stages take bits 3 to 10, and the output flop applies bit 11 on the six rows it needs, so the bits return after ``DMRS_LATENCY`` (12) cycles.
An earlier version stepped the states 32 a cycle to 1600 + 6 ``carrier_rb`` at slot start, which took up to 505 cycles and stalled the lane in the first slot after idle (bench run workload, 152 cycles between DCIs).

Grid write side
~~~~~~~~~~~~~~~

grid_writer merges RB 2m and 2m + 1 of one symbol when a lane gives them back to back, and otherwise writes a half word with the other half masked.
The last REG of a DCI is never held for merging.
With two lanes each bank has a five-entry write queue. With one lane a single register in front of the bank ports is enough, because the lane gives at most one write a cycle and each write leaves in the next cycle.
Lane writes go before clear and status writes.
A DCI's ``done`` pulse comes once its last REG and every earlier REG of the lane have been written.

Budgets
-------

Period by path class
~~~~~~~~~~~~~~~~~~~~

The figures below are for the slow corner (SS, 0.63 V, 100 C) with 5% OCV on cells, nets and clock paths and the 10% derate on the macros, which have a typical view only.
Flop figures are those of the LVT scan flop SDFHx1 (clock to QN about 65 ps with a light load, setup about 30 ps).

.. list-table::
   :header-rows: 1

   * - Path class
     - Launch
     - Capture and margins
     - Left for logic and wire
   * - flop to flop (clk)
     - 65 ps clock to QN
     - 27 ps uncertainty, 30 ps setup, about 30 ps of clock OCV, 5% late derate on the path
     - about 700 ps
   * - table SRAM to flop (clk)
     - 218 ps clock to output, 240 ps with the 10% derate
     - as above
     - about 580 ps
   * - flop to ICG enable (clk)
     - 65 ps
     - ICG setup and the gate's earlier clock (about 100 ps together)
     - about 560 ps
   * - read pipeline (rd_clk, 2,034 ps)
     - 240 ps from a bank
     - 60 ps uncertainty
     - over 1,500 ps

The known long routes (late polar levels, sub-block permutation, circular-buffer rotation, lane-to-bank buses) are each kept to one level of muxing or three XOR levels between flops.
No multicycle path is used.

Lane rate
~~~~~~~~~

Every lane stage must start a new DCI within 96 cycles.
The scan takes 74 table words and a few cycles of pipeline, about 80 cycles, and runs while the CRC (4) and the interleaver (21) work on the same DCI.
The fill (32) and transform (3) run while the back stage works on the previous DCI.
The back stage needs 6 x AL cycles, which is all 96 at AL16, so it takes its next codeword, bundle list and Gold state in the cycle after its last REG.

Slot latency
~~~~~~~~~~~~

The largest latency comes with one lane and slots of 32 AL16 DCIs with A = 140 that follow each other back to back with the queue kept full.
The slot's first beat is then taken while the previous slot's last seven DCIs are still in the queue (four) and the lane's three stages (scan, fill and transform, back stage).
The lane loads the four queued DCIs first, one every 96 cycles, so the slot's first DCI enters the lane about 5 x 96 = 480 cycles after that beat.
The first descriptor's 4 cycles and the slot start (about 60 cycles: 52 clear rows and the set copy) fall within this wait.
The slot then takes 31 x 96 = 2,976 cycles from its first DCI to its last one entering the lane.
A lone DCI needs about 80 (scan) + 32 (fill) + 3 (transform) + 96 (REGs) + 12 (DMRS) + 10 (bank queues) = 233 cycles, but the slot's last DCI follows a full lane, and each stage hands it on only when the next one is free, so it moves at the lane's pace: about 3 x 96 + 22 = 310 cycles to its last write.
The status word, the ready bit's synchronizer and its output register add about 10 clk cycles.
The total is about 480 + 2,976 + 310 + 10 = 3,776 cycles against the 3,850 allowed (3.5 us), a margin of about 2%.
With two lanes the four queued DCIs spread over both lanes, and the total is smaller.
The workload run's traffic, with eight AL16 DCIs among a slot's 32, gives less (its ``slot_cycles`` figure).
The DMRS states of a new slot take 23 cycles, far less than the 170 cycles that the first DCI needs to reach the back stage.

Scan
~~~~

The plan's estimate is about 12,500 flops in the clk domain, a few hundred in rd_clk and about 150 in pclk.
With at most 800 flops a chain and no chain across domains, we provide 24 chains: up to 22 for clk, one for rd_clk and one for pclk.
Every chain ends on a flop that reset clears, so that ``scan_out`` is known once the resets have acted in func mode.
The stitching finds those flops by holding each synchronized reset asserted and reading which D inputs become constant, and never ends a chain on a synchronizer's first stage.

Power grid
~~~~~~~~~~

The static drop limit is 2% of the supply on each rail.
The macros add 8 x 3 mW for the banks and 2 mW for the table (one lane), 26 mW in all, on top of the cells.

Power is signed off at the typical corner over DCI traffic: from the first descriptor beat of the workload run's first slot (11,481 ns) to the end of the run (20,327 ns), with a goal of at most 50 mW.
Before that window the bench loads the table and the CORESETs over APB while the lane and the grid idle, so an average over the whole run would understate the power under traffic, and the IR check runs at the window's figure.
The window's bounds are fixed times, which hold because gating moves no cycle at the ports.

.. list-table:: Power over DCI traffic at the typical corner (mW, sign-off power check)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Budget
     - Release 1.1
   * - macros, specified (8 x 3 + 2)
     - 26.0
     - 26.0
     - 26.0
   * - macros, Liberty of the stand-ins
     - 38.4
     - 6
     - 4.9
   * - registers and clock gates
     - 14.4
     - 9
     - 5.9
   * - clock tree
     - 5.0
     - 4
     - 2.9
   * - logic
     - 2.5
     - 3
     - 2.1
   * - total (leakage included)
     - 86.2
     - 48
     - 41.8

The budget follows from the measured activity.
With gated clocks the banks' Liberty power falls with their 5% write and 3.6% read activity to about 0.3 mW each, and the table's with its 73% to about 2.3 mW.
Leakage (1.2 mW) is inside the groups.
Registers, gates and tree must then stay under about 13 mW together, two thirds of release 1.0's 19.4 mW, which the register gates above give with margin (8.8 mW).
The release 1.0 column comes from its layout with the window set (power check at d55ea02), the release 1.1 column from the closing run (power-1).

Floorplan
---------

The floorplan follows the data flow.
Descriptors and APB come in on the west edge, the lane runs west to east across the north half, and the eight banks stand against the east edge, where the mapper reads them.
The scripts find macros, pins and track grids by query.

Outline
~~~~~~~

The outline was sized once, from the netlist frozen for layout, and is now fixed in the flow settings.
Flops are counted at the size of their scan twin, because the swap to scan flops follows the floorplan.

* Cells 7,863.6 um2 and macros 2,608.3 um2 give 10,471.9 um2, so 48% utilization needs a core of 21,816.5 um2.
* The die is 1.6 times as wide as it is high, and the core lies 2.16 um inside it on every side. With the die height h this gives (1.6 h - 4.32)(h - 4.32) = 21,816.5, so h = 120.28 um.
* The core height of 115.96 um is rounded to 429 rows of 0.270 um (115.830 um). The core width is then 21,816.5 / 115.830 = 188.35 um, rounded to 3,488 sites of 0.054 um (188.352 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 192.672
     - 120.150
     - 23,149.5
   * - Core, from (2.160, 2.160)
     - 188.352
     - 115.830
     - 21,816.8

The die is 1.604:1 and the utilization at the floorplan is 48.0%.
The margin of 2.16 um is eight rows and 40 sites, so the core starts on both grids.

Macros
~~~~~~

The table (fakeram7_128x64, 16.72 x 21.60 um) is read by the lane's scan stage, early in the lane.
It is placed against the north core edge with its east side at one third of the core width (x = 64.944 um).
It is mirrored (MY), so that its pins, which the macro has on its west edge in M4, face east towards lane_scan.

The banks (fakeregfile_128x64, 8.36 x 33.60 um) are written from grid_writer on clk and read from grid_read on rd_clk.
The mapper reads them from the east edge, so the banks stand against the east core edge in two rows of four, one row on each side of the core's horizontal centre line.
The east pin span faces the channel between the two rows.
Columns pair up around a pin channel: the first column from the west is MY (pins east) and the second R0 (pins west), and the third and fourth repeat that.
The two inner columns stand back to back, and the east column touches the core edge.

.. list-table:: Macro placement (closing run)
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - table
     - MY
     - (48.224, 96.336)
   * - banks 0 and 4
     - MY
     - (118.516, 69.744) and (118.516, 16.848)
   * - banks 1 and 5
     - R0
     - (146.154, 69.744) and (146.154, 16.848)
   * - banks 2 and 6
     - MY
     - (154.514, 69.744) and (154.514, 16.848)
   * - banks 3 and 7
     - R0
     - (182.152, 69.744) and (182.152, 16.848)

Halos and channels
~~~~~~~~~~~~~~~~~~

Every macro has a halo of 1.08 um (four rows) on each side, and rows and taps keep the same distance.
A pin channel serves the two facing banks of a row, and its width is the larger of what its cells and its wires need:

* Cells: each bank has 144 signal inputs and 64 outputs. We allow five hold buffers on every input and one capture flop on every read data bit, for both banks, at the placement density of 0.62 over the bank height. That needs 7.28 um.
* Wires: every signal pin of both banks (2 x 208) gets a vertical track on M3 or M5 (pitches 0.036 and 0.048 um, 48.6 tracks per um), and half of the tracks stay free for through traffic. That needs 17.12 um.
* The wires decide, so the channel is 17.12 um plus two halos, 19.28 um, rounded up to 357 sites (19.278 um).

The row channel is the same width, rounded to rows (19.296 um).
The floorplan script computes the channel from the bank's pins and prints it with its parts.

Pins
~~~~

Pin groups, their edges and their order are set in the pin order file of the flow, and the pin placer keeps each group within its span and in the listed order.
West and east pins use the horizontal layers M4 and M6, south pins M5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (fraction of the edge)
     - Span (um)
     - Pins
   * - west
     - 0.52 to 0.90
     - y 62.48 to 108.14
     - clk, rst_n, dci_valid, dci_last, dci_data[63:0], dci_ready
   * - west
     - 0.10 to 0.46
     - y 12.02 to 55.27
     - pclk, presetn, ``apb_*`` (81 pins)
   * - east
     - 0.38 to 0.62
     - y 45.66 to 74.49
     - rd_clk, rd_rst_n, map_rd_en, map_rd_addr[9:0], map_rd_data[63:0], map_slot_ready[1:0]
   * - south
     - 0.06 to 0.94
     - x 11.56 to 181.11
     - scan_en, scan_mode, then scan_in[k] and scan_out[k] for k = 0 to 23

The descriptor group sits above the horizontal centre line, next to the lane's input, and the APB group below it.
The east span straddles the row channel between the banks.
The scan pins take the south edge, which the functional interfaces leave free.

M7 reservation
~~~~~~~~~~~~~~

The processor keeps a third of the M7 tracks for its own routing across the block.
M7 runs vertically with a pitch of 0.064 um (3,011 tracks across the die).
Of every 12 tracks we reserve the first four, so the pattern repeats every 0.768 um and reserves exactly one third.
Each reservation is an obstruction over four tracks, 0.224 um wide, from the die's south edge to its north edge, and 251 of them reserve 1,004 tracks.
An obstruction covers the wires of its tracks up to their edges, so the neighbouring free tracks still meet the spacing rule.
The router sees the stripes as obstructions, and the final DEF is written from the final database so that it keeps them.

Power grid
~~~~~~~~~~

The grid is a mesh from the M1 and M2 rails up to M8 and M9, and its pins are the M8 and M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - one row
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 6.144
     - straps in the gaps between the M7 stripes, VDD and VSS 3.072 um apart
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M8, M9
     - horizontal, vertical
     - 1.6
     - 10.8
     - mesh and pins, VDD and VSS 5.4 um apart

The M5 straps carry the via stacks up to M8, whose M7 landings must stay out of the reserved stripes.
Each M5 strap is therefore centred in a gap between two stripes, and a VDD and VSS pair repeats every eight reservation periods.
The M5 to M8 stacks have at most four rows of cuts, because taller stacks left M6 landings that broke M6.W.2 (run A).
The macros have their own grid of M5 straps every 1.536 um across their M4 supply rails, joined to M4 and stacked straight up to the M8 mesh.
The banks draw most of the current at the east edge, and the table's current came in sideways over the core M6 straps at 2.6% of drop until its straps got stacks too (ir-2).
The table's strap offset is worked out from its position, so that each strap sits in an M7 gap and its stacks find M7 landings.
The halo below the table is 1.20 um instead of 1.08 um, so that the core straps end at the M6 strap below the M8 strap that crosses the table's lower edge, and no strap end gets a one-cut stack (two M5 router markers otherwise).

The static drop limit is 2% of the supply on each rail, for the processor as a whole.
Drops add across levels, so the block's drop from its own M9 pins uses part of that budget and the rest is left for the processor's grid.
The block's own drop in release 1.1's closing run (power-1), at the power over DCI traffic, is 0.63% on VDD (at bank 2) and 0.66% on VSS (at the table), so 1.37% and 1.34% are left for the processor's grid.
Release 1.0 had 1.40% and 1.33% (signoff-2, run C), with every macro clock pin drawing its energy on each edge.

Clock trees
~~~~~~~~~~~

Each clock port drives its own tree (clk, rd_clk and pclk).
The trees use LVT buffers only (BUFx4, BUFx6f, BUFx8 and BUFx12f, with a BUFx16f at the root), as the flops do.
Clock wires are routed on M5 to M7 and estimated with M5 and M6 values while the tree is built.

* The skew bound of 30 ps is 3.3% of the clk period, below the 5% of the period by which sign-off lets a port register differ from the mean arrival.
* The slew aim of 55 ps at the slow corner keeps the clock pins under the 60 ps limit at the typical corner.
* Every SRAM clock pin is behind a gate in its wrapper, 17 in all. The clock-tree step finds these gates by query, as the gates whose output reaches an SRAM clock pin, and takes each off its clock net before the tree is built, so that the tree is balanced for the registers and the register gates. An SRAM clock pin found on a clock port's net, or an SRAM gate on no clock net, stops the step.
* After the tree each SRAM gate is fed by arrival. The script times the tree at SS with placement parasitics, takes the mean late arrival at the registers of the gate's clock, and moves the gate's clock input to the tap whose arrival, plus the gate's own delay and wire, puts the SRAM pin nearest that mean. A tap is any net of the clock's tree below the clock's own net, which is never used. The gate stays beside its pin, so its output wire stays short.
* Taps above most of the registers that launch into the SRAM (its data, address, mask and enable registers) are tried first. The clock path down to such a tap is common to launch and capture, so its 5% early and late derates cancel in the hold checks at the SRAM pins, where a tap on another branch leaves them in as skew.
* Where the tree's levels lie further apart than the gate can make up, a gate that no tap brings within 5 ps gets a buffer of its own (BUFx2 to BUFx6f, whichever lands nearest) placed at an earlier tap's driver, which keeps that tap's load small. A gate that stays late takes a larger gate cell (ICGx5 to ICGx8DC) where that brings its pin nearer.
* Gates that share a tap load it and move the register mean, so the choice repeats until every pin is within 5 ps of the mean or eight passes have run.
* A gate still outside 5 ps then keeps its tap and takes the gate cell, from ICGx2 to ICGx8DC, and, where it has a tap buffer of its own, the buffer cell, from BUFx6f to BUFx24, that bring its pin nearest the mean, for up to three passes. An early pin takes a smaller gate cell, which is slower; a late pin behind a tap buffer takes a larger buffer, which drives the long wire from the earlier tap's driver to the gate faster. The gates and their tap buffers are then kept from repair (``set_dont_touch``), which would otherwise resize them.
* The layout starts each SRAM gate at the ICGx4 cell, because the wrapper's ICGx1 drives the pin's 25 fF in about 140 ps with a 290 ps slew at SS. From its clock input to the pin the ICGx4 takes about 60 to 70 ps at SS and 30 to 35 ps at FF. The cell choice after the tap passes may go down to ICGx2 for an early pin, with sign-off's slew and capacitance checks on its output; in area-2 the smallest cell it took was ICGx4DC.
* A register gate whose flops spread over more than 40 um is copied before the tree is built, once for each part of its flops that fits 40 um, each copy beside its part with the gate's own clock, enable and test enable. Left whole, such a gate gets a subtree of three levels or more, and the tree builder delays every other branch of its clock to match. The read address registers of the eight banks (56 flops behind one gate, 45 by 56 um) took the rd_clk mean at the read port from 96 ps in release 1.0 to 166 ps in release 1.1, and to 205 ps in a trial of release 1.2 without copies.
* With the copies the rd_clk tree is shallow and wide: the root buffer's net feeds nine leaf buffers and one branch, and the next level is at least 55 ps later. In area-1 the read gates directly on the root buffer's net (banks 0, 1 and 3) landed 3 to 8 ps early after the tree, and those behind a BUFx6f tap buffer there 9 to 15 ps late, which left the read pins of banks 2 and 7 outside 10 ps at the final step. The cell choice above closes that gap: smaller gate cells for the early pins and a BUFx12f for the late ones (area-2).
* The table read path has about 540 ps at SS for logic and wire after the gated clock and the macro's derated 240 ps clock to output. The word register takes the data behind one AO32.
* At the SRAM inputs the capture clock now comes with the launching registers' mean, and what is left of the skew at FF is mostly the derates below the common tap. Hold repair covers the SRAM's typical-only 50 ps hold time and 10 ps of uncertainty with buffers in the bank channels, and the worst hold into a macro pin must not fall below release 1.0's +5.6 ps.
* A gate's enable is timed against the gate's own clock, one leaf buffer ahead of the registers that launch it, as the path class above allows.
* Register gates stay on the tree. The tree builder places each within about 2 um of its flops' centroid and balances the gated branches against the free ones. The report of the gates after the tree and at the final step (``4_cts_gates.rpt``, ``6_final_gates.rpt``, and ``make gate-report`` for a finished build) gives every SRAM pin against its clock's register mean at SS and FF, and each register gate's flops, distance and arrival.
* After the tree the scan chains are stitched again leaf by leaf, so that a hop joins two flops of one leaf wherever it can.
* Hold is padded where the wires are known. The tree and global-route repairs pad only ends that fail (a margin just under 0), since in release 1.1 the ends they padded to 8 ps on estimated wires ended 10 to 20 ps above that once routed, about one buffer each too many. The routed repair then pads every end to 9 ps on extracted wires, which leaves the SRAM pins their +5.6 ps after sign-off, which read hold about 3 ps worse than the flow's final report in release 1.1. The tree stage may use the hold buffer cells HB1xp67 to HB4xp67, which give more delay for their area than a BUFx2 and which the platform bars with the other small cells.
* Setup repair aims at 50 ps at every stage, so that the routed layout keeps well over the 60 ps that the slow corner must keep for later changes.
* After the global-route repair each cell that repair made larger than its synthesized master goes back to that master where the setup slack through it stays at 60 ps or more (``flow/resize_down.tcl``). Scan flops and the cells of the sizes that the layout bars keep their masters.
* The constraints are then read again, so that the port budgets count from the mean clock arrival at the registers, and timing is repaired at both corners.

The closing run of release 1.2 (area-2) built trees for 11,494 clk sinks, 219 rd_clk sinks and 171 pclk sinks, with 17 SRAM gates off the tree and 148 register gates on it, 66 more as copies. The SRAM pins lay within -4.5 and +7.7 ps of their register means after the tree and within -8.1 and +6.7 ps at the final step, and the read port's rd_clk mean was 136.4 ps at SS. The first closing run (area-1), before the cell choice, had -7.5 to +14.7 ps after the tree and -8.3 to +10.6 ps at the final step.

Release 1.5 STATUS idle bit
---------------------------

Release 1.5 adds STATUS bit 12 ``idle`` (interface document, STATUS ``idle``) to release 1.4's routed database in the metal and via layers alone, with the spare cells already in its rows.
The RTL, bench and model stay as in release 1.4, so make still rebuilds release 1.4's layout from them.
The RTL and bench changes are patches in ``eco/`` (``rtl.patch``, ``tb.patch``) that make applies to copies in the build folder, and a patch that no longer applies exactly stops the build.
The finding that asked for the change is row 49 of the design review.

Function
~~~~~~~~

``idle`` is formed from twelve registers of release 1.4, read in the cycle that serves the STATUS read, with no new register, port or crossing:

* the ingress holds no descriptor: ``beat_count`` 0, ``check_state`` at its empty state and ``queue_count`` 0;
* the lane holds no DCI: the code stage's ``slot_busy``, the preparation stage's ``busy`` and the REG walk's ``running`` all low.

Every one of them is 1 at its QN pin in the idle state, so the term is an AND of twelve QN nets.
The lane term ends when the lane issues the DCI's last REG. The REGs still in the DMRS and output stages after that read no table, and the REG queue's pointer comparison would take more gates than a group holds.
``crdata[12]``, the read data register of STATUS bit 12, then loads its present D or ``idle`` where a STATUS read is served.
The STATUS read select already exists in the base, since bits 17:16 use it: it is the other input of the OR term that brings ``slot_ready[0]`` into ``crdata[16]``, low when a STATUS read is served, and it already holds the request, the read, the reset and the absence of a table answer, so the new term needs no more of the decode.

ECO
~~~

* ``eco/idle_rewire.tcl`` finds the twelve registers by name, ``crdata[12]`` and the read select as above, stops on any tapped net with base wiring above M5, and takes the free group nearest to each set of registers: one for the beat count and check state, one for the queue count and the ingress term, one for the lane term and the last queue bit, and the group nearest ``crdata[12]`` for the gate at its D pin. It prints each choice and writes the list of changed nets.
* Each used gate and its group's tie net lose ``dont_touch`` for the edit. The tie net and the used gates get it back, and unused cells never lose it. Inputs that the function leaves free stay on the tie net, such as an AOI21's B, which makes it a NAND2.
* The global router's incremental mode starts before the edits, so it sees every net that they touch. After the rewired database is written, ``eco/idle_route.tcl`` copies the wiring of every other net into special wiring, which the router leaves alone, ends the incremental global route and routes the changed nets in detail on M2 to M5 with their pins on M1. The routed nets' DEF statements are then written into the rewired database, which becomes the routed database of the final step, so the other nets keep their wiring exactly, the pins and flags stay as released, and the M6 and M7 masks and every via from the M5-to-M6 cut up stay as they were.
* The kit has no antenna rules, so antennas are not checked.
* An untouched net that the router could not route past (DRT-1231) could join the list by name with its reason, if it is no clock, input-port or SRAM-pin net. The target is none.

Checks of the ECO
~~~~~~~~~~~~~~~~~

* ``make base-check`` compares the rebuilt release 1.4 final DEF and routed netlist with the checksums of its release build.
* Sign-off's configuration ``signoff/pdcch_tx_idle.toml`` has the locked limits, the four modes, the patched RTL and bench, the patched RTL synthesized by the unchanged script as the reference of equiv, a ``[frozen]`` table that keeps base layers, ports, pins, pin order, outline, clock tree and the layers from M6 and V5 up against release 1.4's final DEF, and goals of 0 cells added, removed, resized and moved.
* ``make rewire-check`` compares every net's wiring between release 1.4's and release 1.5's DEF and fails on any change to a net that is not on the list, and ``make rewire-check-bad`` must fail on a copy with one unlisted net moved. ``make idle-rerouted`` requires sign-off's ``nets_rerouted`` to equal the list's length.
* The 20 um spread rule stays a base-layer target (``make spare-spread`` on the rebuilt base). ``make spare-use`` lists the used spare cells on the ECO's DEF and any control register left beyond 20 um of a complete group, and fails nothing.
* ``make idle-timing`` gives the worst setup at SS and hold at FF through every changed net in each mode, on both layouts.
* The hand-off views are built from the ECO's layout, and ``make idle-views-same`` requires the LEF abstract and the SDC of every mode to equal release 1.4's.

Release 1.4 spare cells
-----------------------

Release 1.4 is a new base layout of the frozen RTL with spare groups in its rows, so that a later change of function can be made in the metal and via layers alone.
The RTL, the constraints of the four modes, the floorplan, the power grid, the clock trees and the scan stay as in release 1.3.

Group content
~~~~~~~~~~~~~

A metal-only fix in control logic usually inverts or adds a term in an enable or a decode, changes a reset value or adds a state bit.
Each group holds the cells for one such fix, with its own ties, in two rows:

.. list-table:: Spare group
   :header-rows: 1

   * - Role (instance ``spare_<n>_<role>``)
     - Cell
     - Width (um)
   * - ``flop``
     - SDFHx1 L, the design's own scan flop
     - 1.350
   * - ``xor``
     - XOR2xp5 R
     - 0.486
   * - ``tielo``, ``tiehi``
     - TIELOx1 R, TIEHIx1 R
     - 0.162 each
   * - ``inv0``, ``inv1``
     - INVx1 R
     - 0.162 each
   * - ``nand0``, ``nand1``
     - NAND2xp5 R
     - 0.216 each
   * - ``nor0``, ``nor1``
     - NOR2xp67 R
     - 0.324 each
   * - ``aoi21``, ``oai21``
     - AOI21xp5 R, OAI21xp5 R
     - 0.270 each
   * - ``aoi22``
     - AOI22xp5 R
     - 0.324
   * - ``buf``
     - BUFx2 R
     - 0.270

The group is 4.698 um of row, 1.268 um2, and every cell is on the approved list.
Every gate input and the flop's D are tied to the group's TIELO, every gate output is left open, and the TIEHI is left open for a change that needs a constant one.
The gates and ties are ``dont_touch``, so that no later stage resizes, removes or reuses them.
The datapath XOR matrices (CRC, polar, scrambler, DMRS) are not served, and a fix there needs new base layers.

Spare flops
~~~~~~~~~~~

A spare flop must be scanned and clocked in the base, because a metal-only change can neither add a sink to a leaf driver that it cannot resize nor leave a new state bit outside the chains.
At placement each spare flop is stitched into the chain of the register nearest to it, just ahead of that register, with its SE on the scan enable tree.
While the tree is built the spare flops are off the clock, so that the tree builder sees release 1.3's sinks. In the first trial, with the spare flops as sinks, the rd_clk tree had 168 to 172 ps of insertion (release 1.3 132 to 141 ps) and the read port's mean missed 166 ps after the tree. The builder's result also moved by tens of picoseconds between trials whose placements differed only slightly, so these trials do not single out the spare sinks as the cause.
Before the tree each spare flop takes the clock domain that holds most registers within 16 um of it, or the nearest register's where none is that close, and a domain that no spare flop took gets the one nearest to the centre of its registers, so that every domain has at least one.
After the tree each one joins the ungated leaf of its domain with a register nearest to it.
Ungated registers are sparse, since most flops sit behind register gates, so a spare flop more than 10 um from that register gets a BUFx4 of its own, placed beside the register and fed from the same leaf, which keeps the long wire off the leaf: a flop hung 30 um from the nearest ungated register took its leaf to 60.8 ps of slew at TT in the first closing attempt, over the 60 ps limit.
The chains are then stitched again along the leaves with the spare flops in them.
The spare flops are not ``dont_touch``, because a ``dont_touch`` flop stops the tree builder.
A change that uses a spare flop rewires only its D and QN, so the tree stays as it is and the flop stays in its chain.
With D tied low a spare flop captures 0 in every capture cycle.

Spread and count
~~~~~~~~~~~~~~~~

Every register of the control units (the APB front end and configuration registers, ingress, slot control, the lane's sequencer and preparation stage, the grid writer apart from its write data, and the read port) must have a complete group within 20 um, Manhattan between cell centres, where a group counts as far as its furthest cell.
The flow settings name these registers by instance pattern.

* The group's cells lie within 1.3 um of its centre in x and one row in y, and legalization and the later stages move a register by about 1 um, so groups are placed to reach 17 um.
* On a square grid of pitch p every point is within p of a site (Manhattan), at p/2 in each axis. A staggered grid, in which each column is shifted by one pitch against its neighbours, reaches the same p with half the sites, because the sites' diamonds of radius p then tile the plane.
* The core is 188.35 by 115.83 um, so a pitch of 17 um gives 12 columns of 15.70 um and 7 levels of 16.55 um. The staggered grid over those 13 by 8 points has 52 sites, each moved to the nearest pair of rows with room for a group where a macro covers it.
* A control register that is still more than 16 um from every site after global placement gets a group where it sits. Those are expected beside the macros and the core edges, where the sites are moved or cut off, and we allow up to 18 of them.

The count is thus 52 to 70 groups.
The area budget, written before the layout, is release 1.3's 8,158.8 um2 plus 70 groups of 1.268 um2, 8,247.6 um2, well under the 8,468 um2 limit.
For all registers the spread is given but not held to a limit, since the datapath registers are not served.

Checks that see the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make spare-spread`` measures the spread on the released layout and gives the maximum and the 95th percentile for the control registers and for all registers, and ``make spare-spread-bad`` must fail on a copy of the DEF without the group whose loss leaves a control register furthest. CI runs both on the placed design.
* The area report lists the spares as a class of their own, and placed cells, hold buffers by class, power, IR drop, the cell list and the SLVT share are measured with the spares in.
* Sign-off's equivalence and the placed netlist's equivalence see the spare gates as unloaded logic and the spare flops as registers whose only load is the next scan input.
* The chain limit counts the spare flops, the chain view marks them, and the capture simulation expects each to capture 0.
* The four-state reset simulation sees a spare flop at 0 after its first clock.

Input hold stage
~~~~~~~~~~~~~~~~

Release 1.3's six delay cells were placed for release 1.2's layout and do not carry over.
The input hold stage (``eco/``) times the routed layout flat with the models' constraints in all four modes at the three corners, writes a fix list with one HB1xp67 at the first register of every input under 3 ps, and adds those cells to the routed database as release 1.3's ECO did, so the layout rebuilds from committed files.

Routing moves the SRAM clock pins by a few picoseconds against the tree stage's estimate, and a gate with a tap buffer of its own, which drives a long wire, by up to 9 ps.
The same stage therefore extracts the routed wires and trims any SRAM clock gate whose pin is more than 8 ps from its clock's register mean at SS.
It tries the tree stage's gate cells and, where the gate has its own tap buffer, its buffer cells, no wider than those in place so that nothing else moves, and keeps the pair that brings the pin nearest 5 ps from the mean on the side where it was.
An early pin moved onto the mean would give up its whole lead in the hold checks of its SRAM inputs, which in a trial left 5.55 ps of hold at bank 3's write enable, under release 1.0's +5.6 ps.

Release 1.3 ECO
---------------

Release 1.3 signs the block off in all four modes and holds every input's hold slack at 0 or more with ideal input edges, by an ECO on release 1.2's routed database.
The frozen RTL, scripts and constraints rebuild that database, and ``eco/eco.tcl`` changes it (``make eco``).

Before the ECO, sign-off timed release 1.2's routed database in all four modes at every corner (run test-1, "Before"), and every check passed.
Capture and shift share their worst paths, as do at_speed and func, because the test clocks carry the same trees and case analysis only switches the raw resets and the scan multiplexers.

.. list-table:: Release 1.2's routed database in four modes (ns, sign-off timing, test-1)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - func, at_speed
     - +0.125, in the CORESET map (``interleaved`` to ``bundles_total[8]``)
     - +0.033, reset synchronizer of pclk
     - +0.010, scan hop in ``u_dmrs.x2_state``
   * - shift, capture
     - +5.488, ``apb_penable`` to its register
     - +0.033, reset synchronizer of pclk
     - +0.010, scan hop in ``u_dmrs.x2_state``

With ideal input edges, as the timing models are written, two inputs failed hold and four more stayed under 3 ps.
Each path is the port's input buffer and the first register, and each input has the same slack in all four modes, since every mode gives it a minimum input delay of 0 against the same registers' mean arrival, and case analysis on ``scan_en`` leaves the scan input's hold check of the scan flop in place.

.. list-table:: Inputs under 3 ps of hold with ideal edges on release 1.2's layout (ps)
   :header-rows: 1

   * - Port
     - Slack
     - First register
   * - ``apb_pwdata[9]``
     - -1.45 (fast)
     - ``u_apb.pwdata_q[9]``
   * - ``scan_in[14]``
     - -0.58 (slow), -0.22 (fast), -0.02 (typical)
     - ``u_map.g3_valid[0]`` (scan input)
   * - ``apb_paddr[8]``
     - +0.32 (fast)
     - ``u_apb.paddr_q[8]``
   * - ``apb_pwdata[19]``
     - +1.10 (fast)
     - ``u_apb.pwdata_q[19]``
   * - ``apb_pwdata[30]``
     - +1.17 (fast)
     - ``u_apb.pwdata_q[30]``
   * - ``apb_pwdata[16]``
     - +2.63 (fast)
     - ``u_apb.pwdata_q[16]``

The ECO puts one HB1xp67 in front of each of these six registers' pins, beside the register, and leaves every other cell locked in place.
The four inputs that pass are included, because the timing models may differ from flat timing by up to 2 ps, and a top that times the block flat would otherwise find them at the margin.
The fillers next to each new cell make room for it, the touched nets lose their wires and are routed again, and the gaps are filled.
The ECO's own sign-off configuration has the locked limits, the four modes and a ``[frozen]`` table that holds the ports, logic (where buffers may be added), clock tree, placement, pins, pin order and outline of release 1.2's routed layout.

Verification
------------

The reference model (``model/pdcch_model_pkg.sv``) is written from the interface document and computes, for a descriptor, the table and the active set, the REG writes of the DCI, and for a slot the expected grid and status words.
The self-checking testbench (``tb/``) drives only the ports, compares every word of each completed buffer with the model, and has at most twelve runs under 40 s together.
Tests load a reliability order that the project generates itself, because the lanes work with any permutation of 0 to 511.

The clock gates are checked on the ungated clocks in every cycle of the eleven bench runs (``make gating-sim``).
With a gate closed, the macro's enable on that clock must be low, and the next value of a register group that holds by default must equal its present value, so a gate that misses a load fails even though its stopped clock loads nothing.
A group that loads only with its gate open has no hold value to compare and is listed as exempt, with the equivalence proof of its unit against release 1.1 as its cover, and the report fails on a group gate that is neither checked nor listed.
Patched copies with bank 0's write gate held shut, the table gate held shut, and the active sets' gates without their reset term must each fail exactly their own checks.
The ports of every bench run are also traced at each edge of their clock on release 1.0's RTL and on the gated RTL, in the simulator and in Verilator, and the four traces must agree (``make gating-trace``).
