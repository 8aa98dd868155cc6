test-1: capture and at-speed modes, test hand-off and input hold with ideal edges
=================================================================================

Release 1.2 was signed off in func and shift only, and its views gave hold below 0 at two inputs with ideal input edges.
We added the capture and at_speed modes with their own constraints, timed release 1.2's routed database in all four modes, fixed the inputs by an ECO on that database, and signed off the ECO's layout as release 1.3.
The same run wrote the chain view and ran the capture simulation, the views of all four modes and the flat shift reading in OpenSTA.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - before
     - ``signoff run signoff/pdcch_tx.eco.toml -D layout=build/layout --only timing`` on release 1.2's routed database (the release build of release-1.2), with the constraints and configuration of 490a356: SIGNOFF PARTIAL with the eight timing checks passing in all four modes
   * - input hold before
     - ``make views-port-hold`` on a copy of the same layout: every input's hold slack with ideal edges in every mode and corner, and the path to its first register
   * - ECO trials
     - ``make eco`` in a working clone on the same database, with the first two fixes and then all six; ``make capture-sim``, ``make views views-check views-check-bad views-shift-flat views-shift-flat-bad`` and a whole sign-off of the ECO configuration of b2a4c77, before its shift mode read the clock gate file (stopped in its mutants, every check before them passing), on the result
   * - first closing attempt
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of cbba5f1 (below)
   * - closing run
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 6399acd: SIGNOFF PASS for release 1.2's configuration (28 checks) and for release 1.3's (29 checks), every own check passing, in 71 min 44 s on 8 threads; commit c2ddad9 adds the recorded figures

Constraints and configurations
------------------------------

The capture SDC is the shift SDC with ``scan_en`` at 0 and the capture budgets: 3 ns each way on the descriptor, read and scan ports and 4 ns on APB, min 0, against each port's own clock.
Its raw resets keep the shift mode's bound of one test period without a hold check, and so do the crossings.
The at_speed SDC is the func SDC with ``scan_mode`` at 1 and the three resets held at 1 by case analysis, which leaves the reset section of func out.
Both carry the functional uncertainties.

``[files]`` moved out of the shared configuration into each of release 1.2's configurations, and so did the shift mode, so that release 1.3's configuration can name its own layout and read its own shift constraints.
Release 1.2's configuration then reads exactly what it read before, and in the closing run it passed with figures equal to its rows of runs/signoff.csv, which the release build held with its record check (release-1.3).
Release 1.3's configuration (``signoff/pdcch_tx.eco.toml``) includes the locked limits through the shared file, names the ECO's layout and ``[frozen]`` start, adds the capture and at_speed modes with their clocks and port budgets, and lists the raw resets of the test modes as a crossing of their own.

Before the ECO
--------------

Sign-off timed release 1.2's routed database in all four modes, and every timing check passed (run "before").
Capture and shift share their worst paths, as do at_speed and func.

.. list-table:: Worst slack of release 1.2's routed database (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func, at_speed
     - slow
     - +125.0, CORESET map ``interleaved`` to ``bundles_total[8]``
     - +32.6, pclk reset synchronizer
   * - func, at_speed
     - typical
     - +311.3, ``dci_valid`` to the input data register's gate enable
     - +18.1, scan hop in ``u_ingress.desc``
   * - func, at_speed
     - fast
     - +356.7, the same path
     - +9.8, scan hop in ``u_dmrs.x2_state``
   * - shift, capture
     - slow
     - +5,487.8, ``apb_penable`` to its register
     - +32.6, pclk reset synchronizer
   * - shift, capture
     - typical
     - +5,562.0, the same path
     - +18.1, scan hop in ``u_ingress.desc``
   * - shift, capture
     - fast
     - +5,602.0, the same path
     - +9.8, scan hop in ``u_dmrs.x2_state``

With ideal input edges, as the timing models are written, two inputs failed hold and four more stayed under 3 ps, each the same in all four modes (run "input hold before").
Every one of these paths is the port's input buffer and the first register.

.. list-table:: Inputs under 3 ps of hold with ideal edges (ps)
   :header-rows: 1

   * - Port
     - Before (worst corner)
     - First register and pin
     - After the ECO (fast)
   * - ``apb_pwdata[9]``
     - -1.45 (fast)
     - ``u_apb.pwdata_q[9]`` D
     - +15.28
   * - ``scan_in[14]``
     - -0.58 (slow), -0.22 (fast), -0.02 (typical)
     - ``u_map.g3_valid[0]`` SI
     - +16.54 (slow +35.75)
   * - ``apb_paddr[8]``
     - +0.32 (fast)
     - ``u_apb.paddr_q[8]`` D
     - +15.81
   * - ``apb_pwdata[19]``
     - +1.10 (fast)
     - ``u_apb.pwdata_q[19]`` D
     - +18.43
   * - ``apb_pwdata[30]``
     - +1.17 (fast)
     - ``u_apb.pwdata_q[30]`` D
     - +16.40
   * - ``apb_pwdata[16]``
     - +2.63 (fast)
     - ``u_apb.pwdata_q[16]`` D
     - +18.32

