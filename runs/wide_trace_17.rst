Wide slot of release 1.7 against release 1.5
============================================

Release 1.7 lays the wide slot out again on the pins of the 1.5 abstract, with the same netlist
(sha256 314588d3...) and 1.5's leaf clusters, scan bins and margins. Only the hold repairs
changed: they pad the ends that miss the margin alone, and the input ports get 10 ps more (run
record Hold cells in release 1.7). Against release 1.5 the layout spends 0.73 mW more in the
clock network, takes SLVT on 8.8% of the cells against 5.8%, and leaves 20 tracks of overflow
in the headroom probe at + 0.10 against 1. The release notes list the three as not traced. Each
was traced on the databases of every stage of both layouts, and the section Fixes in release
1.7.1 gives what changed in the flow and what the new layout gives.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What was run
   * - 1.5 layout
     - A fresh clone of commit 5031079 (``/work/h15``) with its build folder a link to the empty
       ``/var/cache/orillia/h15build``, ``make finish``, 2 min 9 s, exit 0. The final DEF has
       sha256 68ba2d8b..., that of the 1.5 release.
   * - 1.5 power
     - ``signoff run /var/cache/orillia/h15_power.toml --only power --out
       /var/cache/orillia/h15power`` from the clone's root, with a configuration that names the
       clone's netlist and final DEF: ``PASS power 4 of 4 items passed``,
       ``power_mw=83.655``, the figure of the 1.5 release.
   * - 1.7 layout
     - The release build of commit b3563d2 as copied to ``build/r17_wide`` (final DEF sha256
       b0f15fea...) and its sign-off in ``build/r17_signoff/projector`` (84.414 mW).
   * - probes
     - ``scripts/headroom_probe.tcl`` with ``PROBE_OFFSET=0.10`` on each final database, from the
       root of each commit. The script, the layer settings and the bank edges are the same in
       both commits.
   * - trials
     - Stages of the flow of b3563d2 run again in ``/var/cache/orillia/trace`` from
       ``build/r17_wide/3_place.odb`` (tree variants) or ``5_route.odb`` (threshold-voltage
       recovery). Each trial that finished had its own ``--only power`` run, configuration
       and output folder. Rerun without a change, both starting points gave b0f15fea... again.

The counts come from scripts written for this trace, which are not committed: a walk of the clock nets from
each clock port, the cell flavours of every stage by instance name, the worst setup path through
each SLVT cell (``find_timing_paths -through``) sorted by the endpoint families of
``scripts/path_groups.py``, and the routed wire of the final DEFs clipped to tiles.
``scripts/power_groups.py`` and ``scripts/wire_classes.tcl`` ran as committed.

Clock network
-------------

The tree builder made 79 more clock buffers on the 1.7 placement, with the same leaf clusters
(24 registers within 40 um), the same skew target of 40 ps and the same trunk. Its lines at the
tree stage, 1.5 first::

    [INFO CTS-0018]     Created 1046 clock buffers.
    [INFO CTS-0017]     Max level of the clock tree: 8.
    [INFO CTS-0100]  Leaf buffers 949
    [INFO CTS-0901]  Latency 247.2 - 266.7 ps, skew 19.5 ps, largest slew at a register 40.2 ps, wire 45076 um

    [INFO CTS-0018]     Created 1125 clock buffers.
    [INFO CTS-0017]     Max level of the clock tree: 10.
    [INFO CTS-0100]  Leaf buffers 971
    [INFO CTS-0901]  Latency 257.8 - 281.3 ps, skew 23.6 ps, largest slew at a register 40.2 ps, wire 44233 um

No later stage adds or removes a clock buffer, so the final layouts keep the difference (1,057
against 1,136 with the trunk and the 8 buffers of ``cfg_clk``).

