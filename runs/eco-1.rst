eco-1: STATUS idle bit by a metal-only ECO
==========================================

Release 1.4 had 66 spare groups in its rows and no change that used them.
We made STATUS bit 12 ``idle`` (interface document, STATUS ``idle``) on release 1.4's routed database with 14 of those gates, routed only the changed nets on M1 to M5 with every other net held, and signed the result off in all four modes as release 1.5.
The RTL and bench changes are patches in ``eco/`` applied to copies, and ``make signoff`` rebuilds release 1.4's layout, checks it against the release's checksums and runs the ECO on it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - first load
     - ``make idle-eco`` at 3e0ead5 with a full global route of the changed nets, which were spliced into the rewired DEF, read into a new database: sign-off's equiv, rtl and frozen passed, but the views' LEF abstract differed from release 1.4's (below)
   * - full global route
     - the same with the wires written into the rewired database (97b30fe): ``signoff run signoff/pdcch_tx_idle.toml`` on the working build passed every check except record, since runs/signoff.csv had no row for the new configuration yet, and the LEF abstract and SDC equalled release 1.4's
   * - incremental route
     - the global router's incremental mode started before the edits (a294d00), as the plan asks: the same 32 nets, routed somewhat differently, 0 violations, the same result twice at 8 threads
   * - seed 2
     - ``signoff run signoff/pdcch_tx_idle.toml -j 6 --only design,bench,mutants --seed 2`` on the working build: 28 of 30 and 17 of 20 in control logic, survivors 20, 29, 94, 95 and 104
   * - closing run
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of a294d00 in 60 min 5 s on 8 threads: SIGNOFF PASS in four modes (29 checks), base checksums equal, every own check passing except the area report (below), figures recorded in runs/signoff.csv

Function and patches
--------------------

``idle`` is the AND of twelve existing registers' QN pins: ``beat_count[1:0]``, ``check_state[1:0]`` and ``queue_count[4:0]`` of the ingress, and the lane's ``slot_busy``, preparation ``busy`` and REG walk ``running``.
STATUS bit 12's read data register ``crdata[12]`` takes ``D | (STATUS read & idle)``, where the STATUS read select is the existing net that gates bits 17:16.
``eco/rtl.patch`` adds an ``idle`` output to the ingress and a ``busy`` output to the lane and its three stages, and writes bit 12 of the status word. ``eco/tb.patch`` adds the STATUS image's bit 12 and the window checks of every run that sends descriptors. Both apply with no fuzz.

Sign-off's equiv proved the ECO netlist equal to the patched RTL synthesized by the unchanged script (49,512 cells against release 1.4's 49,302, the difference being the new logic and its restructuring), and its rtl check equal to the patched RTL, with 32 of 37,073 compare points resting on 20,000 random cycles as in release 1.4 (the CRC state).

Spare cells used
----------------

The rewiring script took the free group nearest to each set of registers and printed its choices:

.. code-block:: text

   ECO: group 26 for u_ingress.beat_count[0..1], check_state[0..1], 4.01 um from their centre
   ECO: group 55 for u_ingress.queue_count[0..3], 16.73 um from their centre
   ECO: group 53 for the lane's slot_busy, busy, running and queue_count[4], 8.80 um from their centre
   ECO: group 60 for u_cfg.crdata[12], 3.46 um from their centre
   ECO: STATUS read select u_cfg._0619_ at u_cfg._1704_/C2, paired with C1 (OA222x2_ASAP7_75t_R)
   ECO: 14 spare gates used, 32 nets changed

.. list-table:: Used gates (``make spare-use``, furthest cell joined, Manhattan between centres)
   :header-rows: 1

   * - Group
     - Gate
     - Function
     - Furthest joined (um)
   * - 26
     - nand0, nand1, nor0
     - beat count and check state at 0
     - 6.6, 5.2, 22.2
   * - 55
     - nand0, nand1, nor0, aoi21 (B on the tie net), inv0
     - queue count bits 3:0 at 0, then the ingress term
     - 20.0, 20.1, 0.9, 22.2, 33.4
   * - 53
     - nand0, nand1, nor0, aoi21 (B on the tie net)
     - the lane term and queue count bit 4, then ``idle`` low-active
     - 15.6, 18.7, 0.9, 66.5
   * - 60
     - inv0, oai21
     - ``crdata[12]``'s D: the old D inverted, and ``!((read_n | idle_n) & !D)``
     - 8.6, 66.5

