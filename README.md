# pdcch_tx

pdcch_tx is the PDCCH transmit assembly of a 5G downlink processor, one instance per 100 MHz carrier.
It takes DCI descriptors from the L1 controller, CRC-attaches, polar-encodes, rate-matches and scrambles each one, and writes its REGs with DMRS and power index into a double-buffered grid of eight two-clock SRAM banks, which the resource-element mapper reads on its own clock.
It is written in SystemVerilog and implemented in ASAP7 on the yield-approved cell list at 1.1 GHz.

![Routed pdcch_tx](runs/signoff-2.png)

This is release 1.0 of pdcch_tx, commit 5700f43.
`make signoff` from a clean checkout of that commit ended SIGNOFF PASS with every own check passing (run record signoff-2, run D), and `signoff run --release` on its result passed as well (run record release-1.0).
The layout is the same as that of the closing run at commit cd4dd50 (signoff-2, run C), which wrote the recorded figures.
Later commits add shift-mode timing models to the views, a check of the mutant proofs' input assumptions, and a testbench that sends the same traffic in every simulator.
`make signoff` from a clean checkout at commit e89edfe rebuilt the same layout and ended SIGNOFF PASS with every own check passing (run record signoff-3, run F), and it recorded the sign-off figures again.
The release bars passed on that result as well.

## Targets and results

Figures come from the release run and the `make signoff` run under it, both at commit 5700f43 (RTL from commit 000608b), unless a row names another run.
Runs C and D of signoff-2 gave the same figures.
Slacks are at sign-off with extracted parasitics and 5% OCV, setup at the slow corner and hold at the fast one.

| Target | Required | Measured | Source |
|---|---|---|---|
| clk period | 0.909 ns | setup +131.9 ps, hold +5.6 ps, both modes, all corners | release-1.0 |
| rd_clk and pclk | 2.034 ns, 10 ns, asynchronous | met in both modes (within the slacks above) | release-1.0 |
| Cells | about 50,000 | 52,799 synthesized, 59,458 placed after the tree, hold and repair buffers (2,939 hold buffers) | release-1.0, signoff-2 D |
| SRAM macros | ten planned with two lanes | nine, one lane (plan, Sizing) | synth-1 |
| Cells outside the approved list | 0 | 0 of 59,458 in the routed netlist | `make signoff`, signoff-2 D |
| SLVT share | at most 35% | 0.4% (247 cells) | `make signoff`, signoff-2 D |
| Outline | 1.6:1, starting utilization 48% | 192.672 x 120.150 um (1.604:1, 23,149.5 um2), 48.0% at the floorplan, 50.8% after routing | plan (Outline), signoff-2 D |
| Pin sides | descriptor and APB west, read port east | as required, scan on the south edge | `make signoff`, signoff-2 D |
| Routing layers | M1 to M7 for signals, a third of M7 left free, M8 and M9 for power | no signal net above M7, 1,004 of 3,011 M7 tracks reserved (33.3%) | release-1.0, signoff-2 D |
| Scan chains | at most 800 flops, one domain each | 22 clk chains of 522 or 523, rd_clk 213, pclk 165 | `make signoff`, signoff-2 D |
| Reset | no control output unknown after reset | 13,418 checks passed, 0 failed on the routed netlist | `make signoff`, signoff-2 D |
| Static IR drop | 2% per rail | 1.40% on VDD, 1.33% on VSS (estimate) | release-1.0 |
| Power | no target | 82.7 mW on the workload at the typical corner (estimate) | release-1.0 |
| Slot in the grid | 3,850 cycles | 3,301 cycles (3,304 before the testbench fix) | bench `+test=workload`, signoff-3 F |
| DCI interval per lane | 96 cycles | 96 cycles | bench `+test=workload`, signoff-3 F |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.8% of branches | release-1.0 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | release-1.0 |

Figures that involve the SRAMs rest on their typical-only timing views and on the stated macro power, so they are estimates.
The IR analysis gave each bank 7.4 mW and the table 5.1 mW, their Liberty power plus the 3 mW and 2 mW of the specification.

## Deliverables

`make signoff` builds the hand-off views into `build/views/` (`make views` builds them from an existing layout), and none of them is committed.