The gated branches are not the cause. The 232 clock gates sit as close to their registers as in
1.5 (6.5 um against 6.0 um from a gate to the centroid of its registers, on average), 61 of them
drive registers directly and 171 through buffers in both, and below the gates there are 16
buffers fewer. The growth is in the part of the tree between the trunk and the clock gates and
the 247 registers that no gate controls. There the builder made 285 buffers against 190, 111 of
them with a single load against 49, and put the gates one or two levels deeper. These
single-load buffers delay the branches that would arrive early, so the tree balances at a later
insertion. At the tree stage the mean arrival at the clock pins at SS is 287.7 ps against 271.3
ps.

The clock wire did not grow: the routed clock nets hold 45.1 mm against 45.7 mm (``make
wire-classes`` counts 45.3 against 45.9 mm). Of the 0.74 mW, 0.55 mW is internal power of the
clock cells and 0.18 mW is switching of the clock nets. By part of the tree, from the sign-off's
per-instance table:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Part of the ``clk`` network, final layout
     - Cells, 1.5
     - Cells, 1.7
     - mW, 1.5
     - mW, 1.7
     - Change, mW
   * - trunk
     - 3
     - 3
     - 0.064
     - 0.064
     - 0.000
   * - buffers above the gates, not leaves
     - 151
     - 245
     - 1.659
     - 2.130
     - +0.471
   * - leaf buffers above the gates
     - 39
     - 40
     - 0.244
     - 0.264
     - +0.020
   * - buffers inside gated branches, not leaves
     - 73
     - 57
     - 0.020
     - 0.013
     - -0.007
   * - leaf buffers inside gated branches
     - 783
     - 783
     - 2.626
     - 2.780
     - +0.154
   * - clock gates
     - 232
     - 232
     - 1.088
     - 1.187
     - +0.099
   * - ``cfg_clk`` buffers and gates
     - 10
     - 10
     - 0.006
     - 0.007
     - +0.001
   * - all (sign-off ``clock_power_mw`` 5.696 and 6.432)
     - 1,291
     - 1,370
     - 5.707
     - 6.443
     - +0.736

Two thirds of the change is the 94 extra buffers above the gates. The leaf buffers of the gated
branches are as many as in 1.5 but larger (204 BUFx12f against 101, 524 BUFx6f against 578), and
87 of the clock gates are ICGx8DC in SLVT against 47. The sign-off's power groups
(``scripts/power_groups.py``, mW and pJ a cycle)::

    group                              1.5                   1.7
                      cells     mW      pJ  cells     mW      pJ
    clock tree         1057   4.62    3.85   1136   5.26    4.38
    clock gates         234   1.09    0.91    234   1.19    0.99
    registers         11219  10.82    9.01  11219  10.93    9.10
    combinational     27944   8.69    7.24  28052   8.84    7.36
    repair buffers     3821   2.81    2.34   3562   2.76    2.30
    hold cells         3074   0.46    0.38   1515   0.27    0.23

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Clock figure
     - 1.5
     - 1.7
   * - clock buffers made by the builder (tree stage)
     - 1,046
     - 1,125
   * - levels; path depth
     - 8; 7 to 8
     - 10; 7 to 10
   * - buffers above the gates; of them with one load
     - 190; 49
     - 285; 111
   * - buffers inside gated branches
     - 856
     - 840
   * - clock gates by level
     - 1, 30, 140, 61 at levels 5 to 8
     - 1, 22, 41, 101, 64, 3 at levels 5 to 10
   * - registers on a clock gate directly
     - 204
     - 240
   * - clock wire, builder's estimate; routed
     - 45.1 mm; 45.7 mm
     - 44.2 mm; 45.1 mm
   * - ``cfg_clk`` wire, routed
     - 0.11 mm
     - 0.26 mm
   * - mean clock arrival at SS, tree stage; insertion, clock tree check
     - 271.3 ps; 293.1 ps
     - 287.7 ps; 303.2 ps
   * - clock power, sign-off
     - 5.696 mW
     - 6.432 mW

Buffers of ``clk`` by level from the port at the tree stage (above the gates, inside gated
branches; levels 1 to 3 are the trunk):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Release
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9 and 10
   * - 1.5
     - 6, 0
     - 25, 0
     - 76, 2
     - 44, 84
     - 39, 770
     - none
   * - 1.7
     - 6, 0
     - 26, 0
     - 61, 2
     - 67, 56
     - 79, 395
     - 46, 387

