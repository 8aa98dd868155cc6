# pdcch_tx

pdcch_tx is the PDCCH transmit assembly of a 5G downlink processor, one instance per 100 MHz carrier.
It takes DCI descriptors from the L1 controller, CRC-attaches, polar-encodes, rate-matches and scrambles each one, and writes its REGs with DMRS and power index into a double-buffered grid of eight two-clock SRAM banks, which the resource-element mapper reads on its own clock.
It is written in SystemVerilog and implemented in ASAP7 on the yield-approved cell list at 1.1 GHz.

![Routed pdcch_tx with the nets that release 1.5 changed](runs/eco-1.png)

This is release 1.5 of pdcch_tx, commit 71f5ea2.
It adds STATUS bit 12 `idle` (interface document, STATUS `idle`), which tells software when no descriptor is left in the block and a reliability table may be loaded, and makes it in the metal and via layers alone on release 1.4's routed database, with 14 gates of four spare groups that release 1.4 put in its rows (run record eco-1; the changed nets are drawn by layer in the picture and the used groups boxed in red).
No cell was added, removed, resized or moved, 32 nets changed, and only the masks of M1 to M5 and V1 to V4 change; the pins, the LEF abstract and the SDC of every mode are release 1.4's.
The RTL, bench and model stay as in release 1.4, and the change of function is a patch to copies of them (`eco/rtl.patch`, `eco/tb.patch`).
`make signoff` rebuilds release 1.4's layout, compares it with the checksums of release 1.4's release build, runs the ECO (`eco/idle_*.tcl`), signs the ECO's layout off with its own configuration (`signoff/pdcch_tx_idle.toml`) in func, shift, capture and at_speed with a `[frozen]` table against release 1.4, and runs the project's own checks on it.
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of a294d00 ended SIGNOFF PASS and wrote the recorded figures (eco-1); of the own checks only the area report failed, since it counted the layout's own synthesis where sign-off counts the patched RTL's, which 14fb25e mends, and commit 71f5ea2 adds the figures.
`make signoff` from a clean checkout of 71f5ea2 rebuilt the same layout, ended SIGNOFF PASS (30 checks, record 17 of 17) with every own check passing in 64 min 11 s, and `signoff run signoff/pdcch_tx_idle.toml --release` on its result passed as well, in 29 min 2 s (run record release-1.5).
Later commits change run records, documents and this README, and share code within the ECO stage and its picture; `make idle-eco` at a2eca88 gives the same final DEF and routed netlist as the release.
Release 1.4 is commit a736b36 (spare-1 and release-1.4), release 1.3 is commit c2ddad9 (test-1 and release-1.3), release 1.2 is commit 9fb300c (area-2 and release-1.2), release 1.1 is commit b38d329 (power-1 and release-1.1) and release 1.0 is commit 5700f43 (signoff-2 and release-1.0).
`git checkout COMMIT && make signoff` in a clean checkout rebuilds any of them with its own configurations; release 1.3's run also rebuilds release 1.2's layout, on which its ECO stage works, and on this release `make signoff-base` signs release 1.4's layout off with release 1.4's configuration.

## Targets and results

Figures come from the closing run of eco-1, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit a294d00, on release 1.5's layout (release 1.4's with the ECO), unless a row names another run.
Slacks are at sign-off with extracted parasitics and 5% OCV, setup at the slow corner and hold at the fast one.

