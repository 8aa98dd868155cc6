ir-2: the table's path to the M8 mesh
=====================================

Run C of signoff-1 left the static drop at 2.58% on VDD and 2.72% on VSS, both at the table (``fakeram7_128x64``), against the 2% limit.
With the table's straps stacked up to the M8 mesh the drop is 1.40% on VDD and 1.33% on VSS, the table is down to 0.70% and 0.78%, and the worst instance on each rail is a bank again.
The router leaves no violation and sign-off's drc passes, also on windows drawn over the table's edges.

Cause
-----

The drop maps of run C (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of sign-off) show one hot spot on each rail.
The table itself reads 18.0 mV and 19.0 mV, and the cells in a band of about 15 um around it read 5 to 11 mV, while the rest of the core stays near 3 mV apart from the banks.
The cells there draw no more than elsewhere (about 100 uW for each 8 x 8 um square), and the table draws 5.1 mW in the workload, so the band carries the table's current.

The core M5 straps and their stacks to M8 stop at the table's halo, which spans 47.1 to 66.0 um in x.
The table's own M5 straps had no stacks, so all of its current came in over the four core M6 straps of each net that cross it.
The nearest core stacks are at x = 46.6 um and 71.2 um for VDD and at 43.5 um and 68.1 um for VSS, 10 to 15 um from the middle of the table, so each rail's 7.3 mA ran along M6 straps of 1.3 ohm/um and up through single stacks of about 7 ohm.
The current report of run C has 4.3 mA of VDD entering from the west and 3.0 mA from the east, and 0.76 mA through one stack at (46.576, 106.643).

Fix
---

The table's M5 straps now stack up to M8, like those of the banks, and the M6 straps no longer cross the table.
Two things stood in the way.

* The banks' strap offset of 0.3 um puts the table's straps 0.14 um into each 0.768 um period of the M7 reservation, inside the reserved stripe that takes the first 0.224 um.
  With that offset a stack finds no M7 landing, the M6 straps over the table are dropped, and the table is cut off from both nets (seen on a copy of run C's database with the grid built again).
  The offset is now worked out from the table's position, so that each strap sits in the middle of an M7 gap, as the core straps do.
* The M8 VDD strap at 95.16 to 96.76 um crosses the table's lower edge (96.336 um) and the bottom of its halo.
  The core VDD straps below the table end at 95.199 um, 39 nm into that M8 strap, and with the table grid in place each got a one-cut stack at its end.
  Its M5 via stands 7 nm above the strap end, which the router reports as M5 RECTONLY.
  The halo under the table now reaches past that M8 strap (1.20 um instead of 1.08 um), so the core straps stop at the M6 strap below (95.001 um) and no partial stack is made.

The first routed layout with stacks, before the halo change, stopped with::

  violation type: Rect Only
  	srcs: net:VDD
  	bbox = (52.6840, 95.1750) - (52.7560, 95.2060) on Layer M5
  violation type: Rect Only
  	srcs: net:VDD
  	bbox = (58.8280, 95.1750) - (58.9000, 95.2060) on Layer M5
  [ERROR FLW-0961] 2 router violations are left, see 5_route_drc.rpt.

With the deeper halo the route ends with no violation and the table's grid gives no PDN warning.

Results
-------

Run C is the full sign-off at commit bccdbaf.
"After" is a layout built with 4 threads from a clean copy of commit 742c116, which holds the new grid and the scan and clock-tree changes made since run C (59,458 cells), with sign-off's ir and drc checks on it.
A layout of commit 194253e with the same grid gave the same drop on both rails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C
     - After
   * - Drop on VDD
     - 2.58%, 18.0 mV at the table (56.584, 107.136)
     - 1.40%, 9.8 mV at g_bank[2] (158.694, 86.688)
   * - Drop on VSS
     - 2.72%, 19.0 mV at the table (56.584, 106.752)
     - 1.33%, 9.3 mV at g_bank[5] (150.334, 33.408)
   * - Table, VDD and VSS
     - 18.0 mV, 19.0 mV
     - 4.9 mV, 5.4 mV
   * - Worst cell within 15 um of the table, VDD and VSS
     - 9.5 mV, 10.9 mV
     - 4.0 mV, 3.2 mV
   * - Router violations
     - 0
     - 0
   * - drc
     - pass
     - pass

Sign-off printed for the layout of commit 742c116::

  PASS  ir           2 of 2 items passed, 593 s
          pass drop/VDD: 1.4024 % (at most 2), 9.82 mV at g_bank[2].u_bank.u_macro (158.694, 86.688)
          pass drop/VSS: 1.3253 % (at most 2), 9.28 mV at g_bank[5].u_bank.u_macro (150.334, 33.408)
  PASS  drc          3 of 3 items passed, 651 s

Run under the project's own configuration name, the ir check fails only on the two pending rows of the drop, which have to go::

  FAIL  ir           2 of 4 items passed, 617 s
          fail pending/drop/VDD: nothing fails under the pending row pdcch_tx:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row pdcch_tx:ir:drop/VSS: remove the row

Not covered
-----------

* No full sign-off was run on the new grid, only the ir and drc checks.
  Timing was not checked at sign-off. The flow's own figures after routing were +125.4 ps of setup and +3.9 ps of hold for commit 742c116.
* drc checks 52 of the 260 windows. The default draw had none over the table (it passed on the layout of 194253e), so the layout of 742c116 was checked with ``--seed 116364``, whose windows cover both bands along the table's lower and upper edges.
  Its not-judged stock-rule markers near the table (V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2, M5.S.5) are of the kinds that the banks' stacks show too.
* The drop rests on the stated macro power and the SRAMs' typical-only views, so it is an estimate.
* The banks' straps sit in the M7 gaps only because of where the banks are placed. Their offset is still the fixed 0.3 um.
