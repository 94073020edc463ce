Hold cells in release 1.7
=========================

With the pins frozen at the released abstracts (commit 8ab6c9b), the first layouts of both
slots needed more functional hold cells than the bound of 764: 1,077 in the wide slot
(612 in 1.5) and 945 in the tall slot (760 in 1.6). All hold cells rose to 3,475 and
3,304. The runs below are work-tree runs from the placements of that commit, counted by
``scripts/hold_cells.tcl`` on the final database. Slacks are the flow's own at the finish
stage.

Cause
-----

We traced each functional chain back to its launch registers and forward to its capture
registers. The new chains sit on short paths inside one unit, between two of its gated
groups: the brick port's buffers and counters (118 cells against 28 in the wide slot), the
bank pipes of both lanes (68 against none in lane 0's bank 0), the sum FIFO in the tall slot
(71 against none). The placements differ from 1.5 and 1.6 because the first global placement
now sees the pins, so the tree builder groups the registers into other leaf clusters, and more
pairs of talking registers sit on branches that share only the trunk. That much is the cause
found in 1.6 (run record Hold cells in release 1.6).

The slacks showed the second half. On the wide slot's final layout, the worst hold slack
through each hold cell, less the cell's own delay, stays at 8 ps or more at both corners for
2,212 of the 3,475 cells (an estimate, one corner loaded at a time). ``hold10000``, for
example, kept 33.9 ps at FF with 12.8 ps of its own delay.
The repair of each stage pads ends that meet the 5 ps margin narrowly, to keep slack in hand
(run record Hold cells in release 1.5 shows the same for the clock tree stage), and every later
stage keeps those cells. The tool's help names an option that limits the repair to the ends that
miss the margin.

Attempts
--------

1. Leaf clusters derived again for the new placements, as in 1.6. The count scatters between
   544 and 1,063 and does not follow the cluster size. The two wide and tall tries under the
   bound that went through the headroom probe failed it, with 2 tracks (wide, 32 within 40 um)
   and 1 track (tall, 24 within 50 um).

   .. list-table::
      :header-rows: 1
      :widths: 20 22 14 14 14 16

      * - Slot
        - Leaf clusters
        - Functional
        - All
        - Setup SS, hold FF (ps)
        - Headroom probe
      * - wide
        - 24 within 40 um (setting)
        - 1,077
        - 3,475
        - +21.0, +8.7
        - not run
      * - wide
        - 32 within 50 um
        - 825
        - 2,979
        - +19.8, +8.1
        - not run
      * - wide
        - 32 within 40 um
        - 708
        - 3,077
        - +29.1, +8.4
        - 2 tracks
      * - wide
        - 28 within 40 um
        - 691
        - 2,933
        - +13.0, +8.9
        - not run
      * - wide
        - 24 within 50 um
        - 955
        - 3,069
        - +21.7, +9.7
        - not run
      * - wide
        - 24 within 60 um
        - 1,063
        - 3,168
        - +6.4, +7.8
        - not run
      * - tall
        - 32 within 50 um (setting)
        - 945
        - 3,304
        - +44.0, +3.7
        - not run
      * - tall
        - 32 within 40 um
        - 1,056
        - 3,394
        - +20.2, +7.3
        - not run
      * - tall
        - 24 within 50 um
        - 544
        - 2,556
        - +33.0, +8.6
        - 1 track
      * - tall
        - 40 within 60 um
        - 1,040
        - 3,365
        - +24.6, +9.3
        - not run
      * - tall
        - 32 within 60 um
        - 941
        - 3,387
        - +11.7, +8.2
        - not run

2. Hold cells taken out in the ECO stage, on the extracted layout. Each functional cell whose
   worst hold path kept 8 ps at both corners without the cell's delay was bypassed, and kept
   only if the paths through its loads still kept 8 ps. 822 (wide) and 784 (tall) cells went,
   but the ECO stage's last hold repair put 762 and 689 back, because it again kept slack in
   hand at the ends that met the margin: 967 and 811 functional cells remained. Without that
   repair the counts were 231 and 142, and the wide slot missed hold at FF by 0.9 ps, on a
   path whose next hold cell ran faster once the removed cell no longer slowed its input. The
   script was not kept.

3. The three hold repairs (clock tree, route and ECO stages) pad only the ends that miss the
   margin (``HOLD_REPAIR_OPTIONS``, ``tools/README.rst``). Margins, delay cells and stages are
   unchanged, and so are the leaf clusters of both slots. This took the functional cells to
   191 (wide) and 152 (tall), but the sign-off of the wide layout then read +5.6 ps of setup
   and +2.3 ps of hold at FF, the top-level check on its views missed hold at ``scan_in[6]``
   and ``scan_in[9]`` by 2.4 and 1.2 ps at FF, and the headroom probe left 1 track on M2.

The top-level check times each port from the clock reference of the views, the register at
the mean arrival of the final tree, with the hand-off's derates and guard, and it read the
ports' hold up to 10 ps below the flow's own timing. The in-hand padding had covered that. A
hold margin of 8 or 10 ps everywhere still missed at the tall slot's descriptor inputs (by 0.6
and 0.1 ps at FF) and took the wide slot's setup at SS to +4.0 ps in the flow. The release
keeps the margin of 5 ps and asks 10 ps more at the input ports alone: the clock tree, route
and ECO stages set ``port_hold_guard`` (``port_hold_margin`` in the settings), which the port
constraints read as a negative minimum input delay. The sign-off, the reports of the finish
stage and the views read the constraints without it.

Results
-------

The release's flow has both changes (attempt 3 and the port guard). The figures are those of
``make hold-cells`` and the finish stage's slacks, on the layouts of commit 90d87d1.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - wide, before
     - wide, fix
     - tall, before
     - tall, fix
   * - scan links
     - 998
     - 181
     - 986
     - 160
   * - spare-flop scan links
     - 20
     - 1
     - 26
     - 5
   * - bank inputs
     - 664
     - 455
     - 666
     - 380
   * - port inputs
     - 716
     - 565
     - 681
     - 518
   * - functional
     - 1,077
     - 269
     - 945
     - 175
   * - all
     - 3,475
     - 1,471
     - 3,304
     - 1,238
   * - setup WNS at SS
     - +21.0 ps
     - +17.6 ps
     - +44.0 ps
     - +34.7 ps
   * - hold WNS at FF and SS
     - +8.7, +25.0 ps
     - +5.1, +18.3 ps
     - +3.7, +24.1 ps
     - +4.4, +14.3 ps
   * - top-level check, worst port hold at FF
     - not run
     - +3.8 ps (``scan_in[15]``)
     - not run
     - +6.7 ps (descriptors)
   * - headroom probe (+ 0.05)
     - not run
     - no overflow
     - not run
     - no overflow

The worst hold slack at FF now sits near the 5 ps margin in both slots, since every end is
padded to the margin on the ECO stage's parasitics and no further. The sign-off's hold check
includes the 8 ps of uncertainty of the constraints and judges the result (run record Release
1.7). The leaf cluster setting of each slot stays as it was, and the functional count is no
longer near the bound in either slot.
