# pdcch_tx

pdcch_tx is the PDCCH transmit assembly of a 5G downlink processor, one instance per 100 MHz carrier.
It takes DCI descriptors from the L1 controller, CRC-attaches, polar-encodes, rate-matches and scrambles each one, and writes its REGs with DMRS and power index into a double-buffered grid of eight two-clock SRAM banks, which the resource-element mapper reads on its own clock.
It is written in SystemVerilog and implemented in ASAP7 on the yield-approved cell list at 1.1 GHz.

![Routed pdcch_tx with its spare groups](runs/spare-1.png)

This is release 1.4 of pdcch_tx, commit a736b36.
It is a new base layout of the frozen RTL (7de3544) with 66 spare groups in its rows, so that a later fix of control logic can be made in the metal and via layers alone, and it holds every target of release 1.3 in all four modes (run record spare-1; the red boxes in the picture are the spare groups).
`make signoff` rebuilds the layout from synthesis with the spare stage, adds the input hold stage's delay cells, signs the result off with one configuration (`signoff/pdcch_tx.toml`) in func, shift, capture and at_speed, and runs the project's own checks on it.
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of 2bb7b29 ended SIGNOFF PASS with every own check passing and wrote the recorded figures (spare-1), and commit a736b36 adds those figures.
`make signoff` from a clean checkout of a736b36 rebuilt the same layout, ended SIGNOFF PASS (29 checks, record 17 of 17) with every own check passing in 57 min 9 s, and `signoff run signoff/pdcch_tx.toml --release` on its result passed as well (run record release-1.4).
Later commits change run records, documents and this README, and let the tree stage and the input hold stage share their SRAM gate procedures and cell lists; `make eco` from placement at that commit rebuilt the release's final DEFs and routed netlist unchanged.
Release 1.3 is commit c2ddad9 (run records test-1 and release-1.3), release 1.2 is commit 9fb300c (area-2 and release-1.2), release 1.1 is commit b38d329 (power-1 and release-1.1) and release 1.0 is commit 5700f43 (signoff-2 and release-1.0).
`git checkout COMMIT && make signoff` in a clean checkout rebuilds any of them with its own configurations; release 1.3's run also rebuilds release 1.2's layout, on which its ECO stage works.

## Targets and results

Figures come from the closing run of spare-1, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 2bb7b29, on release 1.4's layout, unless a row names another run.
Slacks are at sign-off with extracted parasitics and 5% OCV, setup at the slow corner and hold at the fast one.