| Target | Required | Measured | Source |
|---|---|---|---|
| STATUS `idle` | 1 with nothing in the block, 0 from N1 edges after a first beat to the window's end, 1 from N2 edges after it (interface document) | every bench run that sends descriptors checks both windows and their edges, with markers, drops, framing losses, stalled descriptors and a slot start; passes on the patched RTL and on the synthesized and routed netlists | eco-1 |
| Metal-only change | no cell added, removed, resized or moved, base layers, pins, outline and clock tree as released | 0 cells added, removed, resized or moved, sign-off's `[frozen]` 15 of 15 (base layers, ports, pins, pin order, outline, clock tree, M6 to M9 and V5 to V9 unchanged) | eco-1 |
| Nets changed | only the ECO's list, no other net's wiring moved | 32 nets (12 register outputs, 2 nets of the configuration registers, 14 new nets, 4 tie nets), `nets_rerouted` 32; 0 unlisted nets changed (`make rewire-check`) | eco-1 |
| Masks changed | metal and via layers only, none above M5 | M1, V1, M2, V2, M3, V3, M4, V4 and M5 | eco-1 |
| Paths through the changed nets | setup at least +60 ps at SS, hold at FF, every mode | worst setup +141.9 ps (STATUS read select into `crdata[16]`, +201.8 ps in release 1.4), worst hold +19.6 ps, no hold fix needed | eco-1 (`make idle-timing`) |
| clk period | 0.909 ns | setup +91.7 ps, hold +9.9 ps, in func, shift, capture and at_speed, all corners (release 1.4 the same) | eco-1 |
| rd_clk and pclk | 2.034 ns, 10 ns, asynchronous | met in all four modes (within the slacks above) | eco-1 |
| Capture mode | every clock at 10 ns, ports 3 ns each way (APB 4 ns), resets bounded to the test period | setup +5,418.4 ps (output paths included), hold +9.9 ps | eco-1 |
| At-speed mode | functional periods and budgets, resets held inactive | setup +91.7 ps, hold +9.9 ps | eco-1 |
| Input hold with ideal edges | at least 0 at every input, corner and mode | +3.22 ps at apb_pwdata[5], fast corner, every mode (release 1.4 the same) | eco-1 |
| Setup kept for later changes | at least +60 ps at the slow corner | +91.7 ps | eco-1 |
| Hold into the SRAM pins | not below release 1.0's +5.6 ps | +14.3 ps at the worst pin (bank 3 read address, hold report of the fast corner), and at least the block's worst hold of +9.9 ps at sign-off | eco-1 |
| Standard-cell area | at most 8,468 um2 (project goal, release 1.0's), release 1.4's exactly | 8,236.0 um2 with the spares, as release 1.4 | eco-1 |
| Spare groups | a complete group within 20 um of every control register on the base layers | release 1.4's base: 66 groups, control registers at most 17.63 um from a group (95th percentile 15.77 um). After the ECO 62 groups are unused and 53 control registers, most in the ingress, are further than 20 um from one (at most 26.11 um, report only) | eco-1 (`make spare-spread`, `make spare-use`) |
| Hold buffers | at most release 1.0's 2,939 | 2,728, of which 748 on SRAM inputs, 1,298 between gated and free registers, 493 on scan hops and 164 at port registers | eco-1 |
| SRAM clock pins | within 10 ps of their clock's register mean at the slow corner, none on a clock's root net | -5.1 to +5.2 ps at the final step, -1.4 to +5.3 ps after the tree | eco-1 |
| rd_clk at the read port | mean not above release 1.1's 166 ps at the slow corner | 140.6 ps at the final step, 154.3 ps after the tree (release 1.0 95.5 ps) | eco-1 |
| Power over DCI traffic | at most 50 mW (project goal) | 41.8 mW at the typical corner (estimate). Over the whole workload run 35.2 mW, since the patched bench reads `idle` after its figures and the run is 570 ns longer (release 1.4 35.3 mW) | eco-1 |
| Cells | about 50,000, release 1.4's count exactly | 49,302 synthesized for release 1.4's layout (49,512 for the patched RTL, the equivalence reference), 56,375 placed, as release 1.4 | eco-1 |
| SRAM macros | ten planned with two lanes | nine, one lane (plan, Sizing) | synth-1 |
| Cells outside the approved list | 0 | 0 of 56,375 in the routed netlist, spare and tie cells included | eco-1 |
| SLVT share | at most 35% | 0.5% (263 cells) | eco-1 |
| Outline | 1.6:1, starting utilization 48% | 192.672 x 120.150 um (1.604:1, 23,149.5 um2), 49.4% at the floorplan | plan (Outline), eco-1 |
| Pin sides | descriptor and APB west, read port east | as required, scan on the south edge | eco-1 |
| Routing layers | M1 to M7 for signals, a third of M7 left free, M8 and M9 for power | no signal net above M7, a third of the M7 tracks reserved, the ECO's nets on M1 to M5 | eco-1 |
| Scan chains | at most 800 flops, one domain each | 22 clk chains of at most 527, rd_clk 214, pclk 166, with 66 spare flops counted; captures of the routed netlist against the patched RTL all matched | eco-1 |
| Reset | no control output unknown after reset | 13,550 checks passed, 0 failed on the routed netlist, each spare flop at 0 after its first clock edge | eco-1 |
| Static IR drop | 2% per rail | 0.63% on VDD, 0.66% on VSS at the power over DCI traffic (estimate) | eco-1 |
| Slot in the grid | 3,850 cycles | 3,301 cycles over the workload run's traffic (eight AL16 DCIs among a slot's 32); about 3,776 cycles, a margin of 2%, with one lane and slots of 32 AL16 DCIs with A = 140 back to back (derived; no committed run measures it) | bench `+test=workload`, eco-1; plan (Slot latency) |
| DCI interval per lane | 96 cycles | 96 cycles | bench `+test=workload`, eco-1 |
| Coverage | 90% of lines and branches, patched RTL | 99.3% of lines (1,742 of 1,755), 98.9% of branches (562 of 568) | eco-1 |
| Mutants | 26 of 30, 14 of 20 in control logic, patched RTL | default draw 27 of 30 and 18 of 20, seed 2 28 of 30 and 17 of 20 | eco-1 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in four modes (29 checks in the closing run, 30 with the record check in the release build), every own check passing in the release build, release bars passing | eco-1, release-1.5 |

