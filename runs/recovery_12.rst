Power recovery and clean global route
=====================================

Release 1.1 met 833 ps in the outline of 1.0 and paid for it in wire and
energy: 31.27 mW of workload power outside the banks against 25.89 mW at
943 ps (26.05 against 24.41 pJ a cycle), and a global route that still
overflowed when detailed routing started. This record covers the global route,
the power, the scan stitch and the attempts that were made, in the order in
which they were run. Unless a row says otherwise, each attempt was judged at
the route stage's global route, after the repair, and the power rows come from
the sign-off's ``power`` check (typical corner, the workload of the locked
testbench) on a layout that was taken through to GDS.

Baselines in one unit
---------------------

The router reports overflow as the tracks by which gcell edges exceed their
adjusted capacity (``GRT-9010``). The earlier records mixed that count before
the repair with edge counts and congestion reports. Restated from the logs of
the route stage, after the repair's incremental route:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layout
     - first global route
     - after the repair
   * - 1.0 (eacee84, rebuilt, DEF identical to the release)
     - 997 tracks on 979 edges
     - 1,017 tracks on 1,014 edges
   * - 1.1 (a06953a, work tree, DEF identical to the release)
     - 2,957 tracks on 2,492 edges
     - 2,971 tracks on 2,613 edges

The 2,957 of the closure record is therefore the count before the repair.
Detailed routing cleared both layouts.

Cause
-----

All of the 1.1 overflow was horizontal and lay in the columns of banks 0 and 1
(x 80 to 90 and 100 to 110 um), over the full height of the die. Over a bank
only M6 runs east and west, because the macro blocks M1 to M4, so a vertical
cut through both bank rows keeps M2 and M4 on 47 of the core's 114 um. The
cut at x = 85 um was crossed by 3,311 nets. Three things put them there:

* Bank 0 was mirrored, with its pins on its east edge. Every wire to bank 0
  crossed bank 0 (530 of the 3,311 nets touch a bank 0).
* The placer spread cells for routes without the router's layer adjustments,
  which were set only at the route stage, so it saw about a third more M2
  capacity than the router had.
* The clock tree stage stitches the chains again in bands a third of the die
  tall, from the latest clock leaf to the earliest, and a band ran across the
  whole die. Of the flop outputs that cross x = 85 um, 852 did so with their
  scan link and 360 without it.

Detailed routing's first iteration over the banks found 10.7 M6 markers per
100 um2 against 1.9 on M6 elsewhere, so the M6 adjustment over the banks is
not too strict, and the layer adjustments and the bank edge blockages stay at
1.1's values.

Fixes and attempts
------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Attempt
     - first route (tracks)
     - after repair (tracks)
     - kept
   * - 1.1
     - 2,957
     - 2,971
     -
   * - placement reads the router's layer adjustments
     - 2,142
     - 2,201
     - yes
   * - and lane 1's bank row half a pair to the west
     - 1,692
     - 1,482
     - no
   * - bank 0 faces the logic (banks 1 and 2 share the channel, bank 3 faces
       a channel at the east edge), no stagger
     - 78
     - 28
     - yes
   * - the same with the stagger
     - 1,509
     - not run
     - no
   * - routability target 0.95 and 0.9 in place of 1.0
     - 399, 538
     - 322, 506
     - no
   * - placement without routability
     - 2,340
     - 2,549
     - no
   * - target density 0.70 in place of 0.62
     - 1,482
     - 859
     - no
   * - channels held to 30% density
     - 609
     - not run
     - no
   * - scan chains take the logic west of the banks first
     - 2
     - 1
     - replaced below
   * - global route without timing weights
     - 1
     - 1
     - yes
   * - W registers in regions at the pin edges, or in the channels
     - clock tree legalization failed or did not end
     -
     - no
   * - W registers in regions between the rows
     - 19
     - 8
     - no
   * - all banks unrotated, a channel in front of each
     - 3
     - 3
     - no
   * - scan chains by areas that the banks separate
     - 2
     - 2
     - yes
   * - bank grid with its own M6 straps at twice the pitch
     - 2
     - 1
     - yes
   * - and M6 straps 0.160 um wide in place of 0.288
     - 1
     - 0
     - yes

Three further rows were tried on the way and are not in the table: the
stagger of lane 1's row with the old orientation cost 6 um of overlap where
lane 1's bank 2 meets lane 0's bank 1; W registers held in regions only during
placement gave 16 tracks; and a 4 um keep-out on the pin edges gave 17. Each
of the kept changes on its own moved the residue by a few tracks either way,
so the last three rows were judged together. A scratch rip-up that closed the
overflowing gcells and rerouted their nets spread the overflow instead (2,
then 18, 77 and 230 tracks in four rounds) and was dropped.

