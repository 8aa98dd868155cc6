Runs
====

One row per run that decided something. Slacks are setup on clk at the slow corner unless stated. A dash is a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area or cells
     - Record
   * - synth-1, two lanes
     - c9d9834
     - synthesis
     - -2 (estimate)
     - -
     - -
     - -
     - -
     - 105,090 cells
     - synth-1.rst
   * - synth-1, one lane
     - f6bbe3f
     - synthesis
     - +3 (estimate)
     - -
     - -
     - -
     - -
     - 61,327 cells
     - synth-1.rst
   * - place-0, two lanes
     - 04a9ac8
     - detailed placement, scan stitching stopped (29 chains needed)
     - +66.6 (ideal clocks)
     - 0
     - -
     - 1 track on M6 (trial route)
     - -
     - 107,000 cells, 49.7%
     - synth-1.rst
   * - place-1, one lane
     - 47d5435
     - detailed placement
     - +37.3 (ideal clocks)
     - 0
     - -
     - placer 0.099
     - -
     - 63,771 cells, 49.3%
     - place-1.rst
   * - route-1, SRAM clock pins on register leaves
     - before 49214f0
     - final DEF and GDS, sign-off fails clock slew and one hold path
     - +85.8 (sign-off)
     - 0
     - -1.5 (fast corner, 1 endpoint)
     - 0
     - 0
     - 75,783 cells, 53.8%
     - route-1.rst
   * - route-1, kept
     - 0117fff
     - final DEF and GDS, sign-off slack, electrical, clocks, placement and routing pass
     - +91.3 (sign-off)
     - 0
     - +10.8 (fast corner)
     - 0
     - 0
     - 74,791 cells, 53.6%
     - route-1.rst
   * - route-1, clean checkout (52,617-cell netlist)
     - 0117fff
     - final DEF and GDS, sign-off slack, electrical, clocks, placement and routing pass
     - +132.3 (sign-off)
     - 0
     - +12.0 (fast corner)
     - 1 track on M2 (global route)
     - 0
     - 65,597 cells, 53.6%
     - route-1.rst
   * - signoff-1 A
     - f3131c6
     - full sign-off, SIGNOFF FAIL (netlist names, drc, status word in gatesim)
     - +82.5 (sign-off)
     - 0
     - +9.4
     - 0
     - 0
     - 65,811 cells, 53.1%
     - signoff-1.rst
   * - signoff-1 B
     - 3af1acf
     - full sign-off, SIGNOFF FAIL (structure, crossings, ir 7.56%, record)
     - +82.3 (sign-off)
     - 0
     - +7.9
     - 0
     - 0
     - 65,046 cells
     - signoff-1.rst
   * - signoff-1 C
     - bccdbaf
     - full sign-off, SIGNOFF OPEN (ir 2.58% VDD, 2.72% VSS)
     - +72.0 (sign-off)
     - 0
     - +9.0
     - 0
     - 0
     - 65,300 cells
     - signoff-1.rst
   * - ir-2, table stacked to the M8 mesh
     - 742c116
     - final DEF and GDS, sign-off ir and drc pass
     - -
     - -
     - -
     - 0
     - 0
     - 59,458 cells
     - ir-2.rst
   * - signoff-2 A
     - 89860a2
     - full sign-off, SIGNOFF OPEN (ir 2.57% VDD, 2.71% VSS)
     - +90.1 (sign-off)
     - 0
     - +6.8
     - 0
     - 0
     - 60,218 cells
     - signoff-2.rst
   * - signoff-2 B
     - 8da3bc5
     - full sign-off, SIGNOFF PASS
     - +131.9 (sign-off)
     - 0
     - +5.6
     - 0
     - 0
     - 59,458 cells, 50.8%
     - signoff-2.rst
   * - signoff-2 C, closing run
     - cd4dd50
     - full sign-off, SIGNOFF PASS, every own check passing
     - +131.9 (sign-off)
     - 0
     - +5.6
     - 0
     - 0
     - 59,458 cells, 50.8%
     - signoff-2.rst
   * - signoff-2 D
     - 5700f43
     - full sign-off, SIGNOFF PASS, the same layout as run C
     - +131.9 (sign-off)
     - 0
     - +5.6
     - 0
     - 0
     - 59,458 cells, 50.8%
     - signoff-2.rst
   * - release-1.0
     - 5700f43 (and cd4dd50)
     - sign-off with release bars on the layouts of signoff-2 C and D
     - +131.9 (sign-off)
     - 0
     - +5.6
     - 0
     - 0
     - 59,458 cells, 50.8%
     - release-1.0.rst
   * - assumptions-1
     - 8e54df9, baf967d
     - RTL simulation of the eleven bench runs with the checker of the mutant proofs' input assumptions, all eight holding, and of eight patched copies, each failing exactly the checks that it breaks
     - -
     - -
     - -
     - -
     - -
     - -
     - assumptions-1.rst
   * - bench-races-1
     - eed12c9
     - RTL simulation of the eleven bench runs in Verilator and the simulator, port traces identical in both
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-races-1.rst
   * - signoff-3 E
     - d718106
     - full sign-off, SIGNOFF PASS, shift-mode views checked, the layout of release 1.0
     - +131.9 (sign-off)
     - 0
     - +5.6
     - 0
     - 0
     - 59,458 cells, 50.8%
     - signoff-3.rst
   * - signoff-3 F
     - e89edfe
     - full sign-off with --record on the fixed testbench, SIGNOFF PASS, the layout of release 1.0
     - +131.9 (sign-off)
     - 0
     - +5.6
     - 0
     - 0
     - 59,458 cells, 50.8%
     - signoff-3.rst
   * - power-1, trial with ICGx1 at the SRAM pins
     - 0fe12a2
     - layout with the macro gates alone, ICGx1 driving the SRAM clock pins in 144 ps with 291 to 308 ps of slew at SS, so the gates became ICGx4
     - -
     - -
     - -
     - -
     - -
     - -
     - power-1.rst
   * - power-1, trial with ICGx4 at the SRAM pins
     - 0fe12a2
     - layout with the macro gates alone, sign-off slack, electrical and clocks passed
     - +102.5 (sign-off)
     - 0
     - +7.7
     - -
     - -
     - -
     - power-1.rst
   * - power-1, window on release 1.0
     - d55ea02
     - sign-off power and IR checks on release 1.0's layout over DCI traffic: 86.2 mW, IR 1.40%
     - -
     - -
     - -
     - -
     - -
     - 59,458 cells
     - power-1.rst
   * - power-1, closing run
     - 0d891ea
     - full sign-off with --record, gated SRAM clocks and register groups, SIGNOFF PASS, 41.8 mW over DCI traffic (35.3 mW whole run)
     - +119.6 (sign-off)
     - 0
     - +6.7
     - 0
     - 0
     - 64,140 cells, 53.1%
     - power-1.rst
   * - mutants-3
     - 0d891ea
     - sign-off mutant check on the gated RTL, default draw and seed 2, both within the bars; survivors proved or caught by unit benches
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants-3.rst
   * - release-1.1
     - b38d329
     - make signoff from a clean checkout and the release bars on its result, SIGNOFF PASS, the layout of the power-1 closing run
     - +119.6 (sign-off)
     - 0
     - +6.7
     - 0
     - 0
     - 64,140 cells, 53.1%
     - release-1.1.rst
   * - mutants-4
     - e3d81e5
     - sign-off mutant check on release 1.2's RTL, default draw and seed 2, both within the bars; every survivor repeats an earlier one, and the DMRS bench catches 26 and 104
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants-4.rst
   * - mutants-5
     - 81b50a1
     - mutant proofs with clock gates as enables on release 1.1's and release 1.2's RTL, survivors retired where their patches no longer apply or the bench now catches them, assumption copies rebased, coreset_map and lane_prep proved against release 1.1 by k-induction
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants-5.rst
   * - area-1, first closing run
     - 7de3544
     - make signoff with --record from a clean checkout, SIGNOFF PASS, read port rd_clk mean 205.5 ps
     - +83.3 (sign-off)
     - 0
     - +6.9
     - 0
     - 0
     - 8,089.2 um2, 54,909 cells, 2,299 hold buffers
     - area-1.rst
   * - area-1, closing run
     - 45f5023
     - make signoff with --record from a clean checkout, SIGNOFF PASS with 28 checks, own check clock-pins failing
     - +122.0 (sign-off)
     - 0
     - +9.9
     - 0
     - 0
     - 8,160.1 um2, 55,284 cells, 2,782 hold buffers
     - area-1.rst
   * - release-1.2, first cut
     - f91ae96
     - make signoff from a clean checkout and the release bars on its result, SIGNOFF PASS, the layout of the area-1 closing run
     - +122.0 (sign-off)
     - 0
     - +9.9
     - 0
     - 0
     - 8,160.1 um2, 55,284 cells, 2,782 hold buffers
     - release-1.2.rst
   * - area-2, trial with larger tap buffers in the tap passes
     - before ad2a431
     - clock tree, dropped: read pins of banks 1 to 7 13.5 to 19.7 ps late after the tree
     - -
     - -
     - -
     - -
     - -
     - -
     - area-2.rst
   * - area-2, trial with the gate and tap buffer cells chosen after the passes
     - ad2a431
     - final, every SRAM pin within 8.1 ps of its register mean after the tree and at the final step
     - +120.3 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 55,246 cells, 2,744 hold buffers
     - area-2.rst
   * - area-2, closing run
     - ad2a431
     - make signoff with --record from a clean checkout, SIGNOFF PASS with 28 checks, every own check passing
     - +125.0 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 8,158.5 um2, 55,246 cells, 2,744 hold buffers
     - area-2.rst
   * - release-1.2
     - 9fb300c
     - make signoff from a clean checkout and the release bars on its result, SIGNOFF PASS, every own check passing, the layout of the area-2 closing run
     - +125.0 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 8,158.5 um2, 55,246 cells, 2,744 hold buffers
     - release-1.2.rst
   * - area-2, layout check of the shared cell-choice procedure
     - 7095b92
     - final, identical to the release build's final database, DEF and netlist
     - -
     - -
     - -
     - -
     - -
     - -
     - area-2.rst
   * - test-1, release 1.2's layout in four modes
     - 490a356
     - sign-off timing of release 1.2's routed database in func, shift, capture and at_speed, every timing check passing; two inputs below 0 of hold with ideal edges
     - +125.0 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 8,158.5 um2, 55,246 cells, 2,744 hold buffers
     - test-1.rst
   * - test-1, first closing attempt
     - cbba5f1
     - make signoff with --record from a clean checkout: release 1.2's configuration SIGNOFF PASS, release 1.3's SIGNOFF FAIL on crossings in shift, the area report refused the ECO's sign-off report
     - +125.0 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 8,158.8 um2, 55,252 cells, 2,750 hold buffers
     - test-1.rst
   * - test-1, closing run
     - 6399acd
     - make signoff with --record from a clean checkout, SIGNOFF PASS for release 1.2's configuration (28 checks) and release 1.3's in four modes (29 checks)
     - +125.0 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 8,158.8 um2, 55,252 cells, 2,750 hold buffers
     - test-1.rst
   * - release-1.3
     - c2ddad9
     - make signoff from a clean checkout, SIGNOFF PASS for release 1.2's configuration (29 checks) and release 1.3's (30 checks), every own check passing, and the release bars on release 1.3's configuration
     - +125.0 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 8,158.8 um2, 55,252 cells, 2,750 hold buffers
     - release-1.3.rst
   * - spare-1, trial 2
     - working tree before b3073c3
     - layout with the spare groups and the tree builder's own clustering: twice the clock buffers, bank 3's write pin 10.1 ps early
     - +94.6 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 8,306.0 um2, 2,743 hold buffers
     - spare-1.rst
   * - spare-1, first closing attempt
     - b3073c3
     - sign-off of trial 3 after the input hold stage: SIGNOFF FAIL on clock slew at one spare flop (60.8 ps at TT), and the record check against release 1.2's old figures
     - +106.5 (sign-off)
     - 0
     - +10.1
     - 0
     - 0
     - 8,219 um2
     - spare-1.rst
   * - spare-1, trial 6
     - d77098e
     - spare flop domains before the tree, far spare flops buffered: sign-off's timing and clocks only, port skew failing at a spare flop that headed a chain
     - +96.4 (sign-off)
     - 0
     - +10.5
     - 0
     - 0
     - -
     - spare-1.rst
   * - spare-1, closing run
     - 2bb7b29
     - make signoff with --record from a clean checkout, SIGNOFF PASS in four modes (28 checks), every own check passing
     - +91.7 (sign-off)
     - 0
     - +9.9
     - 0
     - 0
     - 8,236.0 um2, 56,375 cells, 2,728 hold buffers, 66 spare groups
     - spare-1.rst
   * - release-1.4
     - a736b36
     - make signoff from a clean checkout, SIGNOFF PASS in four modes (29 checks, record 17 of 17), every own check passing, and the release bars
     - +91.7 (sign-off)
     - 0
     - +9.9
     - 0
     - 0
     - 8,236.0 um2, 56,375 cells, 2,728 hold buffers, 66 spare groups
     - release-1.4.rst
   * - eco-1, first load
     - 3ad5a28
     - ECO with the routed nets spliced into the rewired DEF and that DEF read back: sign-off's equiv, rtl and frozen passed, the views' LEF abstract listed the supply pins first
     - +91.7 (sign-off, working run)
     - 0
     - +9.9
     - 0
     - 0
     - 8,236.0 um2, 56,375 cells, 32 nets changed
     - eco-1.rst
   * - eco-1, full global route
     - 97b30fe
     - ECO with the wires written into the rewired database and a full global route of the changed nets: every own check of the layout passing, LEF and SDC equal to release 1.4's
     - +141.9 through the changed nets (``make idle-timing``)
     - 0
     - +19.6 through the changed nets
     - 0
     - 0
     - 8,236.0 um2, 56,375 cells, 32 nets changed
     - eco-1.rst
   * - eco-1, closing run
     - a294d00
     - make signoff with --record from a clean checkout, SIGNOFF PASS in four modes, every own check passing
     - +91.7 (sign-off)
     - 0
     - +9.9
     - 0
     - 0
     - 8,236.0 um2, 56,375 cells, 32 nets changed, 0 cells added
     - eco-1.rst
   * - release-1.5
     - 71f5ea2
     - make signoff from a clean checkout, SIGNOFF PASS in four modes (30 checks, record 17 of 17), every own check passing, and the release bars
     - +91.7 (sign-off)
     - 0
     - +9.9
     - 0
     - 0
     - 8,236.0 um2, 56,375 cells, 32 nets changed, 0 cells added
     - release-1.5.rst