Figures that involve the SRAMs rest on their typical-only timing views and on the stated macro power, so they are estimates.
The power and IR analyses give each macro its Liberty power over the window plus the 3 mW (bank) or 2 mW (table) of the specification.

## Deliverables

`make signoff` builds the hand-off views of release 1.5's layout into `build/views/` (`make views VIEWS_LAYOUT=build/idle/layout` builds them from an existing layout, `build/eco` for release 1.4's base), and none of them is committed. The LEF abstract and the SDC files equal release 1.4's; the timing models, SPEF, netlists and GDS carry the ECO.

| Deliverable | Where |
|---|---|
| GDS, LEF abstract with the M7 stripes open | `build/views/pdcch_tx.gds`, `pdcch_tx.lef` |
| Netlists, without and with physical-only cells | `build/views/pdcch_tx.v`, `pdcch_tx_physical.v` |
| Timing models at the slow, typical and fast corners, in func, shift, capture and at_speed | `build/views/pdcch_tx_{slow,typ,fast}.lib`, `pdcch_tx_{shift,capture,at_speed}_{slow,typ,fast}.lib` |
| Parasitics | `build/views/pdcch_tx_{slow,typ,fast}.spef` |
| Stand-alone constraints of the four modes | `build/views/pdcch_tx_{func,shift,capture,at_speed}.sdc` |
| Scan chain view (ports, clock, length, spare flops and inversion of each chain, its flops in shift order with RTL register and inversion, spare flops marked) | `build/capture/scan_chains.txt` (`make scan-view`) |
| Spare groups by instance and their distance from every register | `scripts/spare_spread.py` (`make spare-spread`), integration notes (Spare cells) |
| Spare cells used by release 1.5 and the control registers they leave beyond 20 um, changed nets and their wiring | `make spare-use`, `make rewire-check` (`build/idle/layout/final_spare_use.txt`, `final_rewire.txt`), integration notes (Release 1.5 change) |
| Cell-list script | `scripts/approved_cells.py` (`generate` writes the list from the installed libraries, `check` checks any netlist) |
| Pin order | `flow/pin_order.cfg` |
| Integration notes, with the test notes | `doc/integration.rst` |

`build/views/NOTES.rst` states the sign-off verdict of the layout that the views come from and which figures are estimates.

## Status

