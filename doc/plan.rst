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

There are two modes.
In ``func``, ``scan_en`` and ``scan_mode`` are 0.
In ``shift`` both are 1, and every clock port carries a 10 ns test clock under its functional name.
A chain holds at most 800 flops, never mixes domains and never ends on a synchronizer's first stage.
Wide registers that load once per DCI sit behind the ``clock_gate`` wrapper, whose test enable is ``scan_en``.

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

A slot of 32 DCIs per lane takes 31 x 96 = 2,976 cycles from its first DCI to its last one entering a lane.
The last DCI then needs about 80 (scan) + 32 (fill) + 3 (transform) + 96 (REGs) + 12 (DMRS) + 10 (bank queues) = 233 cycles.
The first descriptor takes 4 cycles, the slot start about 60 cycles (52 clear rows and the set copy), and the ready bit's synchronizer and output register about 7 clk cycles.
The total is about 3,280 cycles against the 3,850 allowed (3.5 us), a margin of about 15%.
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
The block's own drop in the closing run (signoff-2, run C) is 1.40% on VDD and 1.33% on VSS, both at banks, so 0.60% and 0.67% are left for the processor's grid.

Clock trees
~~~~~~~~~~~

Each clock port drives its own tree (clk, rd_clk and pclk).
The trees use LVT buffers only (BUFx4, BUFx6f, BUFx8 and BUFx12f, with a BUFx16f at the root), as the flops do.
Clock wires are routed on M5 to M7 and estimated with M5 and M6 values while the tree is built.

* The skew bound of 30 ps is 3.3% of the clk period, below the 5% of the period by which sign-off lets a port register differ from the mean arrival.
* The slew aim of 55 ps at the slow corner keeps the clock pins under the 60 ps limit at the typical corner.
* The SRAM clock pins are taken off their nets while the tree is built, so that the tree is balanced for the registers. Each pin then gets its own BUFx4 beside it, fed from the net that drives the nearest register leaf buffer. The pin sees the latency of a leaf without loading a leaf with its 25 fF.
* After the tree the scan chains are stitched again leaf by leaf, so that a hop joins two flops of one leaf wherever it can. Such a hop has about 14 ps of hold slack at the fast corner, so the hold margin of the repair is 8 ps and those hops get no buffer.
* The constraints are then read again, so that the port budgets count from the mean clock arrival at the registers, and timing is repaired at both corners.

The closing run (signoff-2, run C) built trees for 11,494 clk sinks, 219 rd_clk sinks and 171 pclk sinks, with 17 SRAM clock pins on their own buffers.

Verification
------------

The reference model (``model/pdcch_model_pkg.sv``) is written from the interface document and computes, for a descriptor, the table and the active set, the REG writes of the DCI, and for a slot the expected grid and status words.
The self-checking testbench (``tb/``) drives only the ports, compares every word of each completed buffer with the model, and has at most twelve runs under 40 s together.
Tests load a reliability order that the project generates itself, because the lanes work with any permutation of 0 to 511.