The last row cost IR drop: the sign-off read 14.02 mV (2.003%) on VSS
at lane 0's bank 0, over the 2% limit (11.3 mV at lane 1's banks). Bank M8
straps of their own at half the mesh pitch, and a bank M6 or M5 wider again,
each changed the placement through their vias and left 5, 9 and 2 tracks of
overflow. The M9 straps, the block's power pins, now stand at half the mesh
pitch instead (plan, section Power grid). M9 lies above every signal layer,
and the placed DEF came out the same as without the change, so the routing is
that of the last row.

The stops
---------

The route stage now writes the database after the repair and stops with an
error while any overflow marker remains; the ECO clears the markers of the
earlier routes before its incremental route, reads the same layer adjustments,
and stops the same way. Each stop was seen on a layout that overflows:

* route stage on the 1.1 layout: ``route: global route overflow of 2971
  tracks on 2106 gcell edges``
* ECO on a layout of the bank-0 floorplan, whose power recovery the repair took
  back: ``eco: global route overflow of 1 tracks on 1 gcell edges``
* ECO on the 1.1 routed layout with every adjustment at 0.90 (a scratch run,
  not a flow setting): ``eco: global route overflow of 210 tracks on 163 gcell
  edges``

Power
-----

Where the energy went, by group, from the sign-off's per-instance power
table (``make power-groups``), in pJ a cycle:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - 1.0 at 943 ps
     - 1.1 at 833 ps
     - 1.2 at 833 ps
     - 1.2 against 1.0
   * - clock tree
     - 3.88
     - 4.39
     - 4.12
     - +0.24
   * - clock gates
     - 0.96
     - 1.10
     - 1.04
     - +0.08
   * - registers
     - 9.25
     - 9.70
     - 9.43
     - +0.18
   * - combinational
     - 7.48
     - 7.47
     - 7.43
     - -0.05
   * - repair buffers
     - 2.42
     - 2.96
     - 2.67
     - +0.25
   * - hold cells
     - 0.42
     - 0.42
     - 0.40
     - -0.02
   * - outside the banks
     - 24.41 (25.89 mW)
     - 26.05 (31.27 mW)
     - 25.10 (30.13 mW)
     - +0.69

In 1.1 the 1.64 pJ a cycle over 1.0 sat in the clock tree (+0.51, 108 more
buffers and 12.7 mm more clock wire), the registers (+0.45, upsized and SLVT
flops on the logic-depth classes), the repair buffers (+0.54, 1,666 more)
and the clock gates (+0.14). The routed wire by net class (``make
wire-classes``), in mm:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Nets
     - 1.0
     - 1.1
     - 1.2
   * - signal
     - 251.2
     - 283.4
     - 262.1
   * - clock
     - 40.3
     - 53.0
     - 52.0
   * - flop outputs with scan links
     - 188.5
     - 206.8
     - 165.9
   * - hold-cell nets
     - 50.9
     - 55.4
     - 51.4
   * - bank pins
     - 23.0
     - 26.0
     - 24.6
   * - ports
     - 9.7
     - 12.2
     - 12.6
   * - total
     - 563.6
     - 636.8
     - 568.7

Three attempts were made, each taken through to GDS and the sign-off's
``power`` and ``slack`` checks. They ran in working copies of the flow at the
state that each row names, with the route stop bypassed where the global route
still overflowed, and their layouts are not committed; the release layout is
the commit that README names:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Attempt
     - outside the banks (mW)
     - clock tree (pJ)
     - repair buffers (pJ)
     - setup at SS (ps)
   * - 1.1
     - 31.27
     - 4.39
     - 2.96
     - +20.5
   * - 1: bank 0 faces the logic, the placer reads the router's adjustments
     - 30.24
     - 4.17
     - 2.94
     - +37.1
   * - 2: and the scan chains stitched by area
     - 30.29
     - 4.41
     - 2.64
     - +27.5
   * - 3: and the radix-4 weight recode in the RTL
     - 30.37
     - 3.98
     - 2.30
     - +25.0
   * - release layout (attempt 2 with the M6 changes and the VSS straps, no
       RTL change)
     - 30.13
     - 4.12
     - 2.67
     - +29.2

Power by group of each attempt (``make power-groups`` on each run's sign-off
output)::

    group                        attempt 1             attempt 2             attempt 3
                      cells     mW      pJ  cells     mW      pJ  cells     mW      pJ
    clock tree         1157   5.01    4.17   1157   5.29    4.41   1299   4.78    3.98
    clock gates         202   1.15    0.96    202   1.15    0.96    202   1.20    1.00
    registers         11163  11.07    9.22  11163  11.23    9.35  11235  11.55    9.62
    combinational     26904   8.92    7.43  26971   8.93    7.44  24929   9.51    7.92
    repair buffers     5058   3.53    2.94   4510   3.16    2.64   3746   2.76    2.30
    hold cells         3844   0.56    0.46   3647   0.52    0.44   4116   0.58    0.48
    banks                 8  31.27   26.05      8  31.24   26.02      8  31.21   25.99
    outside banks            30.24   25.19         30.29   25.23         30.37   25.30