The RTL of release 1.0 was frozen at commit 000608b.
Release 1.1 changed it for power, with release 1.0's sign-off power report as the reason (commits 0fe12a2 to c26316b).
Release 1.2 took the hold legs out of the gated groups, with the power-1 run record as the reason (e3d81e5), and gave the reset synchronizer a kept net for its scan-mode reset, with sign-off's crossings report as the reason (7de3544); the RTL is frozen again at 7de3544, and releases 1.3 and 1.4 did not change it.
Release 1.5 changes the function with design review finding 49 as the reason: the interface document's table rule asked software to load a table only while the lane is idle, but no register showed when that is. The change stands as `eco/rtl.patch` on the frozen RTL, which stays as it is so that make still rebuilds release 1.4's layout, and the ECO makes the same change in metal.
A later RTL change needs a reason from a report, a review or a failing test, and its commit says which.

Closed:

- Specification (pdcch_tx interface), plan with budgets, sizing, floorplan, clock gating, power budget, standard-cell area and the four modes, review table with all five reviews, and integration notes with the test notes, all in doc/.
- Reference model with its self-test, RTL at one lane, unit benches, and the top-level testbench with eleven runs, all passing in the simulator and in sign-off's bench, gate-level simulation, mutants and coverage.
- Approved cell list, constraints for all four modes, synthesis, equivalence, floorplan, power grid, scan, clock trees, routing, GDS, hand-off views with their check, and sign-off at SIGNOFF PASS.
- Clock gating of the nine SRAM macros and of 148 register groups, with checks on the ungated clocks in every bench run, port traces that agree with release 1.0 in both simulators, and power over DCI traffic under the goal of 50 mW.
- Standard-cell area under the goal of 8,468 um2 with the spares, hold buffers under release 1.0's 2,939, the read port's rd_clk mean at 140.6 ps, and setup at +91.7 ps. Each changed unit of release 1.2 is proved equal to its release 1.1 copy with the clock gates taken as enables (`make unit-equiv`).
- Every SRAM clock pin within 5.3 ps of its clock's register mean at the slow corner, after the tree and at the final step, with no SRAM gate on a clock's own net.
- Capture and at-speed modes signed off, input hold with ideal edges at 0 or more in every mode and corner, the scan chain view with a capture simulation of the routed netlist, and flat shift timing in OpenSTA with every scan and descriptor port timed under the shift constraints with the clock gate file (test-1, spare-1).
- 66 spare groups in a new base layout of the frozen RTL, each within reach of the control registers it serves, with the spare flops clocked from ungated leaves and scanned, and every target of release 1.3 held (spare-1).
- STATUS bit 12 `idle` made in metal on release 1.4's base with 14 spare gates, proved equal to the patched RTL, checked by the patched bench, every other net's wiring, the pins, the LEF abstract and the SDC unchanged, and every target of release 1.4 held (eco-1).

Open:

