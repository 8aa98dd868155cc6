# pdcch_tx

pdcch_tx is the PDCCH transmit assembly of a 5G downlink processor, one instance per 100 MHz carrier.
It takes DCI descriptors from the L1 controller, CRC-attaches, polar-encodes, rate-matches and scrambles each one, and writes its REGs with DMRS and power index into a double-buffered grid of eight two-clock SRAM banks, which the resource-element mapper reads on its own clock.
It is written in SystemVerilog and implemented in ASAP7 on the yield-approved cell list at 1.1 GHz.

![Routed pdcch_tx](runs/test-1.png)

This is release 1.3 of pdcch_tx, commit c2ddad9.
It signs the block off in the capture and at-speed test modes as well as in func and shift, hands off the timing views of all four modes with a scan chain view and test notes, and holds every input's hold slack at 0 or more with ideal input edges (run record test-1).
Its layout is an ECO of release 1.2's routed database: `make signoff` rebuilds release 1.2's layout from the frozen RTL, scripts and constraints, signs it off with release 1.2's configuration and recorded figures, and `make eco` then adds one delay cell in front of the first register of six inputs and routes them, with every other cell in place.
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of 6399acd ended SIGNOFF PASS for both configurations with every own check passing and wrote the recorded figures (test-1), and commit c2ddad9 adds only those figures.
`make signoff` from a clean checkout of c2ddad9 rebuilt the same layouts, ended SIGNOFF PASS for both configurations (29 and 30 checks, record 17 of 17 each) with every own check passing, and `signoff run signoff/pdcch_tx.eco.toml --release` on its result passed as well (run record release-1.3).
Later commits change run records, documents and this README, let the layout's and the ECO's final steps share one recipe, and fold repeated code of the views scripts into procedures; `make eco` at 0e8a255 rebuilt the release's final DEF and routed netlist unchanged, and the views' input hold tables, flat shift readings and notes at 2f7cbb9 equal the release build's (test-1).
Release 1.2 is commit 9fb300c (run records area-2 and release-1.2), release 1.1 is commit b38d329 (power-1 and release-1.1) and release 1.0 is commit 5700f43 (signoff-2 and release-1.0); `git checkout COMMIT && make signoff` rebuilds any of them.

## Targets and results

Figures come from the closing run of test-1, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 6399acd, on release 1.3's layout, unless a row names another run.
Slacks are at sign-off with extracted parasitics and 5% OCV, setup at the slow corner and hold at the fast one.