ECO
---

``make eco`` copies release 1.2's routed database, locks every cell in place, and puts an HB1xp67 (``hold_eco5890`` to ``hold_eco5895``) in front of each of the six registers' pins, beside the register.
The fillers within 3 um of each new cell in its row are taken out, the new cells are legalized into the gaps, the touched nets lose their wires and are routed again incrementally, and the gaps are filled again (219 new fillers).
The router ended with no violation, and the stage takes under a minute.
The stock final step then writes the database, DEF and GDS.
Four of the six inputs passed already, and they were included because the models may differ from flat timing by up to 2 ps.
No reset path needed padding in any mode, so the synchronizers' scan-only legs are unchanged.

After the ECO
-------------

Sign-off of release 1.3's layout passed every check in all four modes (closing run).
Its ``frozen`` check against release 1.2's routed DEF found no change to ports, logic, clock tree, placement, pins, pin order or outline, with 6 cells added, none removed, resized or moved, and 12 nets routed again.
The worst setup and hold paths of every mode and corner are those of release 1.2 above, to the picosecond, since the ECO touches only the six input paths.

.. list-table:: Release 1.2's layout and release 1.3's (sign-off, closing run)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS, func and at_speed
     - +125.0 ps
     - +125.0 ps
   * - Setup at SS with output paths, shift and capture
     - +5,415.6 ps
     - +5,415.6 ps
   * - Hold at FF, every mode
     - +9.8 ps
     - +9.8 ps
   * - Worst input hold with ideal edges
     - -1.45 ps, apb_pwdata[9], fast
     - +3.06 ps, apb_pwdata[13], fast
   * - Standard-cell area
     - 8,158.5 um2
     - 8,158.8 um2
   * - Placed cells
     - 55,246
     - 55,252
   * - Hold buffers (limit 2,939)
     - 2,744
     - 2,750
   * - Power over DCI traffic
     - 41.521 mW
     - 41.521 mW
   * - IR drop, VDD and VSS
     - 1.02% and 0.66%
     - 1.02% and 0.66%
   * - Timed endpoints, exceptions
     - 50,527 and 28 (two modes)
     - 101,045 and 52 (four modes)

No reset path of a test mode needed padding, so the synchronizers' scan-only legs are unchanged, and the crossings check takes the raw resets of shift, capture and at_speed as listed with their reason.
The SRAM clock pins, the read port's mean and the hold into the SRAM pins are those of area-2, since the ECO touched no clock net and no SRAM input (``make clock-pins`` and ``make hold-report`` on release 1.3's layout).

Capture simulation
------------------

``make scan-view`` traced the 24 chains of release 1.3's routed netlist: 11,868 flops, 11,490 on clk in chains 0 to 21 of 521 to 523, 213 on rd_clk and 165 on pclk, and 16 flops outside the chains (the synchronizers).
No buffer or inverter between two flops of a chain inverts, so each flop's inversion against ``scan_in`` is its position's parity, but the router put an inverter before ``scan_out`` on some chains, and 13 chains have ``scan_out`` inverted, not only those of odd length.
Every flop stores its RTL register's value: synthesis keeps each register's polarity, and the scan swap moves D and QN to the scan flop as they were.

``make capture-sim`` loaded random states into the chains of the routed netlist and the same register values into the RTL, pulsed one clock once (stuck-at) or twice (at speed) with ``scan_en`` low, and unloaded.

.. list-table:: Capture simulation of release 1.3's routed netlist, 4 patterns each
   :header-rows: 1

   * - Clock, pulses
     - Compared per pattern
     - Masked per pattern
     - Mismatches
   * - clk, 1
     - 11,416 to 11,488
     - 1 to 64
     - 0
   * - clk, 2
     - 11,340 to 11,413
     - 67 to 150
     - 0
   * - rd_clk, 1
     - 147 to 211
     - 2 to 66
     - 0
   * - rd_clk, 2
     - 83 to 211
     - 2 to 130
     - 0
   * - pclk, 1
     - 141 to 162
     - 3 to 24
     - 0
   * - pclk, 2
     - 137 to 165
     - 0 to 28
     - 0