- The default draw on the final RTL lists 12, 16, 26, 102 and 112 as survivors and seed 2 lists 20, 28, 94, 95 and 104, all within the bars (mutants-4, and the same in both draws of release 1.4, spare-1). On the patched RTL of release 1.5 the default draw lists 12, 16, 27, 102 and 112, where 27 is the DMRS `pending` mutant that was 26 (eco-1). Each repeats an earlier survivor or, for 12 and 20, changes the reset synchronizer in scan mode alone, and each has a proof or a unit bench that sees it, except 94, whose patch no longer applies. 26 and 104 change the ports only in cases that the locked bench does not make, and the proofs of 102 and 28 rest on input assumptions that a checker finds true in every bench run but that are not proved (assumptions-1).
- The unit proofs of coreset_map and lane_prep read undefined table entries as 0 in both copies (tools/README.rst).
- The hold buffers between gated and free registers rose from 755 to 1,430 in release 1.2, because groups without a hold leg load their sources directly, and the gate copies added scan hops; release 1.4 has 1,298. They were not worked down further.
- `dci_valid` opens the clock gate of the input data register through one AO21, an exception to registering every input before any logic that the interface document states.
- Six branches and thirteen lines of the RTL are not covered by any run.
- The views have not been read at the processor level.
- The capture simulation has no delays and uses random states, not ATPG patterns, and no fault coverage was computed.
- The spare flops have no timed path in func, and the 33 behind a buffer of their own arrive off their leaf's time; a change that uses one must time it (integration notes, Spare cells). The spare stage does not serve the datapath's XOR matrices.
- The tree builder's result moved by tens of picoseconds between placements that differed only slightly (spare-1), so a later base layout may need the SRAM gate trim or a look at the rd_clk tree again. The trim reroutes the trimmed gate's nets and was checked only on this layout.
- After release 1.5, 53 control registers near the ingress are further than 20 um from a complete unused spare group (at most 26.11 um); the four used groups still hold 9 to 12 unused cells each (eco-1).
- The bench sees the lane term of `idle` only at two reads after a lone AL16 DCI, because from the ports a lane's hold time has only a loose lower bound, and its bound for a settled 1 is generous (400 edges, or the slot's `map_slot_ready`). Two lanes were not built.
- The SRAM macros are the kit's stand-ins with typical-only views and no layout, so power, IR drop and the timing that involves them are estimates.

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the function checks of sign-off (lock, design, bench, mutants, coverage) on release 1.4's RTL and bench and then on release 1.5's patched copies, with the check that the RTL patch refuses a changed copy, the cell-list checks, synthesis, placement with its floorplan, scan and SLVT checks, the spread check of the spare groups on the placed design, the early sign-off on the placed design, the unit benches, the document check, the four-state reset simulations of the synthesized and the placed netlist, the scan shift simulation, the proofs of five mutants with a must-fail copy for each miter, and the equivalence of the placed netlist, and ends with a count of passed and failed steps.
The function checks start at once, and after synthesis and placement the checks of the placed design and those of the RTL run in two more lanes beside them, each lane's log printed whole when it ends.
It also runs the eleven bench runs with a checker bound into the RTL, which checks in every cycle the input assumptions of the three mutant proofs that have them, and eight patched copies of the RTL, each of which must fail exactly the assumptions that its change breaks.
The clock gating checks run the same way: in the eleven bench runs every closed macro gate must see no access and every checked register group no change, and patched copies with a gate held closed must fail exactly their checks. A gated group that loads only with its gate open has no hold value to check and is listed as exempt with its reason, and the report fails on a group gate that is neither checked nor listed (`make gating-exempt-bad` shows it).
The ports of every bench run are traced on release 1.0's RTL and on the working RTL, in the simulator and in Verilator, and the traces must agree line for line.
It also runs the proofs of the survivors of the gated RTL and the unit benches that must fail on their patched copies (`make mutant-survivors-lane mutant-survivors-core`).
Most miters take each clock gate cell as the enable of the flops behind it, and `make mutant-gate-enables-bad` checks that this model refuses a gated clock that reaches a memory, a macro pin, another gate or logic, and a second clock.
It proves each unit listed in tests/equiv/equiv.mk equal to its release 1.1 copy by sequential equivalence, with every clock gate cell taken as an enable, and each proof must fail on a copy of its unit with one load term taken off a gate (`make unit-equiv unit-equiv-bad`, tools/README.rst). coreset_map and lane_prep are proved by k-induction in SBY on a miter with their release copies (tests/equiv/release_miter.sv), and the others by the equivalence checker.
It also runs the activity report (`make activity`), which dumps the workload run on the working RTL and gives, over the power window and the whole run, how often each SRAM port is enabled and each register group of synthesis changes, with `make activity-bad`, where the report must reject a register record that names a group missing from the dump and two windows that do not fit the run.

