power-1: clock gating of the SRAM macros and the register groups
================================================================

Release 1.0 was signed off at 82.7 mW over the whole workload run.
Its sign-off power report put 64.4 mW into the macros, 37.2 mW of it clock-pin energy that the stand-ins draw on every edge of their 17 clock pins whether or not they are accessed, and 17.2 mW into registers and clock tree, with about 7,500 of 11,884 flops clocked on every edge.
We gated each macro clock on its access and every register group of 8 flops or more that loads on fewer than about half of the cycles, and moved the power goal to the DCI traffic of the workload run.
Power over that traffic fell from 86.2 mW to 41.8 mW, against a goal of 50 mW.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - before, window
     - sign-off's power and IR checks on release 1.0's layout (the build of signoff-3 run F, the same layout as release 1.0), with the ``[power]`` window of commit 64d1097 added to a checkout of d55ea02
   * - before, whole run
     - signoff-3 run F at e89edfe, release 1.0's layout
   * - activity
     - ``make activity`` on the RTL of 0fe12a2 (release 1.0's RTL with the macro gates, whose register activity is the same) and on the gated RTL of 0d891ea
   * - closing run
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 0d891ea, SIGNOFF PASS with every own check passing, 31 min 15 s on 8 threads; the whole-run figure from ``make power-whole-run`` inside it

The window runs from 11,481.0 ns, just before the clk edge at 11,481.9 ns that takes the first descriptor beat, to 20,327.0 ns, the end of the run (20,327.6 ns).
It holds 9,721 clk edges, 4,349 rd_clk edges and 885 pclk edges.
Sign-off prints ``activity is counted from 11481 to 20327 ns of the run's 20327.6``.

Measured activity
-----------------

Share of the clock's edges in the window at which each macro port is enabled (``make activity``):

.. list-table::
   :header-rows: 1

   * - Port
     - Window
     - Whole run
   * - bank write ``wen_in`` (clk), banks 0 to 7
     - 4.80 to 5.05%
     - 2.09 to 2.20%
   * - bank read ``ren_in`` (rd_clk), banks 0 to 7
     - 3.52 to 3.59%
     - 1.53 to 1.56%
   * - table ``ce_in`` (clk)
     - 73.1%
     - 32.1%

In release 1.0 every macro clock pin rose on every edge.
With the gates each pin rises at exactly the share of its enable.

The largest register groups that idled (share of window edges at which the group changes, release 1.0's RTL):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Changes
   * - ``u_slot_ctrl.active`` (two sets)
     - 594
     - 0.02 to 0.04%
   * - ``u_ingress.queue_desc`` (four entries)
     - 956
     - 0.25% each
   * - ``u_ingress.desc``, ``beat0`` to ``beat2``
     - 428
     - 1.0%
   * - ``u_reg_fmt.dci_map``, ``u_code.desc``
     - 509
     - 1.0%
   * - ``u_dmrs.x2_state`` (18 states)
     - 558
     - under 0.1%
   * - ``u_cfg.freq_map``, ``drop_count``, ``tbl_wdata``, ``dmrs_id``
     - 343
     - 0% (no APB write in the window)
   * - ``u_writer.bank_wdata`` (loaded on every edge)
     - 512
     - 51%
   * - ``u_map.rb_map``, ``bundle_map``
     - 540
     - 5.5%, 18%

A load that keeps a group's value is not seen in the dump, so these shares are the lower bound of the load shares.

Gates added
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Flops behind a gate, before
     - After
   * - SRAM wrappers
     - 17 (8 write, 8 read, table)
     - -
     - -
   * - ingress, slot control, DMRS, writer, configuration, APB clk side
     - 86
     - 0
     - 4,783
   * - grid read (rd_clk)
     - 1
     - 0
     - 56
   * - lane (coding chain, preparation, CORESET map, REG walk, scrambler)
     - 61, the 8 of release 1.0 among them
     - 3,426
     - 5,953

Every register gate's enable is the group's load condition or the unit's reset.
Eleven groups that loaded don't-care values on every edge now load only on their use condition and have no hold check (listed with reasons in ``make gating-sim``).

.. list-table:: Flops behind a gate (``make activity``)
   :header-rows: 1

   * - Clock
     - Flops
     - Release 1.0
     - Release 1.1
   * - clk
     - 11,494
     - 3,426 (29.8%)
     - 10,736 (93.4%)
   * - rd_clk
     - 219
     - 0
     - 56 (25.6%)
   * - pclk
     - 171
     - 0
     - 0

Power
-----

.. list-table:: Power at the typical corner (mW, sign-off)
   :header-rows: 1

   * - Group
     - Release 1.0, window
     - Release 1.1, window
     - Release 1.0, whole run
     - Release 1.1, whole run
   * - macros
     - 64.37
     - 30.92
     - 64.36
     - 28.81
   * - registers and clock gates
     - 14.36
     - 5.87
     - 12.59
     - 3.33
   * - clock tree
     - 5.02
     - 2.93
     - 4.63
     - 2.16
   * - logic
     - 2.46
     - 2.05
     - 1.16
     - 0.99
   * - total
     - 86.21
     - 41.77
     - 82.74
     - 35.28
   * - of which leakage
     - 1.20
     - 1.20
     - 1.20
     - 1.21

.. list-table:: Macros, Liberty power of the stand-ins (mW, sign-off, without the specified 3 mW a bank and 2 mW for the table)
   :header-rows: 1

   * - Macro
     - Release 1.0, window
     - Release 1.1, window
     - Release 1.0, whole run
     - Release 1.1, whole run
   * - bank, each
     - 4.41
     - 0.32 to 0.33
     - 4.41
     - 0.21
   * - table
     - 3.10
     - 2.33
     - 3.09
     - 1.10

Registers and gates by unit over the window (mW, from the power check's instance table):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
   * - DMRS generator
     - 2.37
     - 1.08
   * - ingress
     - 1.97
     - 0.10
   * - CORESET map
     - 1.42
     - 0.56
   * - REG walk
     - 1.34
     - 0.27
   * - grid writer
     - 1.29
     - 0.32
   * - table scan
     - 1.22
     - 1.14
   * - slot control
     - 1.08
     - 0.06
   * - configuration
     - 0.68
     - 0.11
   * - other lane stages
     - 2.68
     - 2.33
   * - read side, APB, synchronizers
     - 0.30
     - 0.20
   * - SRAM gates
     - -
     - 0.03

The lane stages that were gated already (scan, fill, polar, rate match) change little, since their 512-bit registers load on a third to three quarters of the window's edges.
The gates themselves (165 cells) take 0.14 mW, 0.8 uW each on average, and the table's gate, open on 73% of the edges, takes 11.7 uW.

Layout and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-3 F)
     - Release 1.1 (closing run)
   * - setup at SS (sign-off)
     - +131.9 ps
     - +119.6 ps
   * - hold at FF (sign-off)
     - +5.6 ps, into an SRAM write mask
     - +6.7 ps, from the input map_rd_addr[5] into its port register
   * - cells synthesized
     - 52,799
     - 55,406
   * - cells placed and routed
     - 59,458
     - 64,140
   * - hold buffers
     - 2,939
     - 4,613
   * - utilization after routing
     - 50.8%
     - 53.1%
   * - SLVT share
     - 0.4%
     - 0.4% (260 cells)
   * - IR drop, VDD
     - 1.40% at bank 2 (whole run)
     - 0.63% at bank 2 (window)
   * - IR drop, VSS
     - 1.33% at bank 5 (whole run)
     - 0.66% at the table (window)

Every macro pin has at least the worst hold slack of the block at FF, +6.7 ps, so none falls below release 1.0's +5.6 ps.
A reading of our own, with OpenSTA on sign-off's database and fast-corner parasitics and the block's SDC, put the worst macro pin at +16.6 ps (``wen_in`` of bank 0); that script is not part of the project.
The 24 chains shift at their stitched length (at most 523 flops), the four-state reset simulation passes 13,418 checks on the RTL and the routed netlist, no cell is outside the approved list, and the M7 reservation keeps 1,004 of 3,011 tracks.

.. image:: power-1.png

Layout trials
-------------

Two layouts were built on the RTL with the macro gates alone (0fe12a2), before the register gates.
With the wrapper's ICGx1 in front of each SRAM clock pin, the gate took about 144 ps to drive the pin's 25 fF, with 291 to 308 ps of slew at SS, so the clock-tree scripts now give those gates the ICGx4 cell.
With ICGx4, sign-off's slack, electrical and clocks checks passed (setup +102.5 ps at SS, hold +7.7 ps at FF, worst SRAM pin hold +15.1 ps by our own reading).
Those layouts were not carried further.

Findings
--------

- The cells rose by 2,600 at synthesis, mostly hold multiplexers in front of the groups that release 1.0 gated without one (``info``, ``info_shift``, ``cb``, ``desc``, ``bundle_map``, c'), because each gated group now holds its next value explicitly for the gating checks. They change no port and cost about 2% of cell area.
- The hold buffers rose from 2,939 to 4,613. The SRAM pins now arrive 28 to 45 ps after the mean register arrival on clk at SS (27 to 60 ps on rd_clk), because the register leaves sit under their own gates while each SRAM gate is fed one level above a free leaf, and the repair pads the paths into the banks.
- The rd_clk tree is deeper (mean arrival at the port registers 166 ps at SS, against 96 ps in release 1.0) and its port registers spread over 37 ps. Sign-off's clocks check passes, and the integration notes give the new figures.
- The gate of the ingress's input data register takes ``dci_valid`` from its port through one AO21, the one input that now meets logic before a register. It has +206.8 ps of setup slack at SS (our own OpenSTA reading of the closing run) and is the worst setup path at TT (+302.9 ps) and FF (+352.3 ps) in sign-off. Leaving those 64 flops on the free clock would cost about 0.1 mW.
- The read gates' clock pins hang on the rd_clk root net, and bank 0's measured 59.96 ps of slew at TT in a layout trial before the register gates, against 54 ps for the old BUFx4 input. Sign-off's clocks check judges register clock pins only (worst 38 ps).

Not done
--------

- The hold buffers and the later SRAM pins were not worked down, since both the power goal and timing are met.
- The whole-run figure comes from a second sign-off configuration that runs the power check alone, so it is not compared against a goal.