On the final layouts, above the gates, 1.5 has 94 BUFx6f, 47 BUFx12f, 46 BUFx4 and 3 BUFx8, and
1.7 has 155 BUFx6f, 53 BUFx12f, 66 BUFx4, 6 BUFx8 and 5 BUFx16f.

No fault was found in the flow. The figure follows the tree builder's topology on the 1.7
placement. Three variants of the tree were run from the 1.7 placement through the finish stage.
``-max_skew`` 48 ps made 1,076 buffers at 8 levels, and leaf clusters of 24 within 50 um made
987. Both stopped at the route stage's first global route with 1 track of overflow, in lane 1's
bank channel at (107.2, 79.2) and in the northwest spot of the probe at (19.4, 67.8).
``-max_skew`` 44 ps finished. It saves 0.33 mW in the clock network but costs setup slack and
headroom:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Tree on the 1.7 placement
     - as released, 40 ps
     - ``-max_skew`` 44 ps
   * - clock buffers made by the builder; levels
     - 1,125; 10
     - 1,102; 9
   * - clock tree check at SS, insertion and skew
     - 303.2 ps, 35.3 ps
     - 306.8 ps, 40.8 ps
   * - flow setup at SS; hold at FF (finish stage)
     - +17.58 ps; +5.12 ps
     - +12.31 ps; +5.12 ps
   * - hold cells; functional hold cells
     - 1,471; 269
     - 1,243; 192
   * - probe at + 0.05; at + 0.10
     - none; 20 tracks
     - none; 27 tracks
   * - workload power; clock (``--only power``)
     - 84.414 mW; 6.432 mW
     - 83.931 mW; 6.102 mW

SLVT share
----------

Synthesis gives both layouts the same 2,908 SLVT cells. The stages change them as follows, with
logic, buffers and inverters, flops and clock gates in parentheses:

.. list-table::
   :header-rows: 1
   :widths: 28 26 10 26 10

   * - Stage
     - SLVT, 1.5
     - Share
     - SLVT, 1.7
     - Share
   * - synthesis
     - 2,908 (2,701; 207; 0)
     - 7.4%
     - 2,908 (2,701; 207; 0)
     - 7.4%
   * - placement (``3_place``)
     - 3,907 (3,312; 595; 0)
     - 8.9%
     - 4,441 (3,841; 600; 0)
     - 10.2%
   * - clock tree stage (``4_cts``)
     - 3,485 (3,085; 310; 90)
     - 7.6%
     - 4,001 (3,397; 497; 107)
     - 8.8%
   * - route stage (``5_route``)
     - 2,725 (2,489; 146; 90)
     - 5.8%
     - 4,002 (3,398; 497; 107)
     - 8.8%
   * - ECO stage and final
     - 2,729 of 47,349 cells
     - 5.8%
     - 4,002 of 45,718 cells
     - 8.8%

