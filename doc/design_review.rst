Design review
=============

The plan was reviewed twice against the requirements before the RTL, by reading concrete cases through it, its clock-gating change for release 1.1 once more, its area change for release 1.2, its test job for release 1.3, its spare-cell job for release 1.4 and its metal-only change for release 1.5 once more each.
Each row gives the failing case, its severity, the change to the plan (or why there is none) and the testbench run or layout run that covers it.
Runs are named by the bench's plusargs (``+test=NAME``) and by the run records in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A one-DCI slot (AL1, A = 40, last-of-slot) counts as complete when its descriptor is taken, before any REG is written, so ``map_slot_ready`` rises over a cleared buffer. The clear of the slot two back used the same test.
     - serious
     - Per-buffer count of DCIs in flight, up when a descriptor enters the queue, down when it is dropped or its last REG is in the banks. Completion and the clear wait both use it.
     - errors (one-DCI slot), workload (full slot)
   * - 2
     - The tail of slot 7 (an AL16 DCI) is still in a lane when slot 8 starts, and a single active configuration and DMRS state set would give it slot 8's DMRS.
     - serious
     - Two active sets and two DMRS state sets, one per buffer. Each DCI carries its buffer bit through the lane and into its DMRS requests.
     - dmrs (overlapping tails, different N_ID and slot numbers)
   * - 3
     - The ready bits carry no slot identity, so an empty slot leaves slot n - 2's bit set. A dropped last-of-slot descriptor or a framing loss leaves a slot open for ever.
     - serious
     - Status word (word 511) with slot number, counts and how the slot closed. Slot markers for empty slots. A dropped descriptor's last-of-slot flag still counts, and a later slot closes the earlier one.
     - errors (empty slot, dropped last-of-slot, framing loss across a slot boundary)
   * - 4
     - Fields checked one by one pass A = 140 at AL1 (K = 164 against E = 108) and AL16 at CCE 32 of a 45-CCE CORESET.
     - serious
     - Ingress checks K against E, first CCE + AL against the CORESET's CCE count, and that the CORESET is enabled. Each failure is dropped and counted by cause.
     - errors (each check, counters, grid and status word)
   * - 5
     - rst_n falls just after a clk edge while ``dci_ready`` is high, and a beat is counted by the controller but dropped by the resetting input register. The same holds for the read port and the first APB access after presetn.
     - serious
     - Handshake and status outputs are ANDed with the synchronized reset. ``apb_pready`` resets low and an access that starts in reset waits for release.
     - reset_core, reset_side, reset_all (each reset in mid-transfer, first access after each reset, minimum length)
   * - 6
     - rst_n falls while an APB read's acknowledge is in the pclk synchronizer, so the read ends OKAY with cleared data. A 5 ns rst_n pulse between two pclk edges is not seen on the pclk side.
     - serious
     - The crossing's hold registers are not reset. An access that finds or sees a clk reset ends with ``apb_pslverr`` and sets a sticky bit. rst_n lasts at least 40 ns.
     - reset_sweep (core reset in every clk cycle of an APB read and write), reset_core
   * - 7
     - The first budget (730 ps) assumed LVT flops and no clock-path OCV.
     - minor
     - Sequential cells are LVT. Budgets by path class in the plan.
     - place-1 (slack by path class after placement), signoff-2 run C (+131.9 ps setup, +5.6 ps hold at sign-off)
   * - 8
     - Only M6 crosses the bank rows, and eight 136-net write buses need about 1,090 tracks where M6 has about 900.
     - minor
     - Two half-word enables per bank, buffered beside the bank, and channels sized for the write buses, hold buffers and read pipeline.
     - route-1 (congestion map of the bank channels: 50 to 80%, nothing over 100%), signoff-2 run C (no global-route overflow, no router violation, sign-off routing check passes)
   * - 9
     - At AL16 the last lane stage needs all 96 cycles, so a reload bubble gives 97.
     - minor
     - Gold state, circular-buffer contents, bundle list and first DMRS requests are prepared ahead and taken without a bubble.
     - workload (``dci_interval_cycles`` at most 96)
   * - 10
     - 190 x 120 um at 48% leaves too little area for the flops, and is not 1.6:1.
     - minor
     - Outline set from the first synthesis at 1.6:1 and 48%.
     - synth-1 and the fixed outline in the plan (192.672 x 120.150 um, 1.604:1, 48.0% at the floorplan), signoff-2 run C (floorplan check and sign-off's die-area goal pass)
   * - 11
     - Table word 73 holds entry 511 and six unused slots. Zeros there would keep position 0 six times at AL8 and AL16.
     - minor
     - The scan never reads slots 512 to 517.
     - config (junk in the unused slots at AL8 and AL16)
   * - 12
     - CORESET 0 set up by the MIB takes its DMRS reference at its lowest RB.
     - minor
     - Per-CORESET ``dmrs_ref`` bit.
     - dmrs
   * - 13
     - With precoder granularity of all contiguous RBs the UE expects DMRS in REGs that hold no DCI.
     - minor
     - Not supported, because the requirements do not ask for it. The interface document says so.
     - Statement in the interface document (DMRS). No test.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A cleared status word reads as slot 0. The mapper polling buffer 0 (holding slot 18) for slot 0 sees ready still high and slot number 0 after the clear, and reads an empty grid.
     - serious
     - The clear leaves word 511 alone, so it keeps slot 18 until slot 0's own status overwrites it.
     - errors (status word re-use)
   * - 15
     - A slot starts while software has written only half of a CORESET's frequency map, and runs with a mixed configuration.
     - serious
     - COMMIT bit. A slot start copies the shadow set only while COMMIT is 1, and otherwise copies the other buffer's active set.
     - config (slot start with COMMIT clear)
   * - 16
     - DMRS counted from grid RB 0 is wrong for a carrier that does not start at common RB 0.
     - serious
     - CARRIER register (first common RB). States for the common-RB-0 reference are stepped to 1600 + 6 ``carrier_rb``.
     - dmrs (non-zero ``carrier_rb``)
   * - 17
     - An asynchronously asserted reset drops ``dci_ready`` or ``apb_pready`` inside the neighbour's setup window, and parts of the domain clear a cycle apart.
     - serious
     - Both edges of each reset pass through the synchronizer. The domain's logic and the port gating use its clocked output.
     - reset_core, reset_side, reset_all (ready checked in every cycle against the synchronized reset)
   * - 18
     - presetn alone clears the held APB address and data while the clk side waits to perform the write, which then writes a wrong address.
     - serious
     - The held address, write data and write flag are not reset and load only when a new request starts.
     - reset_side (presetn in each cycle of a register write while DCIs flow); the APB unit bench (presetn during a table access that waits)

Clock-gating review (release 1.1)
---------------------------------

The plan for gating the SRAM clocks and the register groups was read against the requirements, the wrappers, the clock-tree scripts and the macros' Liberty power before the RTL changed.
These rows are findings 14 to 18 of the architecture review's section on the release 1.1 plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A gate inside a macro wrapper takes the macro clock pin off the clock port's net, where the clock-tree scripts look for it. The pin then gets no buffer at leaf latency, the table clock comes a gate delay late into its read path at SS, and the bank and table inputs lose that delay from their hold at FF.
     - serious
     - The scripts find the macro gates by query, take them off the tree, and feed each from the net above the nearest register leaf, beside its pin, in the place of the old buffer. A macro clock pin left on a port net stops the clock-tree step. The plan states the table read and macro hold budgets with the gate's delay.
     - Sign-off slack at SS and FF in the closing run, with the worst hold into a macro pin at FF against release 1.0's +5.6 ps (power-1)
   * - 20
     - The flops reset synchronously through their clock, so a register gate enabled by the load condition alone stays shut through reset. The CORESET sets keep their old values through a core reset, and netlist and four-state runs keep unknown values.
     - serious
     - Every register gate's enable is the group's load condition or the unit's reset.
     - reset_sweep, the four-state reset simulation, and the gating checks' patched copy with the active sets' gates lacking the reset term (``make gating-sim-bad``)
   * - 21
     - A checker that asserts that nothing loads while its gate is closed holds by construction, because a stopped clock loads nothing. A bank write gate held shut loses every write and the checker stays silent.
     - serious
     - The checks sample the ungated clock. With a gate closed, the macro's enable on that clock must be low and each gated group's next value must equal its present value. Groups without a hold value are listed with their reasons.
     - ``make gating-sim`` (138 checks in the eleven bench runs), and ``make gating-sim-bad`` with bank 0's write gate held shut
   * - 22
     - The workload run spends over half its time loading the table over APB while the logic idles. Once the macros are gated that phase costs little, so a power goal on the whole run is met without showing the power under traffic, and the IR check runs at the lower figure.
     - serious
     - Sign-off averages power from the first descriptor beat of the first slot (11,481 ns) to the end of the run, with the goal of 50 mW on that window. The whole-run figure is reported beside it.
     - Sign-off's power and IR checks on the window, and the before and after figures on both bases (power-1)
   * - 23
     - The release bars count the locked testbench alone. A survivor in new enable logic that only a unit bench catches still counts against the bars at the release, where release 1.0 passed by 3 of 30 and 4 of 20.
     - serious
     - The mutant check ran on the gated RTL (default draw and seed 2) before the enable logic was settled, and enables reuse the load conditions, so a stuck-low enable loses loads that the bench sees and a stuck-high one is proved output-neutral. Each survivor gets a unit test and a proof of its mutated RTL.
     - Sign-off mutants, default draw and seed 2, and the release run (mutants-3, release-1.1)

Area and hold review (release 1.2)
----------------------------------

The plan for taking the hold legs out of the gated groups, feeding the SRAM gates by arrival, working the hold buffers down by class and sizing cells back down was read against the requirements, release 1.1's RTL, the gating checks, the clock-tree scripts and the run records before the RTL changed.
These rows are findings 19 to 23 of the architecture review's section on the release 1.2 plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - Taking the reset term off ``writer.port``, a group with no hold path, changes what it loads in reset. After a REG for bank 3 and two cycles of reset, release 1.1 loads bank 3's row into ``bank_waddr[0]`` and the changed copy keeps bank 0's, so a unit proof against release 1.1 ends with a counterexample although the ports agree.
     - serious
     - Only groups with a hold multiplexer change. The eleven groups without one keep their release 1.1 enables, reset term included.
     - The unit equivalence proofs of every changed unit against release 1.1 (``make unit-equiv``), and their copies with one load term taken off a gate, which the proofs must reject (``make unit-equiv-bad``)
   * - 25
     - A reset group that loads ``reset ? value : data`` without a hold leg fails the hold-value check on correct RTL. ``cfg.shift`` is 0 after reset while ``cwdata`` is unknown, so the first closed cycle of every run fails. Dropping its next-value signal instead would take it out of the checks without a word.
     - serious
     - Every group that loses its hold path leaves the hold-value check and is listed as exempt, with its unit proof as the cover. The gating report matches every register gate with a check or an exemption, and fails on an exemption that names no gate or one that still has a check.
     - ``make gating-sim`` (148 register gates, 10 checked and 138 exempt), ``make gating-exempt-bad``, and the unit proofs with their must-fail copies
   * - 26
     - Release 1.0's 96 ps mean on rd_clk comes from a tree one buffer deep, and an ICGx4 takes longer than a leaf stage, so read gates fed from the root land 25 to 55 ps late. The pins cannot be both within 10 ps of the register mean and at a 96 ps mean.
     - minor
     - Each SRAM pin is aligned within 10 ps of its clock's register mean at SS, no SRAM gate hangs on a clock's root net, and the read port's rd_clk mean stays at most release 1.1's 166 ps and is reported against release 1.0's 96 ps.
     - The clock gate report after the tree and at the final step (``4_cts_gates.rpt``, ``6_final_gates.rpt``, ``make gate-report``), held by ``make clock-pins`` in ``make signoff``, with ``make clock-pins-bad`` as its must-fail case; every SRAM pin within 8.1 ps of its mean and the read port's mean at 136.4 ps in the closing run of area-2 (in area-1 two read pins were 10.5 and 10.6 ps late)
   * - 27
     - The area table counted 2,600 hold multiplexers, but the 2,607 added cells include 157 gates and about 148 reset terms, and the change also removes legs that release 1.0 had as load multiplexers. The 8,580 um2 estimate is unfounded both ways.
     - minor
     - The area is measured by kind at synthesis and after routing, before and after the change, and the goal stays release 1.0's standard-cell area.
     - ``make area-report`` on releases 1.0, 1.1 and 1.2, and sign-off's goal on ``cell_area_um2`` (area-1)
   * - 28
     - The proofs and unit benches of release 1.1's survivors patch lines that the change rewrites (``fill_group_low`` edits the fill stage's hold leg), so their targets fail in CI, and the new RTL draws new mutants where the bars had one to spare.
     - minor
     - The survivor proofs are run again on the changed RTL and retired where their patch no longer applies, with their records kept. Both draws are run again with the locked testbench.
     - Sign-off mutants in the default draw and seed 2 on the changed RTL (mutants-4), and CI's survivor targets


