Spare cells and routing headroom
================================

Release 1.3 prepares the base layers of the 833 ps grade for a later change
in the metal layers only. That change can use only cells that are already
placed, and it adds wires to a layout whose cells cannot move, so the base
needs spare cells and free tracks. This record covers the headroom probe,
the attempts in the order in which they were run, and the layout that was
taken. Overflow is given throughout in the router's unit, tracks over the
adjusted capacity of the gcell edges (``GRT-9010``), as in the record Power
recovery and clean global route.

The probe
---------

``make headroom-probe`` reads the final database, removes every routed
signal wire and the fill, and routes the whole netlist afresh with each
layer adjustment that ``flow/route_layers.tcl`` sets raised by 0.05 (M2
0.35, M3 0.25, M4 to M7 0.15 for the flow's 0.30, 0.20 and 0.10). It takes
the flow's own files, so neither a stricter flow setting nor a repair moved
to another stage changes what it measures. It fails on any overflow. An
attempt that stopped at the route stage was probed on the route stage's
database after the repair (``5_1_grt.odb``), which holds the same cells as
the final database but the ECO stage's.

On the release 1.2 layout (final DEF sha256 7acaef1b) the probe read **123
tracks**, all horizontal (M2 59, M4 30, M6 34). The overflow lay in the band
between the bank rows (x 80 to 130 um, y 50 to 80 um), in the bank columns of
lane 0 at x 80 to 100 um, and at x 30 to 60 um in lane 1. The cells in the
band stood at 60 to 76% of the area, against 62 to 70% west of the banks.

Attempts
--------

Every attempt has the 24 spare groups (plan, Spare cells) and the M9
straps of both rails at 6 um. Hold cells are counted at the route stage's
database after the repair, by class, with ``scripts/hold_cells.tcl``. The
attempts that stopped at the route stage (its stop on overflow after the
repair) have no final layout, so no sign-off power, wire or slack by class.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 10 10 24

   * - Attempt
     - Probe (tracks)
     - First route (tracks)
     - After repair (tracks)
     - Global route wire (mm)
     - Slack after repair, SS setup / FF hold (ps)
     - Hold cells after repair: scan, spare scan, bank, port, functional
   * - A1: spares and the grid, stitch as in 1.2
     - 133
     - 0
     - 8, stage stopped
     - 679.2
     - +19.4 / +6.6
     - 3,158: 1,092, 22, 794, 368, 882
   * - A2: A1 with the placer's routability target at 0.92
     - 169
     - 0
     - 4, stage stopped
     - 690.4
     - +8.7 / +7.9
     - 2,931: 947, 20, 617, 567, 780
   * - A3: A1 with the band between the bank rows at 50% cell density
     - 2,668
     - 66
     - 63, stage stopped
     - 760.7
     - -5.4 / +7.1
     - 3,807: 1,430, 35, 645, 663, 1,034
   * - A4: A1 with the post-tree stitch in columns
     - 58
     - 1
     - 5, stage stopped
     - 673.6
     - +14.2 / +7.7
     - 3,631: 1,598, 41, 775, 374, 843
   * - A5: both stitches and the order inside a leaf in columns (taken)
     - 0
     - 0
     - 0
     - 630.1
     - +16.4 / +5.5
     - 2,951: 756, 22, 666, 424, 1,083

* A2 asked the placer to leave more room where its own global route was
  crowded. The probe rose, because the overflow appears after placement:
  the probe on A1 read 40 tracks on the placed database, 88 after the tree
  stage and 133 after the route stage's repair.
* A3 capped the cells in the band between the bank rows at 50% during
  global placement. The cells it pushed out went west, and every wire from
  them to the banks' channels then crossed the band. The first route
  overflowed by 66 tracks and setup fell to -81 ps at the global route.
* A4 looked at the wires through the band instead. Of the 1,119 nets whose
  pins span x = 95 um inside the band, 271 carried a scan link, and at
  x = 130 um 382 of 962. The post-tree stitch ran each chain over a stretch
  as tall as a third of the die and walked it once per 5 ps step of clock
  arrival, so a chain crossed its stretch from side to side several times.
  Stitched in columns of the core width over the chain count (9.6 um), the
  links' horizontal wire fell from 66.3 to 29.8 mm and the probe from 133 to
  58 tracks.
* A5 also turned the order inside a clock leaf, and the first stitch that
  the timing-driven placement sees, to columns. Links then take 15.0 mm of
  horizontal and 82.8 mm of vertical wire (66.3 and 18.6 mm in A1); the
  vertical layers were 28 to 39% used against 53 to 60% for the horizontal
  ones. The first route and the repaired route end without overflow, and the
  probe reads 0 on both the repaired global route and the final layout.

The base layout
---------------

A5 is the layout of release 1.3. Sign-off figures are from the work-tree
run of 9e6b058, whose final DEF (sha256 33d3fa2d) equals that of the clean
checkout of the release commit (see the README).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - probe at the flow's adjustments + 0.05
     - 123 tracks
     - 0
   * - probe at the flow's adjustments + 0.10
     - not run
     - 2 tracks
   * - first global route
     - 1 track
     - 0
   * - workload power, banks apart
     - 30.13 mW (85.35 in all)
     - 29.07 mW (84.23 in all)
   * - routed wire
     - 568 mm
     - 517 mm
   * - hold cells in the final layout: scan, spare scan, bank, port,
       functional
     - 3,153: 1,269, none, 572, 548, 764
     - 3,548: 1,025, 29, 721, 483, 1,290
   * - worst setup and hold, sign-off
     - +29.2 ps (SS), +7.7 ps (FF)
     - +35.8 ps (SS), +7.6 ps (FF)

The wire that the scan links no longer take east and west is most of the
51 mm less wire, and it brings the workload power under the grade's goal
of 84.6 mW, which release 1.2 missed after three attempts. The functional
hold cells rose from 764 to 1,290. Their worst paths at FF run between
registers behind different clock gates of the same lane, where the capture
branch arrives up to about 30 ps after the launch branch. The tree was
rebuilt on the new placement and not tuned, and the repair margins stay at
those of 1.2; we did not look further.

What was not done
-----------------

* The probe's +0.10 reading (2 tracks) is given for the margin only; no
  requirement asks for it.
* Hold cells were counted on the repaired global route with placement
  parasitics, so the classes of the stopped attempts are comparable with
  each other and not with the final counts, which include the ECO stage's
  repair after extraction.