| Deliverable | Where |
|---|---|
| GDS, LEF abstract with the M7 stripes open | `build/views/pdcch_tx.gds`, `pdcch_tx.lef` |
| Netlists, without and with physical-only cells | `build/views/pdcch_tx.v`, `pdcch_tx_physical.v` |
| Timing models at the slow, typical and fast corners, func and shift | `build/views/pdcch_tx_{slow,typ,fast}.lib`, `pdcch_tx_shift_{slow,typ,fast}.lib` |
| Parasitics | `build/views/pdcch_tx_{slow,typ,fast}.spef` |
| Stand-alone constraints for func and shift | `build/views/pdcch_tx_{func,shift}.sdc` |
| Cell-list script | `scripts/approved_cells.py` (`generate` writes the list from the installed libraries, `check` checks any netlist) |
| Pin order | `flow/pin_order.cfg` |
| Integration notes | `doc/integration.rst` |

`build/views/NOTES.rst` states the sign-off verdict of the layout that the views come from and which figures are estimates.

## Status

The RTL is frozen at commit 000608b.
A later RTL change needs a reason from a report, a review or a failing test, and its commit says which.

Closed:

- Specification (pdcch_tx interface), plan with budgets, sizing and floorplan, review table with both reviews, and integration notes, all in doc/.
- Reference model with its self-test, RTL at one lane, unit benches, and the top-level testbench with eleven runs, all passing in the simulator and in sign-off's bench, gate-level simulation, mutants and coverage.
- Approved cell list, constraints for both modes, synthesis, equivalence, floorplan, power grid, scan, clock trees, routing, GDS, hand-off views with their check, and sign-off at SIGNOFF PASS with the release bars.
- signoff/pending is empty.

Open:

- Every mutant that survived the bench has a test or a proof beside the unchanged units (run record mutants-2), but the proofs of 27, 100 and 26 rest on input assumptions that are not proved. A checker bound into the RTL finds them true in every cycle of the eleven bench runs (run record assumptions-1). Sign-off's default draw still lists 26, 100 and 109 as survivors within its bars, since it does not read the proofs.
- Seven branches and thirteen lines of the RTL are not covered by any run.
- The views have not been read at the processor level.
- Capture mode (`scan_en` 0 with `scan_mode` 1) has no constraints and was not timed.
- The SRAM macros are the kit's stand-ins with typical-only views and no layout.

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the function checks of sign-off (lock, design, bench, mutants, coverage), the cell-list checks, synthesis, placement with its floorplan, scan and SLVT checks, the early sign-off on the placed design, the unit benches, the four-state reset and scan shift simulations, the proofs of five mutants with a must-fail copy for each miter, and the equivalence of the placed netlist, and ends with a count of passed and failed steps.
It also runs the eleven bench runs with a checker bound into the RTL, which checks in every cycle the input assumptions of the three mutant proofs that have them, and eight patched copies of the RTL, each of which must fail exactly the assumptions that its change breaks.
The clock gating checks run the same way: in the eleven bench runs every closed gate must see no macro access and no change of its register group, and patched copies with a gate held closed must fail exactly their checks.
The ports of every bench run are traced on release 1.0's RTL and on the working RTL, in the simulator and in Verilator, and the traces must agree line for line.
It also runs the activity report (`make activity`), which dumps the workload run on the working RTL and gives, over the power window and the whole run, how often each SRAM port is enabled and each register group of synthesis changes, with `make activity-bad`, where the report must reject a register record that names a group missing from the dump and two windows that do not fit the run.

`make signoff` rebuilds the layout to GDS from a clean checkout, runs the sign-off command at every check and then the project's own checks on the routed netlist (cell list, SLVT share, scan shift, four-state reset, floorplan and routing-layer targets, hold-buffer count).
It ends with the measurements for chip integration and the hand-off views with their check, and each of these own checks is also run once on a damaged input, where it must fail.
On 8 threads it takes about 20 minutes.
For the release, `signoff run signoff/pdcch_tx.toml --release` then runs on the same result.
Other targets: `make synth`, `make place`, `make layout`, `make unit`, `make activity`, `make equiv-place`, `make scan-sim`, `make reset-sim`, `make mutant-proofs`, `make mutant-proofs-long` (the proof of mutant 26, about eight minutes), `make measure`, `make views`, `make views-check`.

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
| tests/ | unit benches, model self-test, test cases, mutant proofs, reset and scan simulations |
| constraints/ | SDC by mode |
| flow/ | floorplan, power grid, scan, placement, routing, measurement and view scripts, pin order |
| scripts/ | cell list, SLVT share, floorplan, hold-buffer and view checks, measurement report, CI steps |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, plan, review, integration notes |
| runs/ | run table and records |
| tools/ | the team's tools: make include, synthesis and equivalence scripts |