`make signoff` rebuilds release 1.4's layout to GDS from a clean checkout: synthesis, the layout with its spare stage, and the input hold stage (`make eco`, `eco/eco.mk`), which times the routed layout with ideal input edges, writes its own fix list (`make input-hold-fixes`), trims an SRAM clock gate that routing left over 8 ps from its register mean, and adds one delay cell at the first register of each input under 3 ps.
It compares that layout's final DEF and routed netlist with the checksums of release 1.4's release build (`make base-check`), applies the patches to copies of the RTL and bench (`make idle-copies`), synthesizes the patched RTL with the unchanged script (`make idle-synth`), and runs the ECO (`make idle-eco`, `eco/idle.mk`): the rewiring script finds the registers, the read data register of STATUS bit 12 and the spare groups by query and joins the gates, and the routing session routes only the changed nets with every other net held.
It runs the sign-off command on the ECO's layout with release 1.5's configuration (`signoff/pdcch_tx_idle.toml`) in all four modes, and the project's own checks on the routed netlist: cell list, SLVT share, scan shift, four-state reset with the spare flops and the chain view and capture simulation against the patched RTL, with their must-fail cases, floorplan and routing-layer targets, the hold-buffer count against release 1.0's 2,939, the SRAM clock pins against their register means (`make clock-pins`), the spread of the spare groups on release 1.4's base (`make spare-spread`), the used spare cells on the ECO (`make spare-use`), the rewire check against release 1.4's DEF with its must-fail copy (`make rewire-check rewire-check-bad`) and the document check (`make doc-check`).
It ends with the measurements for chip integration, the area, hold-buffer and clock pin reports, the hand-off views with their check, their comparison with release 1.4's LEF abstract and SDC (`make idle-views-same`), the flat shift reading in OpenSTA and the path table through the changed nets (`make idle-timing`), all on the released layout, and each of these own checks is also run once on a damaged input, where it must fail.
It also runs the power check alone on a second configuration (`make power-whole-run`), for the power over the whole workload run beside the signed-off figure over DCI traffic, and the power and IR checks at the slow corner over DCI traffic on a third (`make ir-slow-window`), both on the ECO's layout with the patched design.
On 8 threads it takes about 60 minutes.
For the release, `signoff run signoff/pdcch_tx_idle.toml --release` then runs on the same result, and `make signoff-base` signs release 1.4's layout off with its own configuration.
The test command's early sign-off run holds the placed design's constraints in all four modes, and CI also runs the chain view and the capture simulation on the placed netlist.
Other targets: `make synth`, `make eco`, `make eco-picture`, `make spare-picture`, `make idle-picture`, `make idle-function` (the function checks of release 1.5's configuration, which CI runs after the base's), `make idle-patch-bad`, `make spare-spread`, `make scan-view`, `make capture-sim`, `make views-port-hold`, `make views-shift-flat`, `make synth-units` (each unit with gated register groups synthesized alone at release 1.1 and on the working RTL, with the cells and area that go), `make place`, `make layout`, `make unit`, `make activity`, `make equiv-place`, `make scan-sim`, `make reset-sim`, `make mutant-proofs`, `make mutant-proofs-long` (the proof of the DMRS `pending` mutant, about ten minutes), `make gating-sim`, `make gating-trace`, `make power-whole-run`, `make measure`, `make views`, `make views-check`.
`make breakdown` reports a finished build's standard-cell area by kind, its hold buffers by class and its SRAM clock pins against the register means (`BREAKDOWN_BUILD=FOLDER` for another build folder), and `make breakdown-bad` runs each report once on a damaged input, where it must fail.

## Tools

The sign-off command `signoff` must be installed; only its SIGNOFF PASS signs the block off.
The flow also needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys, SBY with the Yices and Z3 solvers and ABC, Verilator and KLayout.
The team's synthesis, layout, simulation and equivalence tools, their versions and which step each runs are listed in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file |
| models/ | behavioural models of the SRAM macros and the clock-gate cell |
| model/ | reference model |
| tb/ | top-level testbench |
| tests/ | unit benches, model self-test, test cases, mutant proofs, reset, scan shift and capture simulations |
| constraints/ | SDC by mode, and the shift constraints for the clock gates that release 1.3 added |
| flow/ | floorplan, power grid, scan, placement with the spare stage, routing, measurement and view scripts, pin order |
| eco/ | the input hold stage on the routed database (fix list, SRAM clock gate trims, delay cells), release 1.4's checksums, and release 1.5's RTL and bench patches and ECO scripts |
| scripts/ | cell list, SLVT share, floorplan, spare spread and use, rewire, hold-buffer, view and document checks, measurement, area and hold-buffer reports, spare and ECO pictures, CI steps |
| signoff/ | sign-off configurations of release 1.5 and of release 1.4's base, the two for power and IR only, locked limits, pending list |
| doc/ | specification, plan, review, integration notes |
| runs/ | run table and records |
| tools/ | the team's tools: make include, synthesis and equivalence scripts |
