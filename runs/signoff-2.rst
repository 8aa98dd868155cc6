signoff-2: closure to SIGNOFF PASS
==================================

Run C of signoff-1 (commit bccdbaf) ended SIGNOFF OPEN with the static IR drop open, and the project's four-state reset simulation failed on the routed netlist.
Its layout also carried 9,014 hold buffers, most of them in front of scan inputs.
We closed each class at its cause and ran ``make signoff`` three times from clean checkouts.
Run C of this record, at commit cd4dd50, ended SIGNOFF PASS with every own check passing.
Run D repeated it at commit 5700f43, after the records and the mutant proofs had landed, and ``signoff run --release`` passed on the results of both (release-1.0).

.. image:: signoff-2.png
   :alt: Routed pdcch_tx of run C, with the table at the north edge and the eight banks on the east edge

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - A
     - 89860a2
     - SIGNOFF OPEN, only ir (2.57% on VDD, 2.71% on VSS at the table), every own check passing
   * - B
     - 8da3bc5
     - SIGNOFF PASS, 28 checks, every own check passing
   * - C
     - cd4dd50
     - SIGNOFF PASS, 28 checks, every own check passing, ``make signoff`` exit 0 in 19 min 44 s on 8 threads
   * - D
     - 5700f43
     - SIGNOFF PASS, 29 checks (record now compared with run C's figures), every own check passing, exit 0 in 16 min 38 s

A first attempt at cd4dd50 was cut off when its machine was replaced, and run C repeated it on a new machine.
Runs B and C gave the same figures to the last digit (setup 0.13192 ns, hold 0.005638 ns, 59,458 cells, 82.7429 mW), since nothing between the two commits changes the layout.
The flow's synthesis reported 52,808 cells in run C, and sign-off's own synthesis count is 52,799 in both.
Run D built the same routed netlist and the same final DEF as run C (apart from the DEF's header), and its figures matched run C's record exactly.

Classes
-------

Static IR drop
~~~~~~~~~~~~~~

The table's current reached the M8 mesh only sideways over the core M6 straps.
Its M5 straps now stack up to M8 with an offset that puts each of them in an M7 gap, and the halo under the table is 1.20 um so that no core strap ends in a partial stack (the record of ir-2 has the drop maps, the cause and the two router markers that the first try left).
Run A still had the old grid, and run B was the first full sign-off with the new one.
Run C printed::

  pass drop/VDD: 1.4024 % (at most 2), 9.82 mV at g_bank[2].u_bank.u_macro (158.694, 86.688)
  pass drop/VSS: 1.3253 % (at most 2), 9.28 mV at g_bank[5].u_bank.u_macro (150.334, 33.408)

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every chain ended on a data flop without reset, so each ``scan_out`` was unknown after reset in func mode.
The stitching now holds each synchronized reset asserted, reads which D inputs become constant, and moves the leaf segment that holds such a flop to the end of the chain.
Synchronizer stages are excluded, and the limits of 800 flops and one domain a chain still hold.
The check itself is unchanged.
Run C printed::

  rtl: 13418 passed, 0 failed
  netlist: 13418 passed, 0 failed
  24 chains shift their pattern after exactly their stitched length, the longest 523 of at most 800

Hold buffers on scan hops
~~~~~~~~~~~~~~~~~~~~~~~~~

Chains were stitched by location before the tree, so neighbouring flops often hung on different leaves, and each such hop needed buffers at the fast corner.
The chains are now stitched again after the tree, leaf by leaf, and the buffers that the first stitching left are removed.
A hop inside one leaf has about 14 ps of hold slack at the fast corner, so the repair's hold margin went from 15 to 8 ps and those hops need no buffer.
Run A had the second stitching with the old margin, and run B the new margin.
Run C printed::

  cells 59467, hold buffers 2939, on scan hops 223, last before a scan input 172, scan inputs 11868

The count of 59,467 includes the nine macros.

Mutants
~~~~~~~

The seed-2 survivors 0, 30, 95 and 102 are caught by longer errors and config runs (mutants-2).
Mutants 92, 109 and 103 are proved equal to the design beside the unchanged units, and 27, 100 and 26 too under input assumptions that are argued from the RTL and not proved.
Those proofs came after run C and change no file that the layout or sign-off reads.
Sign-off's default draw passes its bars and still lists 26, 100 and 109, since it does not read our proofs::

  PASS  mutants      2 of 2 items passed, 993 s
          note: survivor 26 (all): rtl/dmrs_gen.sv:151: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_dmrs.pending
          note: survivor 100 (control): rtl/lane_reg_fmt.sv:164: g_lane[0].u_lane.u_rate_match.advance stuck at 1 as the condition of 'count_left <= count_left - 7'd1;'
          note: survivor 109 (control): rtl/lane_input_il.sv:175: '|step' stuck at 1, in the logic of g_lane[0].u_lane.u_code.u_input_il.pick_valid

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 C
     - signoff-2 A
     - signoff-2 C
   * - Verdict
     - SIGNOFF OPEN (ir)
     - SIGNOFF OPEN (ir)
     - SIGNOFF PASS
   * - Drop on VDD, VSS
     - 2.58%, 2.72% (table)
     - 2.57%, 2.71% (table)
     - 1.40% (g_bank[2]), 1.33% (g_bank[5])
   * - Reset simulation, routed netlist
     - 9,062 passed, 4,356 failed
     - 13,418 passed, 0 failed
     - 13,418 passed, 0 failed
   * - Standard cells after routing
     - 65,300
     - 60,218
     - 59,458
   * - Hold buffers, in all
     - 9,014
     - 3,728
     - 2,939
   * - Hold buffers on scan hops
     - 5,963
     - 191
     - 223
   * - Last buffer before a scan input
     - 5,521
     - 154
     - 172
   * - Setup slack (sign-off)
     - +72.0 ps
     - +90.1 ps
     - +131.9 ps
   * - Hold slack (sign-off)
     - +9.0 ps
     - +6.8 ps
     - +5.6 ps
   * - Power (workload)
     - 82.8 mW
     - 82.71 mW
     - 82.74 mW
   * - SLVT cells
     - 78 (0.1%)
     - not recorded
     - 247 (0.4%)

Route-1 had counted 10,790 hold buffers, 7,482 of them the last before a scan input.
The scan hops in run C that still have a buffer join flops on different leaves.

Worst paths
-----------

Setup is the ``setup`` item and hold the ``hold`` item of sign-off's slack check in run C, with extracted parasitics and the 5% derates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Path class
   * - func SS
     - setup
     - 131.9
     - u_ingress.start_slot[0]
     - u_slot_ctrl.group_part[26]
     - register to register, clk
   * - func SS
     - hold
     - 31.3
     - u_ingress.queue_desc[429]
     - u_ingress.queue_desc[396] (SI)
     - scan hop, clk
   * - func TT
     - setup
     - 324.5
     - dci_data[28]
     - u_ingress.data_q[28]
     - input port to register
   * - func TT
     - hold
     - 18.7
     - u_fill.group_valid
     - u_fill.done (SI)
     - scan hop, clk
   * - func FF
     - setup
     - 382.1
     - dci_data[28]
     - u_ingress.data_q[28]
     - input port to register
   * - func FF
     - hold
     - 5.6
     - u_writer.bank_whalf[4]
     - g_bank[2] wmask_in[7]
     - register to SRAM (estimate)
   * - shift SS
     - setup
     - 5,526.3
     - apb_pwrite
     - u_apb.pwrite_q
     - input port to register
   * - shift SS
     - hold
     - 31.3
     - u_ingress.queue_desc[429]
     - u_ingress.queue_desc[396] (SI)
     - scan hop, clk
   * - shift TT
     - setup
     - 5,586.7
     - apb_pwrite
     - u_apb.pwrite_q
     - input port to register
   * - shift TT
     - hold
     - 18.7
     - u_fill.group_valid
     - u_fill.done (SI)
     - scan hop, clk
   * - shift FF
     - setup
     - 5,620.8
     - apb_psel
     - u_apb.psel_q
     - input port to register
   * - shift FF
     - hold
     - 5.6
     - u_writer.bank_whalf[4]
     - g_bank[2] wmask_in[7]
     - register to SRAM (estimate)

u_fill stands for g_lane[0].u_lane.u_code.u_fill.
The worst output paths are ``dci_ready`` from u_core_reset.stage2_n in func mode (setup 252.6 ps at SS) and ``apb_prdata[5]`` in shift mode (5,428.9 ps), and ``map_rd_data[13]`` for hold (46.5 ps at FF in both modes).

The setup path at the slow corner runs from the slot start flag of the ingress through a rebuffered fan-out into the slot controller's group split::

                  0.0507    0.0020    0.2157 ^ u_ingress.start_slot[0]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
   4    6.6069    0.0337    0.0725    0.2883 ^ u_ingress.start_slot[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
  10   13.0339    0.0274    0.0206    0.3089 v rebuffer2761/Y (INVx6_ASAP7_75t_L)
   ...
   1    0.6371    0.0422    0.0249    0.9402 ^ u_slot_ctrl._4421_/Y (OAI22x1_ASAP7_75t_R)
                                      0.9402   data arrival time
                                      0.1319   slack (MET)

The hold path at the fast corner ends at a bank's write mask, whose 50 ps hold time comes from the SRAM's typical-only view::

   4    1.9011    0.0179    0.0345    0.1523 ^ u_writer.bank_whalf[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   1    1.9783    0.0084    0.0201    0.1724 ^ hold6512/Y (BUFx4_ASAP7_75t_R)
   8   36.4875    0.0544    0.0195    0.1919 v g_bank[2].u_bank._128_/Y (INVx4_ASAP7_75t_R)
                  0.0429    0.0063    0.1982 v g_bank[2].u_bank.u_macro/wmask_in[7] (fakeregfile_128x64)
                            0.0500    0.1925   library hold time
                                      0.0056   slack (MET)

The scan hops at the slow and typical corners are direct QN to SI connections on one leaf, with no buffer::

   3    1.3730    0.0308    0.0635    0.2483 v u_ingress.queue_desc[429]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                  0.0308    0.0001    0.2484 v u_ingress.queue_desc[396]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                      0.0313   slack (MET)

Own checks of run C
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Cell list
     - 0 of 59,458 cells outside the approved list
   * - SLVT share
     - 247 of 59,458 cells (0.4%), limit 35%
   * - Scan shift
     - 24 chains shift after their stitched length: 22 clk chains of 522 or 523, rd_clk 213, pclk 165
   * - Four-state reset
     - 13,418 passed, 0 failed on the RTL and on the routed netlist
   * - Floorplan
     - 0 failures: die and core on the fixed outline, utilization 50.8% at the floorplan check, M7 reservation 1,004 of 3,011 tracks
   * - Hold buffers
     - counted as above
   * - Measurements and views
     - pass, with their must-fail cases (pdcch_tx integration notes)

Not run or not checked
----------------------

- Antennas, levels and faults are not applicable (the kit has no antenna rules, and nothing is listed).
- Sign-off's drc ran on 52 of the die's 260 windows, and 19,436 markers in 14 rules that stock blocks break too are not judged.
- Paths, power and drop that involve the SRAMs rest on their typical-only views and the stated macro power, so they are estimates.
- Capture mode (``scan_en`` 0 with ``scan_mode`` 1) has no constraints and was not timed.
- The proofs of mutants 27, 100 and 26 rest on argued input assumptions, and sign-off still lists 26, 100 and 109 as survivors within its bars.