Worst setup slack at SS by endpoint class of each attempt, in ps
(``scripts/slack_classes.py``)::

    class                              attempt 1   attempt 2   attempt 3
    brick port registers                    39.9        27.5        25.0
    stall: gate and bank enables            83.9        77.9        94.1
    stepper weights (R)                     37.7        34.7        39.4
    stepper other                          167.1       159.0       201.4
    multiplier rows (M1)                    48.2        36.5        95.9
    rounded product (M2)                    55.9        58.9        62.8
    sum tree (M2)                           48.5        48.3        53.8
    accumulator (U)                         53.6        67.9       113.0
    contexts (I, refill)                    62.2        49.5        85.4
    bank update (U to W)                    55.8        49.6        82.6
    bank other                              37.1       112.9       132.7
    brick port outputs                      98.4        79.8       125.0
    sum output registers                    57.9        63.4        43.5
    ray and sum outputs                    151.4       136.0       135.0
    descriptor input                        89.5        66.1       133.8
    register file                           50.8        64.1       100.5
    other                                  151.4       135.7       176.9

* Attempt 1 took 1.0 pJ a cycle off 1.1, from shorter wires and fewer
  upsized flops: 581 mm of wire against 637, and the registers back at 1.0's
  9.22 pJ.
* Attempt 2 cut the scan links' x length from 85.0 to 70.6 mm and the repair
  buffers by 0.30 pJ, but the clock tree came out 0.24 pJ higher, so the
  total did not move.
* Attempt 3 was the RTL change that the trial record had planned for the
  multiplier rows. Its synthesis trial gave 2.1% less cell area and 72 more
  flops, and bench, coverage and mutants passed. On the layout the
  combinational power rose from 8.93 to 9.51 mW: a negative radix-4 digit
  inverts a whole partial-product row, so the rows switch more than the
  plain ones. The change was not taken.
* A power recovery on the routed layout (``repair_timing -recover_power``
  after the ECO's repairs) resized 3,301 cells but ended 0.05 ps under the
  5 ps margin, and the repair took it back whole, at margins of 0, 5 and
  8 ps and at half the paths. It is not in the flow.

The release layout draws 30.13 mW outside the banks (85.35 mW in all, the
work-tree run of commit 912991c), 1.14 mW under 1.1 and 0.83 mW over the
target of 29.3 mW (84.6 in all). The rest
over 1.0's energy sits in the clock tree, the clock gates and registers of a
tree that must arrive within 833 ps, and the repair buffers on the paths that
833 ps leaves tight. The goal stands in ``signoff/pending`` with this figure.

Worst setup slack at SS by endpoint class, in ps (``scripts/slack_classes.py``
on the sign-off's timing tables):

::

    class                                    1.0         1.1         1.2
    brick port registers                    75.5        34.9        29.2
    stall: gate and bank enables            91.7        45.6       108.2
    stepper weights (R)                     53.1        31.7        32.2
    stepper other                          241.8       127.0       208.4
    multiplier rows (M1)                    77.9        29.0        66.5
    rounded product (M2)                    75.0        32.1        72.1
    sum tree (M2)                           54.2        38.7        51.6
    accumulator (U)                        112.8        64.0        71.8
    contexts (I, refill)                    71.2        42.5        77.1
    bank update (U to W)                    59.4        20.5        68.7
    bank other                             153.5       102.3       137.1
    brick port outputs                      98.5        88.2       122.5
    sum output registers                    59.1        47.0        63.3
    ray and sum outputs                    178.4       128.3       163.2
    descriptor input                       128.6        64.2        95.3
    register file                           60.2        63.1        80.4
    other                                  135.9       108.6       168.3

The 1.0 column is at 943 ps. In 1.2 the bank update loop, the multiplier rows
and the stall path are back near 1.0's slack, and the worst endpoint is a
brick port register held in the region at the north edge (+29.2 ps).

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - routed wire
     - 563 mm
     - 636 mm
     - 568 mm
   * - cell area
     - 7,922 um2
     - 8,124 um2
     - 8,006 um2
   * - placed cells
     - 46,539
     - 48,853
     - 47,406
   * - SLVT share
     - 6.8%
     - 12.5%
     - 13.9%
   * - hold cells (scan, bank, port, functional)
     - 3,161 (1,104, 585, 501, 971)
     - 3,549 (1,515, 595, 570, 869)
     - 3,153 (1,269, 572, 548, 764)
   * - insertion and skew at SS
     - 303.9 and 35.8 ps
     - 318.2 and 62.3 ps
     - 301.3 and 42.2 ps
   * - global route overflow after the repair
     - 1,017 tracks
     - 2,971 tracks
     - 0

Not done: the A0 and W registers are still where the placer puts them (the
regions that held them failed the clock tree stage's legalization or raised
the overflow); the clock tree was not tuned for power; the ECO's power
recovery is not in the flow.