Release 1.3 plan review
-----------------------

The plan of the test job (capture and at-speed modes, the scan chain view and test notes, and input hold with ideal edges fixed by an ECO on release 1.2's routed database) was read against the requirements, release 1.2's constraints, reset synchronizer, sign-off configurations, equivalence script, integration notes and run records, and the sign-off command's help.
These rows are findings 29 to 34 of the architecture review's section on the release 1.3 plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - With ``scan_mode`` at 1 each raw reset passes its synchronizer to every reset-cleared flop and to the gated port outputs. Timed as a tester input with a hold check and 0 ps of input delay, every reset path at FF would need more delay than its register's clock arrival plus 10 ps, about 150 ps more than in func, and padding at the endpoints would overrun the hold buffers left under 2,939. Left asynchronous as in shift, sign-off's crossings check fails in capture, since the reset entry binds func only.
     - serious
     - In capture the raw resets are bounded to the 10 ns test period with no hold check, because the tester changes a reset only in a cycle without a capture pulse, and in at_speed they are held inactive by case analysis. The test modes have a crossing entry of their own for the three resets with that reason. No padding was needed.
     - Sign-off's crossings and slack checks in capture and at_speed on release 1.3's layout (test-1), and the reset rule of the integration notes (Test)
   * - 30
     - The ECO's configuration cannot include the shared configuration and name its own layout, since sign-off rejects ``files.def`` set twice. New modes in the shared file would time release 1.2's layout in them, one exception added to the shared constraints moves release 1.2's recorded ``exceptions`` figure, and a change to the func constraints, which the layout reads, rebuilds the frozen database from the floorplan.
     - serious
     - ``[files]`` moves into each of release 1.2's configurations unchanged, the func and shift constraints stay as released, and release 1.3's configuration includes the limits and the shared file, names its own layout and ``[frozen]`` start, and adds the test modes.
     - Release 1.2's configuration and release 1.3's both passing with their recorded figures, record check included, in ``make signoff`` from a clean checkout of release 1.3 (release-1.3)
   * - 31
     - The kit's scan flop has QN alone and each QN feeds the next scan input, so every second flop holds its scan-in bit inverted and ``scan_out`` can be inverted. A view that gives only flops in shift order with RTL names mistranslates every second bit, and the capture simulation's expected values would be wrong.
     - minor
     - The chain view gives, for every flop, its inversion against ``scan_in`` and against its RTL register, and for every chain whether ``scan_out`` is inverted. The review's count of inverted chains (the two of odd length outside clk and two clk chains) does not hold for the routed netlist, where the router put an inverter before ``scan_out`` on some chains and 13 chains come out inverted, so the view traces every inverter rather than counting flops.
     - ``make capture-sim``, which reads its expected values through the chain view, and ``make capture-sim-bad``, which fails on a view with one inversion flipped (test-1)
   * - 32
     - Capture gave every data port 3 ns each way while pclk stays at 10 ns, so ``apb_`` would get 1 ns less outside time than the requirements' 4 ns.
     - minor
     - In capture ``apb_`` keeps 4 ns each way, and ``dci_``, ``map_`` and ``scan_`` take 3 ns.
     - Sign-off's sdc check against release 1.3's capture entries (test-1)
   * - 33
     - Flat shift timing in OpenSTA left 18 of 24 chains untimed in release 1.1's reading, because OpenSTA passes no rising edge through a clock gate whose test enable is held at 1.
     - minor
     - The reading is repeated on release 1.3's routed netlist, and gated registers still untimed there are fixed in release 1.3's own shift constraints.
     - The repeated flat reading (test-1)
   * - 34
     - The plan said that each reset is asserted asynchronously and that the port gating falls at once with the raw reset. The synchronizer passes both edges, so in func ``dci_ready`` stays high for two clk edges after ``rst_n`` falls, and test notes copied from the plan would be wrong.
     - minor
     - The plan, the interface document and the integration notes state that in func the gating follows the raw reset two edges later on both edges, and with ``scan_mode`` at 1 at once.
     - The integration notes (Test) and the interface document (Resets), read against the reset synchronizer's RTL

Release 1.4 plan review
-----------------------

The plan of the spare-cell job (a new base layout of the frozen RTL with spare groups, and the outline of release 1.5's metal-only change that will use them) was reviewed before the job, and these rows are findings 35 to 38 of the architecture review's section on the release 1.4 plan.
Findings 35 to 37 are closed in release 1.4, and 38 in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - Spare flops left unclocked and outside the chains would leave a flop that a later change uses as a state bit unscanned, so the block would no longer be full scan and the faults in that flop's D cone could not be observed.
     - serious
     - Each spare flop is the design's own scan flop (SDFHx1 L), clocked from an ungated leaf of its domain, D tied low, and stitched into a chain of that domain, never at either end. A change rewires only its D and QN.
     - The chain view with the spare flops marked (66 in 23 chains, longest chain 527 of at most 800), the capture simulation that expects each spare flop to capture 0 and its must-fail copy with one tied high, and the reset simulation with its must-fail copy (spare-1)
   * - 36
     - A spare flop clocked only when a change uses it would take the nearest leaf, often behind a register gate, so the new bit would load only with an unrelated group, and a new sink on a leaf driver that a metal-only change cannot resize breaks sign-off's ``[frozen]`` clock_tree.
     - serious
     - As for 35: every spare flop is already a sink of an ungated leaf in the base. The spare flops are taken off the clock while the tree is built and hung on the nearest ungated leaf of their domain after it, 33 of them behind a BUFx4 of their own where no ungated register is within 10 um.
     - Sign-off's clocks check on release 1.4's layout (slew and port skew at every spare flop, spare-1); release 1.5's ``[frozen]`` check with clock_tree kept (next job)
   * - 37
     - The plan sized the spares at 1.5% of the standard-cell area without a derivation, about 125 um2, and gave no area budget before layout.
     - minor
     - The plan derives the count from the 20 um rule on a staggered 17 um grid (52 sites, up to 18 more beside control registers) and writes the budget before layout, release 1.3's 8,158.8 um2 plus 70 groups of 1.268 um2, 8,247.6 um2.
     - The area report with the spares as a class (66 groups, 83.7 um2) against the budget and the 8,468 um2 goal, and ``make spare-spread`` with its must-fail case (spare-1)
   * - 38
     - In release 1.5 the router moves neighbouring wires and clock trunks when it routes a changed net, near inputs and SRAM clock pins whose margins are a few ps, and a metal-only change has no cell to repair them. ``[frozen]`` clock_tree compares cells, places and sinks, not wires.
     - minor
     - Release 1.5 routes only the changed nets with every other net held, and shows that no unchanged net's wiring moved.
     - ``make rewire-check`` on release 1.5's DEF against release 1.4's, with its must-fail copy that moves one unlisted net (eco-1)

Release 1.5 plan review
-----------------------

The plan of the metal-only change (STATUS bit 12 ``idle`` on release 1.4's routed database) was reviewed before the job, and rows 39 to 48 are the findings of the architecture review's section on it.
Row 49 is the finding that asked for the change of function, and the reason for changing the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - The spare stage sets dont_touch on every spare gate, tie cell and tie net, and OpenROAD refuses to connect or disconnect a pin of a dont_touch instance or net, so the ECO's first edit stops the script.
     - serious
     - The ECO clears dont_touch on each spare gate that it uses and on that group's tie net, rewires them, and sets it again on the tie net and on the used gates. Unused cells keep it throughout.
     - The ECO stage's log, which prints every used gate, and the list of cleared flags in eco-1
   * - 40
     - The plan ended the ``idle`` window when the DCI leaves the lane or is dropped. A slot marker queues nothing, a descriptor lost to framing is no drop by a check, and a new slot's marker waits for its buffer clear, so a bench written from that wording fails correct RTL.
     - serious
     - The interface document ends the window when the descriptor leaves the check stage with nothing queued (a marker, a drop by any check, a framing loss) or when its DCI leaves the lane, and for a slot's first descriptor it includes the slot start and buffer clear.
     - Bench patch: ``idle`` checked after a marker, a dropped and a framing-lost descriptor (eco-1)
   * - 41
     - ``crdata[12]`` also carries bit 12 of the CORESET, DROP and table read data, so those paths gain the new gate. A tapped net is rerouted whole, and one with base wiring on M6 or M7 can't be rerouted on M1 to M5 without changing the frozen layers.
     - serious
     - The gate at the D pin comes from the group nearest ``crdata[12]``, the ECO stops on a tapped net with wiring above M5 (checked by query), and the paths into ``crdata[12]`` and through every tapped net are held to +60 ps of setup at SS and to hold at FF in every mode.
     - Sign-off timing in four modes and the path table of ``make idle-timing`` (eco-1)
   * - 42
     - The spread check counts a group as complete by its names, so after the ECO it still passes. Made to read connections, it would fail once groups near the configuration registers are used.
     - serious
     - The 20 um rule stays a base-layer target, checked on the rebuilt base DEF. On the ECO's DEF a cell counts as used when an input has left its tie net or its output has a load, and a report lists the used cells and any control register left beyond 20 um, without failing.
     - ``make spare-spread`` on release 1.4's DEF and ``make spare-use`` on release 1.5's (eco-1)
   * - 43
     - No file recorded release 1.4's checksums, so "the rebuilt base equals release 1.4" had nothing to compare with.
     - minor
     - The MD5 of release 1.4's final DEF and routed netlist, from its release build, were committed before the ECO, and ``make signoff`` compares the rebuilt base with them.
     - ``make base-check`` in ``make signoff`` (eco-1, release-1.5)
   * - 44
     - The kit has no antenna rules and sign-off reports antennas as not applicable, so an antenna fix by a layer change has no check behind it.
     - minor
     - The plan and the ECO record state that antennas are not checked on this kit.
     - eco-1
   * - 45
     - An ECO detailed route on ASAP7 can stop with DRT-1231 on an untouched net, and with every other net held and a check that fails on any unlisted net there would be no way forward.
     - minor
     - Such a net may join the ECO's list by name with the reason, if it is no clock, input-port or SRAM-pin net, and its slack is shown. The target is none.
     - The rewire check and eco-1 (no net was added)
   * - 46
     - A STATUS read served at the clk edge that takes beat 0 samples the state before that edge and returns 1, and the descriptor's scan then runs during the table writes.
     - minor
     - Software stops the L1 controller before it starts the read, and the interface document keeps N1 (2 clk edges) far below the clk-side latency of an APB read.
     - Bench patch: a read started after the last beat offered returns 0 while that DCI is in the block (eco-1)
   * - 47
     - STATUS reads added to the workload run before its first descriptor would move its first beat from 11,481.9 ns, and the fixed power window would then miss the end of the traffic.
     - minor
     - The workload run's sequence before its first descriptor stays as it is, and its ``idle`` reads come later.
     - Power over the unchanged window and the bench figures 3,301 and 96 (eco-1)
   * - 48
     - CI ran design, bench and equivalence on the unpatched RTL only, so a patch that no longer applies, or a broken patched bench, would land green.
     - minor
     - CI applies the patches and runs the sign-off function checks on the ECO's configuration.
     - CI, function lane
   * - 49
     - The interface document's table rule says that software loads a table only while the lane is idle, but no register shows when that is, so software cannot follow the rule, and a table write can fall between two words of a scan.
     - serious
     - STATUS bit 12 ``idle`` (release 1.5), formed from registers that already exist and made as a metal-only change with spare cells. This finding is the reason for changing the frozen RTL.
     - The bench patch's ``idle`` checks and release 1.5's sign-off (eco-1, release-1.5)