Of the 1,273 more SLVT cells, the route stage accounts for 761 and placement for 534. The route
stage's setup repair starts with a step that sizes all cells together, for slack and area. In
1.5 that step was kept, and with it 1,378 cells changed flavour (``RSZ-0051`` below) as a side
effect on paths that met. Over the whole stage 943 SLVT cells went back to LVT and 183 the other
way, a net 760 of which 164 are flops. In 1.7 the same step was taken back
(row ``1sx``), because it left lane 1's ``u_tree.total[43]`` 0.16 ps below the worst slack it
started from, and a step that changes a few cells closed the one failing endpoint instead. The
route logs, 1.5 first::

       1s |       0 |    1462 |        0 |      0 |    44 |    +0.0% |    9.165 |        0.0 |      0 | u_cfg_port.segments\[31\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 2466 instances: 544 up, 0 up match, 544 down, 1378 VT

      1sx |       0 |       0 |        0 |      0 |     0 |    +0.0% |    4.564 |       -5.9 |      2 | u_lane1.u_tree.total\[43\]$_DFF_P_/D
      31c |       0 |       2 |        0 |      0 |     0 |    +0.0% |    9.165 |        0.0 |      0 | u_brick_port.buffer_count\[2\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT

Both runs started with the same endpoint below the 5 ps margin, ``u_brick_port.in_ready`` (3.2
ps in 1.5, 4.7 ps in 1.7). The recovery in 1.5 was therefore not a setting of the flow but the
outcome of one accepted step.

At placement the timing-driven placement's rebuffering and the setup repair at its 35 ps margin
left 529 more SLVT logic cells in 1.7 (rebuffer cells +280, cells sized up from LVT +155,
synthesized SLVT cells kept +105). At the end of that stage no SLVT cell of either layout lies on
a path below 43 ps at SS on the placement estimates, and the cells spread over every endpoint
family, with the stepper weights and the sum tree first in both. The clock tree stage's repair
took back about as many cells in both (422 and 440), but in 1.7 it kept 187 more SLVT flops, 198
of the final 497 on the multiplier rows.

Nothing showed that the pins, the port hold guard or the hold repair option chose SLVT cells.
The pins are the same in both layouts, the hold cells are LVT, and the SLVT cells lie on paths of
every family. The hold repair option leaves 1,631 fewer cells in the layout (1,428 of them hold
cells), which moves the share from 8.5% to 8.8%. Whether the guard's hold cells on the brick
port paths changed the outcome of the route stage's first step was not tested. On the final
layouts:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - SLVT cells, final layout
     - 1.5
     - 1.7
   * - logic, buffers and inverters
     - 2,493
     - 3,398
   * - flops (multiplier rows; other bank pipe registers; steppers)
     - 146 (17; 60; 52)
     - 497 (198; 156; 103)
   * - clock gates
     - 90
     - 107
   * - logic by worst setup slack at SS: below 40 ps; 80 ps and more
     - 138; 872
     - 310; 1,955
   * - logic by endpoint family: stepper weights; sum tree; multiplier rows
     - 914; 649; 149
     - 962; 773; 382
   * - logic south of the centre line, west of the banks
     - 1,104
     - 1,878

The flow's threshold-voltage recovery, which the tall slot runs at 40 ps, was tried on the 1.7
wide layout. The ECO and finish stages ran again from ``build/r17_wide/5_route.odb`` with the
wide slot's settings and ``vt_recovery_slack`` 40::

    eco: 2359 of 3398 SLVT cells to LVT, slow setup wns 17.5875244140625 hold wns 18.292984008789062
    finish: slow  setup wns    17.59 tns       0.00  hold wns    18.29 tns       0.00
    finish: fast  setup wns   161.91 tns       0.00  hold wns     5.12 tns       0.00
    SLVT share: 3.6% (at most 28% allowed)

Its ``--only power`` run read 84.277 mW against 84.414 mW, with 0.134 mW less in the logic,
0.019 mW less leakage and the clock unchanged. The routed nets of the DEF are the same as in
b0f15fea..., so the probe and the clock tree are too.

Headroom probe at + 0.10
------------------------

Both probes reproduce the recorded figures::

    headroom: 1 tracks of overflow on 1 gcell edges, adjustments M2 0.40, M3 0.30, M4-M7 0.20 (flow + 0.10), 52065 nets unrouted first, build/projector/6_final.odb
    headroom: 20 tracks of overflow on 20 gcell edges, adjustments M2 0.40, M3 0.30, M4-M7 0.20 (flow + 0.10), 50433 nets unrouted first, /work/main/build/r17_wide/6_final.odb

The 1.5 track is a horizontal edge at (102.6, 62.7) on the centre line, in the channel between
banks 1 and 2. Of the 20 tracks of 1.7, three lie in the same channels: two vertical edges at
(110.6, 51) in lane 0's channel and one at (104.3, 79.8) in lane 1's, among the read data nets of
lane 1's bank 1 and the nets of bank input hold cells. The other 17 are vertical edges in one spot
in the northwest, at x 15 to 32 um and y 66 to 82 um, where 1.5 has none. No pin or bank lies in
that spot. The west pins are 15 um away, and spare group ``c0r2`` touches its west side at x 14
um, both where 1.5 has them.

What changed there is the placement. The 1.7 placement gathers the register-heavy units into the
two scan columns at x 20 to 38 um, north of the centre line, and the placement stage already has
them there. The sum output FIFO, which 1.5 spread along the west edge at x 8 um (centroid at
y 56 um), sits around x 18 um and y 92 um, about 50 um north of the top of its pins at y 14 to 44
um. The descriptor
queues, both lanes' contexts and the register port moved there too, while lane 1's bank pipes
and stepper moved out. After the tree the chains are stitched again in these columns, back and
forth by clock leaf, so the scan links of these registers run vertically through the spot.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Northwest spot of the probe
     - 1.5
     - 1.7
   * - overflow at + 0.10
     - none
     - 17 tracks
   * - flops, clock gates, clock buffers at x 20 to 38, y 59 to 110 um
     - 370, 5, 19
     - 960, 8, 109
   * - units of those flops
     - lane 1's bank pipes 0 and 3 (191), stepper (33), contexts (43), descriptor queues (48)
     - descriptor queues (468), sum FIFO (197), contexts (221), register port (35)
   * - routed vertical wire at x 14 to 33, y 65 to 83 um
     - 8.3 mm
     - 13.9 mm
   * - of it scan and hold nets; other signals; clock
     - 3.9; 3.6; 0.8 mm
     - 7.0; 5.4; 1.5 mm
   * - nets over the overflow edges: scan links; logic; clock; hold cells
     - one edge: 2; 8; 2; 1
     - 195; 190; 23; 12

Over the whole die the vertical wire is the same in both (310.1 and 311.8 mm), and so are scan
and hold wire together (211.3 and 212.0 mm), because 1.5's hold cells split many scan links into
a hold net and a scan net. In 1.7 the two columns carry 19.5 mm more vertical wire between y 45
and 118 um, 0.4 to 2.0 mm more in each 9 by 9 um tile, and most other tiles carry less. Of the
19.5 mm, scan links carry 12.8 mm, other signals 3.9 mm and clock nets 3.0 mm. The sum FIFO's 64
output paths also grow, from 35 to 60 um of wire each on average, down the west edge at x 2 to 6
um.

No fault was found in the probe or the route settings. The figure follows the 1.7 placement,
whose first global placement now starts from the fixed pins, and it marks thin headroom: two of
the tree variants of the section Clock network failed the first route by 1 track, one of them in
this spot, and the variant at 44 ps leaves 27 tracks in the probe.

Fixes in release 1.7.1
----------------------

Two settings of the flow follow from the trace. Release 1.7.1 lays both slots out again with
them, and with the spare groups' clock gate enables on a tie-high cell, which changes the
placement as well.

* The first global placement leaves the fixed pins out (``first_place_skip_io``, 1 in
  ``flow/settings.tcl``), as it did in 1.5, where the pins were not yet fixed. It addresses the
  northwest spot of the probe: the sum output FIFO's registers now sit beside their pins on the
  west edge (centroid at x 14.7 um, y 32.7 um, against about x 18 um, y 92 um in 1.7), and the
  tree builder makes fewer buffers on this placement. The tall slot keeps its pins in the first
  placement (``first_place_skip_io 0`` in ``flow/slots/tall.tcl``): left out, its layout drew
  more than the power goal and overflowed the probe (run record Tall slot of release 1.7.1).
* SLVT cells with 40 ps of setup slack to spare go back to LVT after the ECO stage
  (``vt_recovery_slack 40.0`` in ``flow/slots/wide.tcl``, as the tall slot has had since 1.7), so
  the SLVT share no longer follows whether the route stage keeps its first setup repair.

Both settings are slot settings whose other value gives the slot's layout without them, by hash
(design review, finding J3). With no routing corridor and ``first_place_skip_io 0``, the tall
slot's flow of release 1.7.1 gave the same final DEF (sha256 1b004bea...) as the same flow with
``flow/place.tcl`` and ``flow/regions.tcl`` as in release 1.7, and the wide slot's final DEF stayed at
cf8d79cf... when the routing corridor code of the tall slot entered the shared files.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Wide slot
     - 1.5
     - 1.7
     - 1.7.1
   * - clock buffers made by the builder; levels (tree stage)
     - 1,046; 8
     - 1,125; 10
     - 1,012; 9
   * - clock tree cells on the final layout (power groups)
     - 1,057
     - 1,136
     - 1,028
   * - clock power, sign-off (``clock_power_mw``)
     - 5.696 mW
     - 6.432 mW
     - 5.853 mW
   * - workload power, sign-off
     - 83.66 mW
     - 84.41 mW
     - 84.06 mW
   * - SLVT share at placement; final
     - 8.9%; 5.8%
     - 10.2%; 8.8%
     - 8.7%; 2.6%
   * - headroom probe at + 0.05; at + 0.10
     - none; 1 track
     - none; 20 tracks
     - none; 1 track
   * - routed wire, sign-off
     - 518.7 mm
     - 508.7 mm
     - 527.1 mm
   * - setup at SS; hold at FF, sign-off
     - +18.8 ps; +7.3 ps
     - +11.2 ps; +2.8 ps
     - +20.4 ps; +2.7 ps
   * - clock insertion and skew at SS (project check)
     - 293.1 ps, 36.4 ps
     - 303.2 ps, 35.3 ps
     - 314.6 ps, 47.9 ps

The 1.7.1 column is the work-tree build of release 1.7.1 (final DEF sha256 cf8d79cf...), its
sign-off and ``make signoff-slot``'s checks (run record Release 1.7.1). In the SLVT row the
placement share is the flow's cells of ``3_place`` by flavour, counted by a script written for
this record; the stages after it hold 3,241 (tree), 2,919 (route) and 1,215 (ECO stage and final)
SLVT cells of 45,907.

Two figures moved the wrong way. The routed wire grew by 18.4 mm. By ``make wire-classes`` on
the 1.7 layout (rebuilt from commit b3563d2 in ``/work/r17``) and on the 1.7.1 layout, in mm:
other signal nets 221.1 and 240.3, scan 194.9 and 194.5, hold-cell nets 17.1 and 20.8, clock 45.3
and 45.6, bank nets 20.6 and 17.7, port nets 10.2 and 9.0 (509.3 and 527.8 in all). The growth is
in the logic's own nets, on a placement that no longer starts from the pins; which nets grew was
not traced. The clock tree check reads 11.4
ps more insertion and 12.6 ps more skew than in 1.7, with the latest arrival at a descriptor queue
register (``u_ray_input.g_queue[0].g_entry[4].stored[111]``); the tree stage's own estimate
spans 257.9 to 282.4 ps, as in 1.7 (257.8 to 281.3 ps), so the difference arises in the routed
clock nets, which were not traced. Both stay within their limits (350 ps and 80 ps).

What was not checked
--------------------

* The trials ran the flow and the power check only. Their sign-off timing, views, top-level
  check, ECO base and other project checks were not run, and the variants with ``-max_skew`` 48
  ps and with clusters within 50 um stopped at the route stage.
* No project check ran on the 1.5 rebuild besides the probe. Its clock tree check figure (293.1
  ps) is that of the release notes.
* Why the placer puts the sum output FIFO about 50 um north of its pins was not traced, and no
  placement region was tried for it.
* Whether the port guard's hold cells on the brick port paths decided the route stage's first
  step in 1.7 was not tested.
* The router ends its rounds after the sixth in both probes, with 1 and 20 tracks left. Why it
  stops with 94 rounds to spare was not traced.
* The route stage's detailed routing ran on 8 threads, as the flow sets it, in the 1.5 rebuild
  and in the trials.