The script cleared ``dont_touch`` on these 14 gates and on the tie nets ``spare_26_low``, ``spare_53_low``, ``spare_55_low`` and ``spare_60_low`` for the edit and set it again on all of them; the other 844 spare gates and ties kept it throughout.
After the ECO, 62 groups are complete and unused. 53 control registers, most of them in the ingress, are now more than 20 um from a complete unused group, the furthest ``u_ingress.drop_buf`` at 26.11 um; groups 26, 53, 55 and 60 still hold 11, 10, 9 and 12 unused cells.

Changed nets and masks
----------------------

The 32 changed nets are the 12 register outputs and two existing nets of ``u_cfg`` that gained or changed a load, 14 new nets and the four tie nets.
The incremental global route started before the edits and ended after every other net had been copied into special wiring, so it routed the 32 touched nets alone. The detailed route of those nets on M2 to M5, with their pins on M1, ended with 0 violations after one repair pass (3 M2 spacing faults in the first), and no untouched net had to join the list (no DRT-1231). The whole stage, rewiring, both routes and the write-back, takes about a minute.

.. list-table:: Changed nets with the most wire (``make rewire-check``, ECO DEF)
   :header-rows: 1

   * - Net
     - Layers
     - Wire (um)
   * - ``idle_n`` (lane group to bit 12's group)
     - M2 to M5
     - 67.1
   * - ``idle_ingress`` (queue group to lane group)
     - M2 to M5
     - 33.9
   * - ``u_cfg._0619_`` (STATUS read select)
     - M2 to M5
     - 27.7
   * - ``_3395_`` (``queue_count[0]``)
     - M2 to M5
     - 25.1
   * - ``idle_beat_check`` (ingress group to queue group)
     - M2 to M5
     - 22.4

The changed shapes lie on M1 (via landings), V1, M2, V2, M3, V3, M4, V4 and M5, so a chip team remakes those nine masks.
M6 to M9, V5 to V9 and the base layers are unchanged, which sign-off's ``[frozen]`` check confirms:

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
   layer/M6 ... layer/M9, layer/V5 ... layer/V9: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 32

The rewire check compared every net of the two DEFs:

.. code-block:: text

   nets compared 57210 (57208 regular, 2 special), changed 18, added 14, removed 0
   changed nets all on the list, none above M5
   PASS

and its must-fail copy, which moves one segment of one unlisted net by a track, failed on that net alone.
``make idle-rerouted`` compared sign-off's ``nets_rerouted`` with the list (32 and 32).

The kit has no antenna rules, so antennas were not checked (sign-off reports antenna as not applicable).

Paths through the changed nets
------------------------------

``make idle-timing`` times the worst path through every changed net with the final step's parasitics, in each mode's constraints, setup at the slow corner and hold at the fast one, on both layouts.

.. list-table:: Worst slack through the changed nets (ps)
   :header-rows: 1

   * - Paths
     - func and at_speed setup (SS)
     - shift and capture setup (SS)
     - hold, every mode (FF)
   * - New paths into ``crdata[12]`` (the idle gates)
     - +330.3
     - +9,421.3
     - +108.0
   * - Existing paths into ``crdata[12]``, now through the inverter and OAI21 (release 1.4)
     - +176.1 (+235.8)
     - +9,280.1 (+9,339.9)
     - +50.6 (+32.9)
   * - Through the STATUS read select, worst into ``crdata[16]`` (release 1.4)
     - +138.7 (+201.8)
     - +9,188.2 (+9,251.2)
     - +75.4 (+96.7)
   * - Through the twelve register outputs (release 1.4)
     - +212.1 (+233.9)
     - +9,303.1 (+9,324.9)
     - +19.6 (+14.7)

At_speed gives the func figures within 0.1 ps, and shift and capture share theirs, since they differ only in the clock periods and port budgets.
In shift and capture the worst paths start at the raw reset, which case analysis passes to the registers' reset logic.
The STATUS read select lost 63 ps of setup to the 28 um of wire to group 60 on its NAND4xp25 driver, and still has 78.7 ps above the +60 ps bar. No hold fix was needed.
With the full global route of the second trial the same paths had +141.9 ps through the select and +175.9 ps on the old D path, so the two routes differ by a few picoseconds.

Release 1.4 against release 1.5
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (release build of a736b36)
     - Release 1.5 (closing run)
   * - Setup, clk at SS, func and at_speed
     - +91.7 ps
     - +91.7 ps
   * - Setup at TT and FF (func and at_speed)
     - +308.1, +354.8 ps
     - +307.9, +353.9 ps
   * - Hold at SS, TT, FF, every mode
     - +30.7, +17.0, +9.9 ps
     - +30.7, +17.0, +9.9 ps
   * - Output setup, dci_ready, func FF
     - +350.3 ps
     - +351.1 ps
   * - Capture setup at SS
     - +5,418.4 ps
     - +5,418.4 ps
   * - Standard-cell area, cells
     - 8,235.95 um2, 56,375
     - 8,235.95 um2, 56,375
   * - Wire, vias
     - 331,217 um, 559,210
     - 331,495 um, 559,386
   * - Power over DCI traffic (TT)
     - 41.808 mW
     - 41.809 mW
   * - IR drop (VDD, VSS, TT)
     - 0.633%, 0.656%
     - 0.633%, 0.656%
   * - SRAM clock pins against their register mean (final step)
     - -5.1 to +5.2 ps
     - -5.1 to +5.2 ps
   * - rd_clk read port mean
     - 140.6 ps
     - 140.6 ps
   * - Input hold with ideal edges
     - +3.22 ps at apb_pwdata[5]
     - +3.22 ps at apb_pwdata[5]
   * - Hold buffers
     - 2,728
     - 2,728

The moves of at most 0.9 ps at TT and FF come from the new wires' coupling to their neighbours in the extracted parasitics, since no other net's wiring changed. Every other slack of sign-off's four modes and three corners is release 1.4's to 0.05 ps.
IR drop is 0.63271% on VDD (4.43 mV) and 0.65614% on VSS (4.59 mV), as in release 1.4.

Attempts
--------

The first version spliced the routed changed nets into the rewired DEF and read that DEF into a new database for the final step.
Its final DEF was the same as the present one byte for byte, but the LEF abstract of the views listed the supply pins VDD and VSS first instead of last (148 lines moved, no shape changed), because a database read from DEF orders its block pins as the DEF's PINS section does.
The load step now writes each changed net's wiring into the rewired database with the wire encoder, so the pins, their order and every flag are release 1.4's, and ``make idle-views-same`` finds the LEF abstract and the SDC of all four modes equal to release 1.4's.

The second trial routed the changed nets with a full global route in the session where every other net was already special wiring. It passed every check, but the plan asks for the router's incremental mode, so the closing layout starts the incremental route before the edits and ends it after the other nets are held. The two give the same list of changed nets and differ only in the routes of those nets.

Own checks of the closing run
-----------------------------

On release 1.5's layout the closing run gave 0 of 56,375 cells outside the approved list, SLVT 263 cells (0.5%), 24 chains shifting at their stitched length (at most 527, 66 spare flops counted), 13,418 reset checks passed on the patched RTL and 13,550 on the routed netlist with every spare flop at 0 after its first clock edge, 94,070 capture comparisons of ordinary flops and 528 of spare flops against the patched RTL with no mismatch, and the must-fail cases of the chain view, the capture simulation and the reset simulation failing as required.
The floorplan check found 0 failures, 2,728 hold buffers (at most 2,939), every SRAM pin within 10 ps of its register mean (read port mean 154.3 ps after the tree and 140.6 ps final), the spread of release 1.4's base unchanged (17.63 um, failing on a copy without group 33 at 28.32 um), no failure in the views check of four modes (worst input hold with ideal edges +3.22 ps at apb_pwdata[5]), and the LEF abstract and SDC equal to release 1.4's.
The slow corner over DCI traffic gave 40.076 mW with 0.78% of drop on VDD and 0.81% on VSS, as in release 1.4.
The whole-run power was 35.19 mW against release 1.4's 35.33 mW, because the patched bench's workload run reads ``idle`` after its figures and runs 570 ns longer (20,897 against 20,327 ns); the power window over DCI traffic is unchanged.
The port paths of ``make measure`` moved by at most 0.2 ps and their slacks against the budgets by at most 4.8 ps (``dci_ready`` at the fast corner).

One own check failed: the area report of ``make breakdown`` compared sign-off's ``synth_cells`` (49,512, the patched RTL's synthesis that the ECO's configuration names) with the layout's own synthesis (49,302), so the run ended with exit status 2 after SIGNOFF PASS.
The report now takes sign-off's reference netlist where it is not the layout's own (14fb25e), and on the closing run's build it then passed with its must-fail cases; the release run re-ran everything from a clean checkout.

What was not checked
--------------------

* Antennas, since the kit has no rules.
* The lane term is seen by the bench only at the two reads after a lone AL16 DCI in the errors run, because from the ports a lane's hold time is bounded below by only 6 x AL - 1 edges, and the bench's bound for a settled 1 (400 edges after the last beat, or the slot's ``map_slot_ready``) is generous.
* Two lanes were not built, so the RTL's lane term for a second lane was run only in the bench's RTL runs with ``LANES`` = 1.

.. image:: eco-1.png
   :width: 500

Release 1.5's routed layout with the changed nets by layer (M2 blue, M3 yellow, M4 green, M5 magenta) and the four used groups boxed in red.
