Runs
====

Each row is one run of the layout flow or of the sign-off that decided
something. Timing is from the flow's own extraction at the stage reached,
slow corner for setup and fast corner for hold, unless the row says
sign-off. Area is the die, with the utilization of the core after the stage.
From release 1.2 on, overflow is the router's count in tracks over the
adjusted capacity after the route stage's repair (``GRT-9010``); the earlier
rows mix units, and the record Power recovery and clean global route
restates 1.0 and 1.1 in that unit. The 1.3 rows add the first route and the
headroom probe, in tracks too. The
records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 8 10 12 10 14

   * - Run (record)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks from 1.2 on)
     - DRC
     - Area
   * - first placement, before the setup repair (Placement)
     - placement
     - -50.8
     - -151.6
     - not timed
     - 0 (trial)
     - not run
     - 18,289 um2, 60%
   * - first placement, with the setup repair (Placement)
     - placement
     - +11.0
     - 0
     - not timed
     - 0 (trial)
     - not run
     - 18,289 um2, 60%
   * - first routed layout (First routed layout)
     - detailed route
     - +51.1
     - 0
     - +2.1
     - 58 after repair, 0 after detailed route
     - 0 router
     - 18,289 um2, 64.3%
   * - port buffers added (First routed layout)
     - detailed route
     - +37.0
     - 0
     - +4.1
     - cleared by detailed route
     - 0 router, 27 deck (M6.W.2)
     - 18,289 um2, 64.8%
   * - six-row mesh via stacks, ECO stage (Power grid)
     - ECO, GDS
     - +36.0
     - 0
     - +7.9
     - cleared by detailed route
     - 0 router, 0 deck
     - 18,289 um2, 64.7%
   * - two contexts (Number of ray contexts)
     - ECO
     - +66.8
     - 0
     - +7.5
     - cleared by detailed route
     - 0 router
     - 17,563 um2, 64.8%
   * - grid with M7 straps and a bank grid (Power grid)
     - ECO, GDS, sign-off IR
     - +50.7
     - 0
     - +6.6
     - 8 tracks, cleared by detailed route
     - 0 router, 0 deck
     - 17,563 um2
   * - clean checkout, make signoff (Whole sign-off runs)
     - sign-off, SIGNOFF PASS
     - +56.6 (sign-off)
     - 0
     - +5.8 (sign-off)
     - cleared by detailed route
     - 0 router, 0 deck
     - 17,563 um2, 64.4%
   * - scan chains stitched again after the tree, strict leaf order (Hold
       cells, Scan enable)
     - sign-off, failed crossings (reset pins in shift, then listed)
     - +65.8 (sign-off)
     - 0
     - +7.3 (sign-off)
     - cleared by detailed route
     - 0 router, 0 deck
     - 17,563 um2, 62.5%
   * - tree skew bound of 20 ps in place of 40 ps (Hold cells)
     - clock tree, dropped
     - +27.4
     - 0
     - +5.1
     - not reached
     - not run
     - 17,563 um2
   * - leaves in 5 ps steps of arrival (Hold cells)
     - sign-off, SIGNOFF PASS
     - +53.1 (sign-off)
     - 0
     - +6.6 (sign-off)
     - cleared by detailed route
     - 0 router, 0 deck
     - 17,563 um2, 62.4%
   * - hold chains moved onto the short branch, first version (Hold cells)
     - sign-off, failed electrical (12 pins over the slew limit)
     - +53.1 (sign-off)
     - 0
     - +6.6 (sign-off)
     - cleared by detailed route
     - 0 router, 0 deck
     - 17,563 um2, 62.4%
   * - hold chains onto the loads that need them, placed beside them
       (Whole sign-off runs, Stall path)
     - sign-off, SIGNOFF PASS
     - +53.1 (sign-off)
     - 0
     - +6.6 (sign-off)
     - cleared by detailed route
     - 0 router, 0 deck
     - 17,563 um2, 62.4%
   * - release 1.0, clean checkout of eacee84 (Whole sign-off runs)
     - sign-off with the release bars, SIGNOFF PASS
     - +53.1 (sign-off)
     - 0
     - +6.6 (sign-off)
     - cleared by detailed route
     - 0 router, 0 deck
     - 17,563 um2, 62.4%
   * - release 1.0.1, clean checkout of 64cbd5a (Whole sign-off runs)
     - sign-off with the release bars, SIGNOFF PASS, same DEF as 1.0
     - +53.1 (sign-off)
     - 0
     - +6.6 (sign-off)
     - cleared by detailed route
     - 0 router, 0 deck
     - 17,563 um2, 62.4%
   * - trial of the 1.0 RTL at 833 ps (Trial of the 1.0 RTL at 833 ps)
     - placement
     - +8.6 (-59.5 projected)
     - 0
     - not timed
     - not routed
     - not run
     - 148.500 by 118.800 um, 52.62%
   * - 833 ps, fixed outline, brick control region, placement margin
       (Closure at 833 ps)
     - sign-off, SIGNOFF PASS
     - +20.5 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 2,957, cleared by detailed route
     - 0 router, 0 deck
     - 17,563 um2, 63.6%
   * - release 1.1, clean checkout of a06953a (Whole sign-off runs)
     - sign-off with the release bars, SIGNOFF PASS, same DEF as the closure
       run
     - +20.5 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 2,957, cleared by detailed route
     - 0 router, 0 deck
     - 17,563 um2, 63.6%
   * - 1.1 layout with the placer reading the router's adjustments (Power
       recovery and clean global route)
     - global route, stopped on overflow
     - not timed
     - not timed
     - not timed
     - 2,201 tracks
     - not run
     - 17,563 um2
   * - bank 0 facing the logic, attempt 1 of the power recovery (Power
       recovery and clean global route)
     - sign-off power and slack, route stop bypassed
     - +37.1 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 28 tracks
     - 0 router
     - 17,563 um2
   * - and the scan chains stitched by area, attempt 2 (Power recovery and
       clean global route)
     - sign-off power and slack, route stop bypassed
     - +27.5 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 1 track
     - 0 router
     - 17,563 um2
   * - and the radix-4 weight recode, attempt 3 (Power recovery and clean
       global route)
     - sign-off power and slack, route stop bypassed
     - +25.0 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 3 tracks
     - 0 router
     - 17,563 um2
   * - bank M6 at twice the pitch, M6 straps 0.160 um (Power recovery and
       clean global route)
     - sign-off, failed ir (2.003% VSS), goals and record
     - +28.9 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0 router, 0 deck
     - 17,563 um2, 63.0%
   * - and VSS straps on M9 added after routing, the release 1.2 layout (Power
       recovery and clean global route)
     - sign-off, every check passed but the power goal (listed open) and the
       views committed before the run
     - +29.2 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0 router, 0 deck
     - 17,563 um2, 62.8%
   * - A1: spare groups and the M9 grid of both rails (Spare cells and
       routing headroom)
     - route stage, stopped on overflow after the repair
     - +19.4
     - 0
     - +6.6
     - 0 first, 8 after the repair, probe 133
     - not run
     - 17,563 um2
   * - A2: and the placer's routability target at 0.92 (Spare cells and
       routing headroom)
     - route stage, stopped on overflow after the repair
     - +8.7
     - 0
     - +7.9
     - 0 first, 4 after the repair, probe 169
     - not run
     - 17,563 um2
   * - A3: A1 with the band between the bank rows at 50% (Spare cells and
       routing headroom)
     - route stage, stopped on overflow after the repair
     - -5.4
     - not kept
     - +7.1
     - 66 first, 63 after the repair, probe 2,668
     - not run
     - 17,563 um2
   * - A4: A1 with the post-tree stitch in columns (Spare cells and routing
       headroom)
     - route stage, stopped on overflow after the repair
     - +14.2
     - 0
     - +7.7
     - 1 first, 5 after the repair, probe 58
     - not run
     - 17,563 um2
   * - A5: both stitches in columns, the release 1.3 layout (Spare cells and
       routing headroom)
     - sign-off, open only the two tool rows for the spare flops
     - +35.8 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0 first, 0 after the repair, probe 0
     - 0 router, 0 deck
     - 17,563 um2, 63.3%
   * - metal-only ECO rehearsal on the 1.3 base, not released (Metal-only
       ECO rehearsal)
     - sign-off of the ECO configuration, open only the two tool rows;
       frozen passed (0 cells added or moved, 13 nets rerouted)
     - +35.8 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0 in the incremental route
     - 0 router, 0 deck
     - 17,563 um2, 63.3%
   * - saturation patch, trials A to H on the patched, unrouted netlist
       (Saturation status)
     - the sign-off's logic checks only; H taken
     - not run
     - not run
     - not run
     - not routed
     - not run
     - 17,563 um2
   * - saturation patch with lane 0 bank 2's flag in group c5r3 (Saturation
       status)
     - ECO stage, flow timing; the project's layout checks passed
     - +13.4
     - 0
     - +7.7
     - 0 in the incremental route, probe 1
     - 0 router
     - 17,563 um2
   * - saturation patch, the release 1.4 layout (Saturation status)
     - sign-off, open only the two tool rows for the unused spare flops;
       frozen passed (0 cells added or moved, 124 nets rerouted)
     - +34.4 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0 in the incremental route, probe 0
     - 0 router, 0 deck
     - 17,563 um2, 63.3%
   * - full-layer build of the 1.4 RTL, not released (Saturation status)
     - sign-off of the full configuration; fails record (no rows), the two
       tool rows open
     - +33.3 (sign-off)
     - 0
     - +7.6 (sign-off)
     - not read
     - 0 router, 0 deck
     - 17,563 um2, 63.1%
   * - full-layer build of the 1.4 RTL with the route-stage estimates of
       the extraction rules, chains as in 1.4 (Hold cells in release 1.5)
     - finish, flow timing; 665 functional hold cells against 792
     - +14.3
     - 0
     - +7.7
     - 0 at the first route and after the repair
     - not run
     - 17,563 um2
   * - tree settings, stitch after timing-driven placement and repair
       variants, not taken (Hold cells in release 1.5)
     - clock tree stage or finish, flow timing; judged by hold ends under
       12 ps and functional hold cells
     - not read
     - not read
     - not read
     - 0
     - not run
     - 17,563 um2
   * - release 1.5 layout, no chain ending on a spare flop, estimates of
       the extraction rules (Release 1.5)
     - sign-off, open only the two tool rows for the unused spare flops;
       612 functional hold cells
     - +18.8 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0 at the first route, 0 after the repair, probe 0 (1 at + 0.10)
     - 0 router, 0 deck
     - 17,563 um2, 63.1%
   * - tall slot, first floorplans: pins over the whole south edge, lane
       registers held to their halves or to seed regions, pins beside the
       clock corner (plan, section Derivative for a tall slot)
     - placement, flow timing; one try stopped at placement (regions over
       full)
     - -205 to +44 (placement)
     - not read
     - not read
     - not run
     - not run
     - 17,570 um2
   * - tall slot, leaf clusters of the tree and the route stage's hold
       repair (Hold cells in release 1.6)
     - finish, flow timing; judged by functional hold cells and the
       headroom probe
     - +15.0 to +32.7
     - 0
     - +5.6 to +8.8
     - 0 after the repair; one try 1 at the first route, two 1 and 5 in the
       probe
     - not run
     - 17,570 um2
   * - release 1.6 derivative, tall slot, leaf clusters of 32 within 50 um
       (Release 1.6)
     - sign-off, open only the two tool rows for the unused spare flops;
       760 functional hold cells
     - +30.6 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0 at the first route, 0 after the repair, probe 0 (0 at + 0.10)
     - 0 router, 0 deck
     - 17,570 um2, 63.4%
   * - 1.7 first layouts on the frozen pins, before the hold repair change
       (Hold cells in release 1.7)
     - finish; 1,077 (wide) and 945 (tall) functional hold cells
     - +21.0, +44.0
     - 0
     - +8.7, +3.7
     - 0 at the first route and after the repair
     - not run
     - 17,563 and 17,570 um2
   * - 1.7 wide slot, hold repair of missed ends and port guard (Release 1.7)
     - sign-off, open only the two tool rows; 269 functional hold cells
     - +11.2 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0 at the first route, 0 after the repair, probe 0 (20 at + 0.10)
     - 0 router, 0 deck
     - 17,563 um2
   * - 1.7 tall slot, leaf clusters of 24 within 50 um, 10 ps scan bins,
       threshold-voltage recovery at 40 ps (Power in release 1.7, Release 1.7)
     - sign-off, open only the two tool rows; 189 functional hold cells;
       84.38 mW
     - +41.6 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0 at the first route, 0 after the repair, probe 0 (3 at + 0.10)
     - 0 router, 0 deck
     - 17,570 um2
   * - 1.7 wide slot traced against a rebuild of 1.5, with trials of the tree's
       skew target and the threshold-voltage recovery (Wide slot of release 1.7
       against release 1.5)
     - finish and the sign-off's power alone; 1.5 rebuilt to 68ba2d8b...
     - +15.49 (1.5), +17.58 (1.7), +12.31 (skew 44 ps), +17.59 (recovery at
       40 ps)
     - 0
     - +7.51 (1.5), +5.12 in the other three
     - probe at + 0.10: 1 (1.5), 20 (1.7), 27 (skew 44 ps); skew 48 ps and
       clusters within 50 um stopped with 1 at the first route
     - not run
     - 17,563 um2
   * - 1.7.1 tall slot, spare enables tied high, settings of 1.7 (Tall slot of
       release 1.7.1)
     - finish, sign-off's power and slack alone; 1b004bea...
     - +31.1 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 0 at the first route, probe 1 (15 at + 0.10)
     - not run
     - 17,570 um2
   * - 1.7.1 tall slot, pins left out of the first placement, and three
       routing corridors along the sum outputs (Tall slot of release 1.7.1)
     - finish, sign-off's power and slack alone; 84.84, 84.29 (cap 58%),
       84.70 (cap 55%) and 84.81 mW (cap 50% over part of the height)
     - +23.0, +30.5, +30.9, +27.7 (sign-off)
     - 0
     - +1.9, +3.7, +3.4, +2.1 (sign-off)
     - probe 0 in all four; at + 0.10 69, 2, 0 and 35
     - not run
     - 17,570 um2
   * - 1.7.1 wide slot, spare enables tied high, pins left out of the first
       placement, threshold-voltage recovery at 40 ps (Release 1.7.1)
     - sign-off, SIGNOFF PASS; 180 functional hold cells; 84.06 mW
     - +20.4 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0 at the first route, 0 after the repair, probe 0 (1 at + 0.10)
     - 0 router, 0 deck
     - 17,563 um2
   * - 1.7.1 tall slot, spare enables tied high, corridor capped at 58%
       (Release 1.7.1)
     - sign-off, SIGNOFF PASS; 151 functional hold cells; 84.29 mW
     - +30.5 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0 at the first route, 0 after the repair, probe 0 (2 at + 0.10)
     - 0 router, 0 deck
     - 17,570 um2
   * - 1.7.2 tall slot on the repaired register port's netlist: the density
       cap and the pins of 1.7.1, without the cap, without the pins, without
       both, and the tree's buffers up to BUFx12f (Tall slot of release
       1.7.2)
     - finish, sign-off's power and slack alone; 84.90, 84.84, 84.66, 84.24
       (taken) and 84.30 mW
     - +25.9, +31.8, +35.8, +27.9, +24.9 (sign-off)
     - 0
     - +2.8, +2.1, +3.6, +3.3, +2.5 (sign-off)
     - probe 8, 1, 2, 0 and 1 (116, 11, 22, 33 and 32 at + 0.10)
     - not run
     - 17,570 um2
   * - 1.7.2 wide slot, register port repaired, settings of 1.7.1 (Release
       1.7.2)
     - sign-off, SIGNOFF PASS; 267 functional hold cells; 83.88 mW
     - +9.3 (sign-off)
     - 0
     - +2.6 (sign-off)
     - 0 at the first route, 0 after the repair, probe 0 (0 at + 0.10)
     - 0 router, 0 deck
     - 17,563 um2
   * - 1.7.2 tall slot, register port repaired, no density cap, pins left
       out of the first placement (Release 1.7.2)
     - sign-off, SIGNOFF PASS; 254 functional hold cells; 84.24 mW
     - +27.9 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0 at the first route, 0 after the repair, probe 0 (33 at + 0.10)
     - 0 router, 0 deck
     - 17,570 um2
