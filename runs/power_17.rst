Power in release 1.7
====================

The tall slot's first layout on the frozen pins, with the hold repair and port guard of
release 1.7 (commit 90d87d1, run record Hold cells in release 1.7), drew 84.92 mW of workload
power in its sign-off, against the grade's goal of 84.6 mW. Release 1.6 drew 84.59 mW. The wide
slot drew 84.41 mW and is not changed here.

Cause
-----

The banks draw the same in both layouts (55.22 mW). Outside them the flops rose by 0.53 mW
(11.39 against 10.85 mW) and the clock network fell by 0.32 mW (6.06 against 6.38 mW). The
flops drive their scan links in the functional mode too, since every QN that feeds the next scan
input toggles with the data. The scan wire of the new layout is 223.1 mm, and with the hold
cells of 1.6 on the links taken into account, 24 mm more than in 1.6 (scan and hold classes of
``make wire-classes``: 240.5 mm against 216.3 mm). Release 1.7 has 2,018 fewer hold cells on
the links, so the flops drive those wires directly. The chains are stitched again after the
clock tree, column by column and in bins of 5 ps of clock arrival, and a bin's flops are spread
along the tall columns.

Attempts
--------

Each try started from the placement of commit 90d87d1 and ran to the finish stage; the power is
that of the sign-off's ``power`` check alone (``--only power``) on its layout. Figures in mW.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Try
     - Total
     - Outside banks
     - Clock
     - Flops
     - Logic
     - Leakage
   * - as laid out (32 within 50 um, 5 ps bins)
     - 84.915
     - 29.69
     - 6.060
     - 11.385
     - 12.246
     - 1.161
   * - 1. leaf clusters, 24 within 40 um
     - 84.912
     - 29.68
     - 6.004
     - 11.275
     - 12.397
     - 1.155
   * - 1. leaf clusters, 24 within 50 um
     - 84.638
     - 29.41
     - 5.947
     - 11.260
     - 12.207
     - 1.136
   * - 1. leaf clusters, 16 within 30 um
     - 85.423
     - 30.19
     - 6.325
     - 11.394
     - 12.472
     - 1.164
   * - 3. arrival bins of 10 ps
     - 84.650
     - 29.42
     - 6.034
     - 11.177
     - 12.208
     - 1.154
   * - 3. arrival bins of 15 ps
     - 84.786
     - 29.56
     - 6.045
     - 11.264
     - 12.252
     - 1.158
   * - 1 and 3: 24 within 50 um, 10 ps bins
     - 84.630
     - 29.40
     - 5.929
     - 11.193
     - 12.282
     - 1.156
   * - 4. with SLVT back to LVT above 40 ps of slack (release)
     - 84.385
     - 29.16
     - 5.929
     - 11.188
     - 12.042
     - 1.128
   * - 4. with SLVT back to LVT above 25 ps of slack
     - 84.352
     - 29.13
     - 5.929
     - 11.188
     - 12.010
     - 1.125

1. Leaf clusters derived again. The 32 registers within 50 um of release 1.6 were chosen for
   its hold cells, which the hold repair of 1.7 no longer needs. Smaller clusters made the clock
   network and the logic draw more; 24 within 50 um drew the least, 0.04 mW over the goal.
2. Power recovery of the router's repair at the route stage (``repair_timing -recover_power``
   at 50 and 100 percent, after the setup repair). It changed no cell, and both runs gave the
   same layout; their power was not run, and the change was not kept.
3. Coarser arrival bins for the restitch. With 10 ps the scan wire fell to 213.2 mm and the
   flops drew 0.21 mW less. A bin stays well inside the 28 ps from a flop's clock to its QN; on
   the release layout the scan links hold 131 hold cells, against 160 with bins of 5 ps. 15 ps
   gave more scan wire again (215.4 mm); why was not traced.
4. Threshold-voltage recovery after the ECO stage (``vt_recovery_slack``). Every SLVT cell off
   the clock network, the flops and the spares goes back to its LVT twin, one cell at a time on
   the extracted layout, where all paths through it keep at least 40 ps of setup slack at SS.
   Both flavours have the same footprint and pins, so no wire changes. 3,369 of 4,723 cells
   went back, the logic drew 0.24 mW less and the flow's setup slack at SS stayed at +29.9 ps.
   25 ps gained 0.03 mW more for 5.3 ps of setup slack, and was not taken.

The tall slot keeps all three settings that gained: 24 registers within 50 um, bins of 10 ps
and the recovery at 40 ps. The wide slot keeps its leaf clusters, bins of 5 ps and no recovery,
and its layout is unchanged by the new settings (its final DEF is the same before and after,
sha256 b0f15fea...).

The release figure is that of the tall slot's sign-off (run record Release 1.7).