In all 93,984 captures were compared with no mismatch and no load error, and 11,866 of the 11,868 scan flops were compared in at least one pattern.
The flops of the clocks that did not pulse held their loads.
A flop is masked where an SRAM output or a synchronizer flop can reach it within the pulses and the two designs differ or are unknown, and up to 30 flops of a clk pattern are unknown in the RTL alone, where a random state makes the CORESET map read a table entry that the RTL leaves undefined; those are counted and not compared.
128 flops capture an SRAM output directly, and an unknown reaches 253 flops within one pulse and 695 more within two.
``make capture-sim-bad`` flips the inversion of flop 100 of chain 0 in a copy of the view, and the simulation failed on that flop's load in all 24 patterns and on no other flop.
``make scan-view-bad`` crosses chains 0 and 1 at their 100th flop, and the view stopped at chain 0 ending at ``scan_out[1]``.

The simulation has no delays, so it checks the capture logic and the protocol, not their timing, which is sign-off's.
The equivalence check of the placed netlist (``make equiv-place``) holds ``scan_en`` at 0 and leaves ``scan_mode`` free, so it covers the capture logic from states reached after reset, while sign-off's own comparison of the routed netlist holds both at 0.

Flat shift timing in OpenSTA
----------------------------

We repeated release 1.1's reading on release 1.3's routed netlist with its SPEF at the slow corner (OpenSTA 3.1.0, ``make views-shift-flat``).

.. list-table:: Ports and registers that OpenSTA leaves untimed in shift
   :header-rows: 1

   * - Reading
     - scan_in
     - scan_out
     - dci_data
     - Registers without a rising clock edge
   * - Released shift SDC alone
     - 23 of 24
     - 22 of 24
     - 64 of 64
     - 10,801 of 11,893
   * - With release 1.3's clock gate file
     - 0
     - 0
     - 0
     - 0

Release 1.1's reading left 18 scan inputs untimed, and release 1.3's leaves 23. We did not trace why the count rose; release 1.2 copied the wide register gates and stitched the chains again along the clock leaves, so more chains may start or end behind a gate.
With the test enable held at 1, OpenSTA disables the gate's unconditional clock arc and keeps the conditional one, which passes only the falling edge.
The file ``constraints/pdcch_tx_shift_gates.sdc`` holds the test enable of every gate (231) at 0 for the timer, which the views' shift SDC and release 1.3's sign-off read after the released shift SDC.
The 1,054 paths that both readings time have the same slack within 0.01 ps, and the released SDC alone fails the reading (``make views-shift-flat-bad``).
Sign-off timed the gated registers in either case, and with the file in place it searches shift for crossings, so release 1.3's crossing entry for the raw resets names shift too; without it the first closing attempt failed the crossings check with 524 unlisted reset crossings in shift.
The remaining untimed ports are ``apb_paddr[1:0]``, which the block does not read, and ``scan_en`` and ``scan_mode``, which case analysis holds.

Views
-----

``make views`` wrote the SDC and timing models of all four modes at the three corners from release 1.3's layout, and ``make views-check`` passed: every port of every model within 0.73 ps of flat timing, the abstract as before, and every input's hold slack with ideal edges at 0 or more, the worst +8.32 ps (slow, dci_valid), +5.49 ps (typical, dci_valid) and +3.06 ps (fast, apb_pwdata[13]) in every mode.
``make views-check-bad`` rejected each damaged view, among them a slow capture model whose dci_valid hold arc is 40 ps longer.

.. image:: test-1.png
   :width: 500

Release 1.3's routed layout. The six delay cells sit beside their registers, five among the APB input registers in the west half and one in the CORESET map near the middle of the south half, too small to see at this scale.

What was tried and dropped, and what is open
--------------------------------------------

* The first ECO trial fixed only the two failing inputs. It routed clean, and it was replaced by the six-input list before any sign-off, since four inputs stayed under 3 ps.
* The first closing attempt (``make signoff SIGNOFF_ARGS=--record`` at cbba5f1) passed release 1.2's configuration and failed release 1.3's crossings check in shift (above), and its area report refused the ECO's sign-off report, because it looked the DEF's checksum up under release 1.2's path. Both were mended before the closing run.
* The measurements for chip integration (``make measure``) still run on release 1.2's layout.
* After the release, the layout's and the ECO's final steps were made to share one recipe and the ECO's flow call to reuse the layout's (0e8a255), and the views scripts lost two repeated loops (414566a, 2f7cbb9). ``make eco`` from release 1.2's database then rebuilt the same final DEF and routed netlist (the GDS differs only in its date records), and the twelve input hold tables, both flat shift readings and the view notes came out identical to the release build's.
* The capture simulation uses random states, not ATPG patterns, and no fault coverage was computed.