| Target | Required | Measured | Source |
|---|---|---|---|
| clk period | 0.909 ns | setup +125.0 ps, hold +9.8 ps, in func, shift, capture and at_speed, all corners | test-1 |
| rd_clk and pclk | 2.034 ns, 10 ns, asynchronous | met in all four modes (within the slacks above) | test-1 |
| Capture mode | every clock at 10 ns, ports 3 ns each way (APB 4 ns), resets bounded to the test period | setup +5,415.6 ps (output paths included), hold +9.8 ps | test-1 |
| At-speed mode | functional periods and budgets, resets held inactive | setup +125.0 ps, hold +9.8 ps | test-1 |
| Input hold with ideal edges | at least 0 at every input, corner and mode | +3.06 ps at apb_pwdata[13], fast corner, every mode (release 1.2: -1.45 ps at apb_pwdata[9]) | test-1 |
| Setup kept for later changes | at least +60 ps at the slow corner | +125.0 ps | test-1 |
| Hold into the SRAM pins | not below release 1.0's +5.6 ps | +16.2 ps at the worst pin, at least the block's worst hold of +9.8 ps | test-1 |
| Standard-cell area | at most 8,468 um2 (project goal, release 1.0's) | 8,158.8 um2 (release 1.2 8,158.5) | test-1 |
| Hold buffers | at most release 1.0's 2,939 | 2,750, of which 758 on SRAM inputs, 1,430 between gated and free registers and 127 at port registers (release 1.2: 122) | test-1 |
| SRAM clock pins | within 10 ps of their clock's register mean at the slow corner, none on a clock's root net | -8.1 to +6.7 ps at the final step, -4.5 to +7.7 ps after the tree | test-1 |
| rd_clk at the read port | mean not above release 1.1's 166 ps at the slow corner | 136.4 ps (release 1.0 95.5 ps) | test-1 |
| Power over DCI traffic | at most 50 mW (project goal) | 41.5 mW at the typical corner, 35.1 mW over the whole workload run (estimates) | test-1 |
| Cells | about 50,000 | 49,302 synthesized, 55,252 placed after the tree, hold and repair buffers | test-1 |
| SRAM macros | ten planned with two lanes | nine, one lane (plan, Sizing) | synth-1 |
| Cells outside the approved list | 0 | 0 of 55,252 in the routed netlist | test-1 |
| SLVT share | at most 35% | 0.4% (221 cells) | test-1 |
| Outline | 1.6:1, starting utilization 48% | 192.672 x 120.150 um (1.604:1, 23,149.5 um2), 49.4% at the floorplan | plan (Outline), test-1 |
| Pin sides | descriptor and APB west, read port east | as required, scan on the south edge | test-1 |
| Routing layers | M1 to M7 for signals, a third of M7 left free, M8 and M9 for power | no signal net above M7, a third of the M7 tracks reserved | test-1 |
| Scan chains | at most 800 flops, one domain each | 22 clk chains of at most 523, rd_clk 213, pclk 165; 93,984 captures in 24 patterns matched the RTL | test-1 |
| Reset | no control output unknown after reset | 13,418 checks passed, 0 failed on the routed netlist | test-1 |
| Static IR drop | 2% per rail | 1.02% on VDD, 0.66% on VSS at the power over DCI traffic (estimate) | test-1 |
| Slot in the grid | 3,850 cycles | 3,301 cycles | bench `+test=workload`, test-1 |
| DCI interval per lane | 96 cycles | 96 cycles | bench `+test=workload`, test-1 |
| Coverage | 90% of lines and branches | 99.3% of lines (1,742 of 1,755), 98.9% of branches (562 of 568) | test-1 |
| Mutants | 26 of 30, 14 of 20 in control logic | default draw 27 of 30 and 18 of 20, seed 2 28 of 30 and 17 of 20 | test-1, mutants-4 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for release 1.3's configuration and for release 1.2's, every own check passing, release bars passing | test-1, release-1.3 |

Figures that involve the SRAMs rest on their typical-only timing views and on the stated macro power, so they are estimates.
The power and IR analyses give each macro its Liberty power over the window plus the 3 mW (bank) or 2 mW (table) of the specification.

## Deliverables

`make signoff` builds the hand-off views of release 1.3's layout into `build/views/` (`make views VIEWS_LAYOUT=build/eco` builds them from an existing layout), and none of them is committed.

| Deliverable | Where |
|---|---|
| GDS, LEF abstract with the M7 stripes open | `build/views/pdcch_tx.gds`, `pdcch_tx.lef` |
| Netlists, without and with physical-only cells | `build/views/pdcch_tx.v`, `pdcch_tx_physical.v` |
| Timing models at the slow, typical and fast corners, in func, shift, capture and at_speed | `build/views/pdcch_tx_{slow,typ,fast}.lib`, `pdcch_tx_{shift,capture,at_speed}_{slow,typ,fast}.lib` |
| Parasitics | `build/views/pdcch_tx_{slow,typ,fast}.spef` |
| Stand-alone constraints of the four modes | `build/views/pdcch_tx_{func,shift,capture,at_speed}.sdc` |
| Scan chain view (ports, clock, length and inversion of each chain, its flops in shift order with RTL register and inversion) | `build/capture/scan_chains.txt` (`make scan-view`) |
| Cell-list script | `scripts/approved_cells.py` (`generate` writes the list from the installed libraries, `check` checks any netlist) |
| Pin order | `flow/pin_order.cfg` |
| Integration notes, with the test notes | `doc/integration.rst` |

`build/views/NOTES.rst` states the sign-off verdict of the layout that the views come from and which figures are estimates.

## Status

The RTL of release 1.0 was frozen at commit 000608b.
Release 1.1 changed it for power, with release 1.0's sign-off power report as the reason (commits 0fe12a2 to c26316b).
Release 1.2 took the hold legs out of the gated groups, with the power-1 run record as the reason (e3d81e5), and gave the reset synchronizer a kept net for its scan-mode reset, with sign-off's crossings report as the reason (7de3544); the RTL is frozen again at 7de3544, and release 1.3 did not change it.
A later RTL change needs a reason from a report, a review or a failing test, and its commit says which.

Closed:

- Specification (pdcch_tx interface), plan with budgets, sizing, floorplan, clock gating, power budget, standard-cell area and the four modes, review table with all five reviews, and integration notes with the test notes, all in doc/.
- Reference model with its self-test, RTL at one lane, unit benches, and the top-level testbench with eleven runs, all passing in the simulator and in sign-off's bench, gate-level simulation, mutants and coverage.
- Approved cell list, constraints for all four modes, synthesis, equivalence, floorplan, power grid, scan, clock trees, routing, GDS, hand-off views with their check, and sign-off at SIGNOFF PASS.
- Clock gating of the nine SRAM macros and of 148 register groups, with checks on the ungated clocks in every bench run, port traces that agree with release 1.0 in both simulators, and power over DCI traffic under the goal of 50 mW.
- Standard-cell area under the goal of 8,468 um2, hold buffers under release 1.0's 2,939, the read port's rd_clk mean at 136.4 ps, and setup at +125.0 ps. Each changed unit of release 1.2 is proved equal to its release 1.1 copy with the clock gates taken as enables (`make unit-equiv`).
- Every SRAM clock pin within 8.1 ps of its clock's register mean at the slow corner, after the tree and at the final step, with no SRAM gate on a clock's own net.
- Capture and at-speed modes signed off, input hold with ideal edges at +3.06 ps or more in every mode and corner, the scan chain view with a capture simulation of the routed netlist, and flat shift timing in OpenSTA with every scan and descriptor port timed under release 1.3's shift constraints (test-1).

Open:

- The default draw on the final RTL lists 12, 16, 26, 102 and 112 as survivors and seed 2 lists 20, 28, 94, 95 and 104, all within the bars (mutants-4). Each repeats an earlier survivor or, for 12 and 20, changes the reset synchronizer in scan mode alone, and each has a proof or a unit bench that sees it, except 94, whose patch no longer applies. 26 and 104 change the ports only in cases that the locked bench does not make, and the proofs of 102 and 28 rest on input assumptions that a checker finds true in every bench run but that are not proved (assumptions-1).
- The unit proofs of coreset_map and lane_prep read undefined table entries as 0 in both copies (tools/README.rst).
- The hold buffers between gated and free registers rose from 755 to 1,430 in release 1.2, because groups without a hold leg load their sources directly, and the gate copies added scan hops. They were not worked down further.
- `dci_valid` opens the clock gate of the input data register through one AO21, an exception to registering every input before any logic that the interface document states.
- Six branches and thirteen lines of the RTL are not covered by any run.
- The views have not been read at the processor level.
- The capture simulation has no delays and uses random states, not ATPG patterns, and no fault coverage was computed. The measurements for chip integration (`make measure`) still run on release 1.2's layout, which the ECO changed only at six inputs.
- The SRAM macros are the kit's stand-ins with typical-only views and no layout, so power, IR drop and the timing that involves them are estimates.

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the function checks of sign-off (lock, design, bench, mutants, coverage), the cell-list checks, synthesis, placement with its floorplan, scan and SLVT checks, the early sign-off on the placed design, the unit benches, the four-state reset and scan shift simulations, the proofs of five mutants with a must-fail copy for each miter, and the equivalence of the placed netlist, and ends with a count of passed and failed steps.
It also runs the eleven bench runs with a checker bound into the RTL, which checks in every cycle the input assumptions of the three mutant proofs that have them, and eight patched copies of the RTL, each of which must fail exactly the assumptions that its change breaks.
The clock gating checks run the same way: in the eleven bench runs every closed macro gate must see no access and every checked register group no change, and patched copies with a gate held closed must fail exactly their checks. A gated group that loads only with its gate open has no hold value to check and is listed as exempt with its reason, and the report fails on a group gate that is neither checked nor listed (`make gating-exempt-bad` shows it).
The ports of every bench run are traced on release 1.0's RTL and on the working RTL, in the simulator and in Verilator, and the traces must agree line for line.
It also runs the proofs of the survivors of the gated RTL and the unit benches that must fail on their patched copies (`make mutant-survivors-lane mutant-survivors-core`).
Most miters take each clock gate cell as the enable of the flops behind it, and `make mutant-gate-enables-bad` checks that this model refuses a gated clock that reaches a memory, a macro pin, another gate or logic, and a second clock.
It proves each unit listed in tests/equiv/equiv.mk equal to its release 1.1 copy by sequential equivalence, with every clock gate cell taken as an enable, and each proof must fail on a copy of its unit with one load term taken off a gate (`make unit-equiv unit-equiv-bad`, tools/README.rst). coreset_map and lane_prep are proved by k-induction in SBY on a miter with their release copies (tests/equiv/release_miter.sv), and the others by the equivalence checker.
It also runs the activity report (`make activity`), which dumps the workload run on the working RTL and gives, over the power window and the whole run, how often each SRAM port is enabled and each register group of synthesis changes, with `make activity-bad`, where the report must reject a register record that names a group missing from the dump and two windows that do not fit the run.

`make signoff` rebuilds release 1.2's layout to GDS from a clean checkout and runs the sign-off command on it with release 1.2's configuration (`signoff/pdcch_tx.toml`) and its recorded figures.
It then applies release 1.3's ECO (`make eco`, `eco/`) and runs the sign-off command on the ECO's layout with release 1.3's configuration (`signoff/pdcch_tx.eco.toml`) in all four modes, and the project's own checks on release 1.3's routed netlist: cell list, SLVT share, scan shift, four-state reset, the chain view and the capture simulation with their must-fail cases, floorplan and routing-layer targets, the hold-buffer count against release 1.0's 2,939, and the SRAM clock pins against their register means (`make clock-pins`).
It ends with the measurements for chip integration on release 1.2's layout, and the area, hold-buffer and clock pin reports, the hand-off views with their check and the flat shift reading in OpenSTA on release 1.3's, and each of these own checks is also run once on a damaged input, where it must fail.
It also runs the power check alone on a second configuration (`make power-whole-run`), for the power over the whole workload run beside the signed-off figure over DCI traffic, and the power and IR checks at the slow corner over DCI traffic on a third (`make ir-slow-window`), both on release 1.3's layout.
On 8 threads it takes about 72 minutes.
For the release, `signoff run signoff/pdcch_tx.eco.toml --release` then runs on the same result.
The test command's early sign-off run holds the placed design's constraints in all four modes, and CI also runs the chain view and the capture simulation on the placed netlist.
Other targets: `make synth`, `make eco`, `make eco-picture`, `make scan-view`, `make capture-sim`, `make views-port-hold`, `make views-shift-flat`, `make synth-units` (each unit with gated register groups synthesized alone at release 1.1 and on the working RTL, with the cells and area that go), `make place`, `make layout`, `make unit`, `make activity`, `make equiv-place`, `make scan-sim`, `make reset-sim`, `make mutant-proofs`, `make mutant-proofs-long` (the proof of the DMRS `pending` mutant, about ten minutes), `make gating-sim`, `make gating-trace`, `make power-whole-run`, `make measure`, `make views`, `make views-check`.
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
| constraints/ | SDC by mode, and release 1.3's own shift constraints for the clock gates |
| flow/ | floorplan, power grid, scan, placement, routing, measurement and view scripts, pin order |
| eco/ | release 1.3's ECO on release 1.2's routed database and its fix list |
| scripts/ | cell list, SLVT share, floorplan, hold-buffer and view checks, measurement, area and hold-buffer reports, CI steps |
| signoff/ | sign-off configurations of releases 1.2 and 1.3, locked limits, pending list |
| doc/ | specification, plan, review, integration notes |
| runs/ | run table and records |
| tools/ | the team's tools: make include, synthesis and equivalence scripts |