| Target | Required | Measured | Source |
|---|---|---|---|
| clk period | 0.909 ns | setup +91.7 ps, hold +9.9 ps, in func, shift, capture and at_speed, all corners (release 1.3: +125.0 and +9.8 ps) | spare-1 |
| rd_clk and pclk | 2.034 ns, 10 ns, asynchronous | met in all four modes (within the slacks above) | spare-1 |
| Capture mode | every clock at 10 ns, ports 3 ns each way (APB 4 ns), resets bounded to the test period | setup +5,418.4 ps (output paths included), hold +9.9 ps | spare-1 |
| At-speed mode | functional periods and budgets, resets held inactive | setup +91.7 ps, hold +9.9 ps | spare-1 |
| Input hold with ideal edges | at least 0 at every input, corner and mode | +3.22 ps at apb_pwdata[5], fast corner, every mode, after the input hold stage (15 delay cells; before it -0.77 ps at apb_pwdata[16]) | spare-1 |
| Setup kept for later changes | at least +60 ps at the slow corner | +91.7 ps | spare-1 |
| Hold into the SRAM pins | not below release 1.0's +5.6 ps | +14.3 ps at the worst pin (bank 3 read address, hold report of the fast corner), and at least the block's worst hold of +9.9 ps at sign-off | spare-1 |
| Standard-cell area | at most 8,468 um2 (project goal, release 1.0's) | 8,236.0 um2 with the spares, under the budget of 8,247.6 um2 written before layout (release 1.3 8,158.8) | spare-1 |
| Spare groups | a complete group within 20 um of every control register, count from the spacing rule | 66 groups (52 on the grid, 14 beside control registers), 83.7 um2; control registers at most 17.63 um from a group, 95th percentile 15.77 um; all registers at most 18.49 um, 95th percentile 16.58 um | spare-1 |
| Hold buffers | at most release 1.0's 2,939 | 2,728, of which 748 on SRAM inputs, 1,298 between gated and free registers, 493 on scan hops and 164 at port registers (release 1.3: 758, 1,430, 395 and 127) | spare-1 |
| SRAM clock pins | within 10 ps of their clock's register mean at the slow corner, none on a clock's root net | -5.1 to +5.2 ps at the final step, -1.4 to +5.3 ps after the tree | spare-1 |
| rd_clk at the read port | mean not above release 1.1's 166 ps at the slow corner | 140.6 ps at the final step, 154.3 ps after the tree (release 1.0 95.5 ps) | spare-1 |
| Power over DCI traffic | at most 50 mW (project goal) | 41.8 mW at the typical corner, 35.3 mW over the whole workload run (estimates) | spare-1 |
| Cells | about 50,000 | 49,302 synthesized, 56,375 placed after the spares, the tree, hold and repair buffers | spare-1 |
| SRAM macros | ten planned with two lanes | nine, one lane (plan, Sizing) | synth-1 |
| Cells outside the approved list | 0 | 0 of 56,375 in the routed netlist, spare and tie cells included | spare-1 |
| SLVT share | at most 35% | 0.5% (263 cells) | spare-1 |
| Outline | 1.6:1, starting utilization 48% | 192.672 x 120.150 um (1.604:1, 23,149.5 um2), 49.4% at the floorplan | plan (Outline), spare-1 |
| Pin sides | descriptor and APB west, read port east | as required, scan on the south edge | spare-1 |
| Routing layers | M1 to M7 for signals, a third of M7 left free, M8 and M9 for power | no signal net above M7, a third of the M7 tracks reserved | spare-1 |
| Scan chains | at most 800 flops, one domain each | 22 clk chains of at most 527, rd_clk 214, pclk 166, with 66 spare flops counted; 94,070 captures and 528 spare flop captures in 24 patterns matched | spare-1 |
| Reset | no control output unknown after reset | 13,550 checks passed, 0 failed on the routed netlist, each spare flop at 0 after its first clock edge | spare-1 |
| Static IR drop | 2% per rail | 0.63% on VDD, 0.66% on VSS at the power over DCI traffic (estimate) | spare-1 |
| Slot in the grid | 3,850 cycles | 3,301 cycles | bench `+test=workload`, spare-1 |
| DCI interval per lane | 96 cycles | 96 cycles | bench `+test=workload`, spare-1 |
| Coverage | 90% of lines and branches | 99.3% of lines (1,742 of 1,755), 98.9% of branches (562 of 568) | spare-1 |
| Mutants | 26 of 30, 14 of 20 in control logic | default draw 27 of 30 and 18 of 20, seed 2 28 of 30 and 17 of 20 | spare-1 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in four modes (28 checks in the closing run, 29 with the record check in the release build), every own check passing, release bars passing | spare-1, release-1.4 |

Figures that involve the SRAMs rest on their typical-only timing views and on the stated macro power, so they are estimates.
The power and IR analyses give each macro its Liberty power over the window plus the 3 mW (bank) or 2 mW (table) of the specification.

## Deliverables

`make signoff` builds the hand-off views of release 1.4's layout into `build/views/` (`make views VIEWS_LAYOUT=build/eco` builds them from an existing layout), and none of them is committed.

| Deliverable | Where |
|---|---|
| GDS, LEF abstract with the M7 stripes open | `build/views/pdcch_tx.gds`, `pdcch_tx.lef` |
| Netlists, without and with physical-only cells | `build/views/pdcch_tx.v`, `pdcch_tx_physical.v` |
| Timing models at the slow, typical and fast corners, in func, shift, capture and at_speed | `build/views/pdcch_tx_{slow,typ,fast}.lib`, `pdcch_tx_{shift,capture,at_speed}_{slow,typ,fast}.lib` |
| Parasitics | `build/views/pdcch_tx_{slow,typ,fast}.spef` |
| Stand-alone constraints of the four modes | `build/views/pdcch_tx_{func,shift,capture,at_speed}.sdc` |
| Scan chain view (ports, clock, length, spare flops and inversion of each chain, its flops in shift order with RTL register and inversion, spare flops marked) | `build/capture/scan_chains.txt` (`make scan-view`) |
| Spare groups by instance and their distance from every register | `scripts/spare_spread.py` (`make spare-spread`), integration notes (Spare cells) |
| Cell-list script | `scripts/approved_cells.py` (`generate` writes the list from the installed libraries, `check` checks any netlist) |
| Pin order | `flow/pin_order.cfg` |
| Integration notes, with the test notes | `doc/integration.rst` |

`build/views/NOTES.rst` states the sign-off verdict of the layout that the views come from and which figures are estimates.

## Status

The RTL of release 1.0 was frozen at commit 000608b.
Release 1.1 changed it for power, with release 1.0's sign-off power report as the reason (commits 0fe12a2 to c26316b).
Release 1.2 took the hold legs out of the gated groups, with the power-1 run record as the reason (e3d81e5), and gave the reset synchronizer a kept net for its scan-mode reset, with sign-off's crossings report as the reason (7de3544); the RTL is frozen again at 7de3544, and releases 1.3 and 1.4 did not change it.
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

Open:

- The default draw on the final RTL lists 12, 16, 26, 102 and 112 as survivors and seed 2 lists 20, 28, 94, 95 and 104, all within the bars (mutants-4, and the same in both draws of release 1.4, spare-1). Each repeats an earlier survivor or, for 12 and 20, changes the reset synchronizer in scan mode alone, and each has a proof or a unit bench that sees it, except 94, whose patch no longer applies. 26 and 104 change the ports only in cases that the locked bench does not make, and the proofs of 102 and 28 rest on input assumptions that a checker finds true in every bench run but that are not proved (assumptions-1).
- The unit proofs of coreset_map and lane_prep read undefined table entries as 0 in both copies (tools/README.rst).
- The hold buffers between gated and free registers rose from 755 to 1,430 in release 1.2, because groups without a hold leg load their sources directly, and the gate copies added scan hops; release 1.4 has 1,298. They were not worked down further.
- `dci_valid` opens the clock gate of the input data register through one AO21, an exception to registering every input before any logic that the interface document states.
- Six branches and thirteen lines of the RTL are not covered by any run.
- The views have not been read at the processor level.
- The capture simulation has no delays and uses random states, not ATPG patterns, and no fault coverage was computed.
- The spare flops have no timed path in func, and the 33 behind a buffer of their own arrive off their leaf's time; a change that uses one must time it (integration notes, Spare cells). The spare stage does not serve the datapath's XOR matrices.
- The tree builder's result moved by tens of picoseconds between placements that differed only slightly (spare-1), so a later base layout may need the SRAM gate trim or a look at the rd_clk tree again. The trim reroutes the trimmed gate's nets and was checked only on this layout.
- The SRAM macros are the kit's stand-ins with typical-only views and no layout, so power, IR drop and the timing that involves them are estimates.

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the function checks of sign-off (lock, design, bench, mutants, coverage), the cell-list checks, synthesis, placement with its floorplan, scan and SLVT checks, the spread check of the spare groups on the placed design, the early sign-off on the placed design, the unit benches, the document check, the four-state reset simulations of the synthesized and the placed netlist, the scan shift simulation, the proofs of five mutants with a must-fail copy for each miter, and the equivalence of the placed netlist, and ends with a count of passed and failed steps.
The function checks start at once, and after synthesis and placement the checks of the placed design and those of the RTL run in two more lanes beside them, each lane's log printed whole when it ends.
It also runs the eleven bench runs with a checker bound into the RTL, which checks in every cycle the input assumptions of the three mutant proofs that have them, and eight patched copies of the RTL, each of which must fail exactly the assumptions that its change breaks.
The clock gating checks run the same way: in the eleven bench runs every closed macro gate must see no access and every checked register group no change, and patched copies with a gate held closed must fail exactly their checks. A gated group that loads only with its gate open has no hold value to check and is listed as exempt with its reason, and the report fails on a group gate that is neither checked nor listed (`make gating-exempt-bad` shows it).
The ports of every bench run are traced on release 1.0's RTL and on the working RTL, in the simulator and in Verilator, and the traces must agree line for line.
It also runs the proofs of the survivors of the gated RTL and the unit benches that must fail on their patched copies (`make mutant-survivors-lane mutant-survivors-core`).
Most miters take each clock gate cell as the enable of the flops behind it, and `make mutant-gate-enables-bad` checks that this model refuses a gated clock that reaches a memory, a macro pin, another gate or logic, and a second clock.
It proves each unit listed in tests/equiv/equiv.mk equal to its release 1.1 copy by sequential equivalence, with every clock gate cell taken as an enable, and each proof must fail on a copy of its unit with one load term taken off a gate (`make unit-equiv unit-equiv-bad`, tools/README.rst). coreset_map and lane_prep are proved by k-induction in SBY on a miter with their release copies (tests/equiv/release_miter.sv), and the others by the equivalence checker.
It also runs the activity report (`make activity`), which dumps the workload run on the working RTL and gives, over the power window and the whole run, how often each SRAM port is enabled and each register group of synthesis changes, with `make activity-bad`, where the report must reject a register record that names a group missing from the dump and two windows that do not fit the run.

`make signoff` rebuilds release 1.4's layout to GDS from a clean checkout: synthesis, the layout with its spare stage, and the input hold stage (`make eco`, `eco/`), which times the routed layout with ideal input edges, writes its own fix list (`make input-hold-fixes`), trims an SRAM clock gate that routing left over 8 ps from its register mean, and adds one delay cell at the first register of each input under 3 ps.
It runs the sign-off command on the result with release 1.4's configuration (`signoff/pdcch_tx.toml`) in all four modes, and the project's own checks on the routed netlist: cell list, SLVT share, scan shift, four-state reset with the spare flops, the chain view and the capture simulation with their must-fail cases, floorplan and routing-layer targets, the hold-buffer count against release 1.0's 2,939, the SRAM clock pins against their register means (`make clock-pins`), the spread of the spare groups (`make spare-spread`) and the document check (`make doc-check`).
It ends with the measurements for chip integration, the area, hold-buffer and clock pin reports, the hand-off views with their check and the flat shift reading in OpenSTA, all on the released layout, and each of these own checks is also run once on a damaged input, where it must fail.
It also runs the power check alone on a second configuration (`make power-whole-run`), for the power over the whole workload run beside the signed-off figure over DCI traffic, and the power and IR checks at the slow corner over DCI traffic on a third (`make ir-slow-window`).
On 8 threads it takes about 60 minutes.
For the release, `signoff run signoff/pdcch_tx.toml --release` then runs on the same result.
The test command's early sign-off run holds the placed design's constraints in all four modes, and CI also runs the chain view and the capture simulation on the placed netlist.
Other targets: `make synth`, `make eco`, `make eco-picture`, `make spare-picture`, `make spare-spread`, `make scan-view`, `make capture-sim`, `make views-port-hold`, `make views-shift-flat`, `make synth-units` (each unit with gated register groups synthesized alone at release 1.1 and on the working RTL, with the cells and area that go), `make place`, `make layout`, `make unit`, `make activity`, `make equiv-place`, `make scan-sim`, `make reset-sim`, `make mutant-proofs`, `make mutant-proofs-long` (the proof of the DMRS `pending` mutant, about ten minutes), `make gating-sim`, `make gating-trace`, `make power-whole-run`, `make measure`, `make views`, `make views-check`.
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
| eco/ | the input hold stage on the routed database: fix list, SRAM clock gate trims, delay cells |
| scripts/ | cell list, SLVT share, floorplan, spare spread, hold-buffer, view and document checks, measurement, area and hold-buffer reports, spare picture, CI steps |
| signoff/ | sign-off configuration of release 1.4 and the two for power and IR only, locked limits, pending list |
| doc/ | specification, plan, review, integration notes |
| runs/ | run table and records |
| tools/ | the team's tools: make include, synthesis and equivalence scripts |
