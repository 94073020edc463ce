Metal-only ECO rehearsal
========================

The rehearsal shows that a metal-only change can be made on the base layers
of release 1.3 and signed off. It is recorded and not released. The patch
is functionally neutral: it puts spare buffers and a spare inverter pair
into existing nets in regions far apart, so that every step of a real
change runs without changing what the block does.

The patch
---------

``eco/rehearsal.patch`` disconnects a load from its net, connects it to the
output of one spare or a pair, and connects the spare's input, cut from its
tie net, to the original net. Each load was chosen with setup slack to
spare on the base and each spare from the nearest group.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Region
     - Load (net)
     - Spare
   * - beside the banks, lane 1 bank 2 pipe
     - ``u_lane1.u_bank2.m2_voxel[10]`` D (``_41067_``)
     - ``spare_c4r2_bufx4_0``
   * - lane 0 datapath, multiplier row
     - ``u_lane0.u_bank3.u_mul.sum_row[0]`` D (``_17194_``)
     - ``spare_c2r1_invx2_0`` and ``_1`` in series
   * - west port, ray data
     - ``_69731_`` B2 (``net229``, after the port buffer)
     - ``spare_c0r2_bufx4_0``
   * - north port, brick input valid
     - ``_71150_`` B (``net130``, after the port buffer)
     - ``spare_c2r3_bufx4_0``

The run
-------

A fresh clone of commit 7cead4c (tag ``v1.3``) beside the project, with an
empty build folder and an empty home folder, first ran ``make signoff``
(the release run, see the README). In the same clone, ``make metal-eco``
checked the base DEF against ``eco/base_layers.sha256`` (``PASS base``),
ran the stage and wrote the GDS, then ``signoff run
signoff/projector_eco.toml --record --out build/signoff_eco`` judged the
rehearsal layout, and ``make check-eco-clock-tree check-eco-floorplan``
ran the project's checks on it. The three took 20 minutes.

From the stage's log (``build/eco/rehearsal/metal_eco.log``)::

    eco: patch eco/rehearsal.patch accepted, 28 changes on 13 nets
    eco: 13 nets routed again
    eco: global route without overflow
    eco: detailed route left 0 violations
    eco: 99610 instances and 862 shapes on V7 to M9 unchanged
    eco: wires changed on 13 patch nets, 0 clock nets and 0 other signal nets
    eco: routing check of the ECO database 0 violations

The router moved no wire of a clock net and no other signal net; the 13
nets are the four original nets, the five new ones and the four tie nets
that the spare inputs left.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (release run)
     - Rehearsal
   * - sign-off verdict
     - OPEN, equiv and constrained under their tool rows
     - OPEN, equiv and constrained under the same rows
   * - frozen: cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0 (10 of 10 items passed)
   * - frozen: nets rerouted
     - not applicable
     - 13
   * - incremental global route
     - not applicable
     - no overflow
   * - worst setup (SS) and hold (FF), sign-off
     - +35.8 ps, +7.6 ps
     - +35.8 ps, +7.6 ps
   * - clock insertion and skew at SS, the project's check
     - 297.6 ps, 43.2 ps
     - 297.6 ps, 43.2 ps
   * - DRC and router markers
     - 0, 0
     - 0, 0
   * - workload power
     - 84.23 mW
     - 84.23 mW
   * - final floorplan check (chains, pins, layers)
     - 46 passed
     - 46 passed

The moved loads lost setup slack and gained hold slack as the inserted
cells' delay suggests (the stage's own report, worst of both corners):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - Setup slack (ps)
     - Hold slack (ps)
   * - bank 2 pipe register
     - 686.5 to 654.3
     - 21.0 to 36.8
   * - multiplier row
     - 537.4 to 488.9
     - 68.3 to 88.2
   * - west port
     - 224.0 to 184.1
     - 22.7 to 41.4
   * - north port
     - 138.9 to 94.9
     - 25.5 to 46.3

The sign-off ran every group, the decks and the goals included, with
``[frozen]`` keeping base layers, clock tree, pins, pin order, outline and
ports, and freezing V7, M8, V8 and M9. ``runs/signoff.csv`` holds the
rehearsal's figures under ``projector-eco`` from this run; the record check
had nothing to compare against before it.

What failed or was not checked
------------------------------

* The two open checks are those of the base, under the same ``tool:`` rows
  of ``signoff/pending``, which cover both configurations.
* The stage counts every net on a scan input as a scan net and refuses to
  touch it, 12,299 nets in all. Most flop outputs feed their chain's next
  scan input as well as logic, so a patch cannot add a load to such a net
  without first moving the scan link. The rehearsal's nets were chosen
  around that.
* The stage lifts dont_touch from the spare cells and tie nets that the
  patch names for the change and sets it again afterwards.
* The clock wires were not held as special wires; the stage's report and
  the clock-tree check show that none moved.

Rehearsal on the 1.5 base
-------------------------

Release 1.5 is a full-layer build, and the stage takes its final layout as
the base (``eco/base_layers.sha256``, sha256 68ba2d8b...). The rehearsal
patch does what it did on 1.3, in the same regions and with the same
spares, on the nets of the new base:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Region
     - Load (net)
     - Spare
   * - beside the banks, lane 1 bank 2 pipe
     - ``u_lane1.u_bank2.m2_voxel[10]`` D (``_41290_``)
     - ``spare_c4r2_bufx4_0``
   * - lane 0 datapath, multiplier row
     - ``u_lane0.u_bank3.u_mul.sum_row[0]`` D (``_18575_``)
     - ``spare_c2r1_invx2_0`` and ``_1`` in series
   * - west port, ray data
     - ``_70208_`` B2 (``net173``, after the port cell of ``ray_tdata[101]``)
     - ``spare_c0r2_bufx4_0``
   * - north port, brick input valid
     - ``_71447_`` B (``net130``, after the port buffer)
     - ``spare_c2r3_bufx4_0``

``make eco-rehearsal SIGNOFF_FLAGS=--record`` ran in the work tree at
commit d4809e2 on the layout of the work-tree sign-off of 6273fc7. It
checked the base hash, ran the sign-off's logic checks on the patched
netlist (``frozen`` and ``rtl`` passed, ``equiv`` open on the 19 unused
spare flops only), routed the patch, wrote the views and the picture of
the ECO layout, signed it off with ``signoff/projector_eco.toml`` and ran
the project's layout checks on it. From the stage's route log::

    eco: patch eco/rehearsal.patch accepted, 28 changes on 13 nets
    eco: 13 nets routed again
    eco: global route without overflow
    eco: detailed route left 0 violations
    eco: 101957 instances and 862 shapes on V7 to M9 unchanged
    eco: wires changed on 13 patch nets, 0 clock nets and 0 other signal nets

The sign-off gave SIGNOFF OPEN, 27 checks passed, open ``equiv`` and
``constrained`` under the ``tool:`` rows that cover both configurations.
``frozen`` passed 10 of 10 items with 0 cells added, removed, resized or
moved and 13 nets rerouted. ``runs/signoff.csv`` holds the rehearsal's
figures under ``projector-eco`` from this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.5 base (work-tree sign-off)
     - Rehearsal
   * - worst setup (SS) and hold (FF, SS), sign-off
     - +18.8 ps; +7.3 ps, +23.2 ps
     - +17.3 ps; +7.3 ps, +23.2 ps
   * - workload power
     - 83.66 mW
     - 83.66 mW
   * - clock insertion and skew at SS, the project's check
     - 293.1 ps, 36.4 ps
     - 293.1 ps, 36.4 ps
   * - final floorplan check (chains, pins, layers)
     - 46 passed
     - 46 passed
   * - headroom probe at the flow's adjustments + 0.05
     - 0 tracks
     - 1 track on 1 gcell edge (reported, not a bar on an ECO layout)

The slack of the four tapped nets before and after (``tap_slack_*.rpt``,
setup and hold at SS, picoseconds):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Net
     - Setup SS
     - Hold SS
   * - ``_41290_``
     - 664.9 to 532.2
     - 50.9 to 162.4
   * - ``_18575_``
     - 567.6 to 541.9
     - 117.8 to 138.1
   * - ``net173``
     - 188.9 to 122.6
     - 72.2 to 102.6
   * - ``net130``
     - 147.8 to 109.2
     - 49.4 to 58.2

The worst setup slack of the ECO layout is 1.5 ps under the base's, on
the sign-off's own paths; the patched nets keep more than 100 ps. The
refusal cases of ``make check-metal-eco-negative`` name cells and nets of
the 1.5 base (``tests/cases/eco_*.patch``), and ``make signoff`` runs them
with the base hash negative. Release 1.4's saturation patch is not applied
to this base; it belongs to its own commit and its 1.3 base.

Rehearsal on the tall slot
--------------------------

The tall slot lays out the main line's netlist for the next accelerator's
floorplan, in a 118.530 by 148.230 um outline with the spares on a grid of
4 columns by 6 rows. Its own final layout is the base
(``eco/tall/base_layers.sha256``, sha256 83d33a47...), and the rehearsal
makes the same four kinds of change on it with ``eco/tall/rehearsal.patch``.
The registers keep their names, but the hold cells and port buffers are the
tall layout's own, so the loads on the two ports were traced on it. Each
spare is taken from the group nearest the cells it touches.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Region
     - Load (net)
     - Spare
   * - below lane 1 bank 2, pipe register
     - ``u_lane1.u_bank2.m2_voxel[10]`` D (``_41290_``)
     - ``spare_c2r3_bufx4_0``
   * - lane 0 datapath, multiplier row
     - ``u_lane0.u_bank3.u_mul.sum_row[0]`` D (``_18575_``)
     - ``spare_c2r4_invx2_0`` and ``_1`` in series
   * - south port, ray data
     - ``_70208_`` B2 (``net173``, after the port cell of ``ray_tdata[101]``)
     - ``spare_c0r1_bufx4_0``
   * - east port, brick input valid
     - ``_71447_`` B (``net130``, after the port cell of ``brick_in_tvalid``)
     - ``spare_c3r2_bufx4_0``

``make SLOT=tall eco-rehearsal SIGNOFF_FLAGS=--record`` ran in the work
tree at commit 09aa7de, with the tall slot's ECO files and configurations
that commit 1afc973 then added, on the tall layout built there, and took 32
minutes. It checked the base hash, ran the sign-off's logic checks on the
patched netlist (``size``, ``structure``, ``crossings``, ``frozen`` and
``rtl`` passed, ``equiv`` open on 15 unused spare flops only), routed the
patch, wrote the views and the picture of the ECO layout, signed it off
with ``signoff/projector_tall_eco.toml`` and ran the project's layout checks
on it. From the stage's route log::

    eco: patch eco/tall/rehearsal.patch accepted, 28 changes on 13 nets
    eco: 13 nets routed again
    eco: global route without overflow
    eco: detailed route left 0 violations
    eco: 99247 instances and 860 shapes on V7 to M9 unchanged
    eco: wires changed on 13 patch nets, 0 clock nets and 0 other signal nets

The sign-off gave SIGNOFF OPEN, 27 checks passed, with ``equiv`` (15 unused
spare flops undecided) and ``constrained`` (15 scan inputs after spare
flops) open under the two ``tool:`` rows of ``signoff/pending``. ``frozen``
passed 10 of 10 items: no change to the base layers (no cell added,
removed, resized or moved), the clock tree, the pins, their order, the
outline, the ports or V7 to M9. ``runs/signoff.csv`` holds the rehearsal's
figures under ``projector-tall-eco`` from this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tall base (work-tree sign-off of 09aa7de)
     - Rehearsal
   * - worst setup (SS) and hold (FF, SS), sign-off
     - +30.6 ps; +7.4 ps, +22.5 ps
     - +31.1 ps; +7.4 ps, +22.5 ps
   * - workload power
     - 84.59 mW
     - 84.59 mW
   * - clock insertion and skew at SS, the project's check
     - 296.4 ps, 36.4 ps
     - 296.6 ps, 36.6 ps
   * - final floorplan check (chains, pins, layers)
     - 47 passed
     - 47 passed
   * - headroom probe at the flow's adjustments + 0.05
     - 0 tracks
     - 0 tracks

The worst setup path is the same in both runs, from ``brick_out_tready`` to
``u_brick_port.buffer_count[2]``; we did not trace its 0.5 ps. The slack of
the four tapped nets before and after (``tap_slack_*.rpt``, picoseconds):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Net
     - Setup SS
     - Hold FF
   * - ``_41290_``
     - 621.7 to 549.2
     - 42.4 to 75.9
   * - ``_18575_``
     - 573.3 to 529.8
     - 47.4 to 66.7
   * - ``net173``
     - 224.9 to 184.8
     - 22.2 to 26.1
   * - ``net130``
     - 112.1 to 47.5
     - 33.1 to 42.4

The moved load of ``net130``, ``_71447_`` B, keeps 47.5 ps of setup slack,
the least of the four.

The project's checks on the ECO folder all passed: the clock tree, the final
floorplan, the top-level ports (562 timed at SS and FF), the view bounds
(272 arcs), the spares against the base with the patch's connections, the
spare flops in shift mode (48 clocked, 15 scan inputs after them timed) and
the headroom probe. With ``spare_c0r1_bufx4_0`` taken, the spares that are
left miss the 32 um bound for the 4x buffer at the west edge, 37.66 um from
(2.1, 38.2); the spare check reports this on an ECO layout and does not
fail it.

The refusal cases are chosen by slot. The scan-link and scan-load cases
name a hold cell on a ray queue link and a spare group, which belong to one
layout, so the tall slot has its own in ``tests/cases/tall`` (``hold7745``,
group c1r3), and the others are shared. ``make SLOT=tall
check-metal-eco-negative check-eco-base-negative`` refused all eight cases
with the expected messages, accepted the scan-load case and the rehearsal
patch, and rejected the tall base with ``spare_c2r1_invx2_0`` moved by a
site. The scan-link message is matched as any hold cell on a ray queue
link; ``make check-metal-eco-negative`` on the 1.5 base still names
``hold7370``.

Release 1.7: both slots on their new bases
------------------------------------------

The 1.7 layouts are new base layers (``eco/base_layers.sha256``, final DEF
sha256 b0f15fea..., and ``eco/tall/base_layers.sha256``, af9ea949...). The
rehearsal patches are unchanged, and both applied to the new bases, since
they name synthesis nets, port buffer nets and spare groups that every build
gives the same names. The scan-link refusal cases name a hold cell on a ray
queue link of each base (``hold7462`` wide, ``hold7775`` tall).

From 1.7 the ECO stage stops when the wires of any clock net changed, before
it writes the ECO database, because the sign-off's ``[frozen]`` table
compares the clock tree's cells, places and sinks and the layers V7 to M9,
while clock nets route on M4 to M7. ``make check-eco-clock-negative`` blocks
a stretch of one leaf clock net's route, so that the router must move it, and
the stage must stop::

    eco: rerouted clock net clknet_leaf_0__11831_
    eco: stopped: wires changed on 1 clock nets (first clknet_leaf_0__11831_), no ECO database written, layout kept as build/eco/rehearsal/checks/6_rejected.def
    PASS: the rerouted clock net stopped the stage

``make eco-rehearsal SIGNOFF_FLAGS=--record`` in each slot, in the work tree:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Wide slot
     - Tall slot
   * - sign-off of the ECO layout
     - SIGNOFF OPEN, 27 passed, the two tool rows open
     - SIGNOFF OPEN, 27 passed, the two tool rows open
   * - ``frozen``
     - 10 of 10
     - 10 of 10
   * - nets routed again: patch, clock, other
     - 13, 0, 3
     - 13, 0, 1
   * - routing check violations
     - 0
     - 0
   * - setup SS and hold FF before and after (flow)
     - +17.58 and +5.12 ps, unchanged
     - +29.89 and +5.21 ps, +29.89 and +5.21 ps
   * - least setup slack at a moved load (``_71447_`` B)
     - 92.7 ps
     - 85.2 ps
   * - BUFx4 left within 32 um of every point
     - no, 37.70 um at (2.1, 71.2)
     - no, 37.66 um at (2.1, 38.2)

The project's checks on both ECO folders passed (clock tree, final floorplan
and pins, top-level ports at SS and FF, view bounds, view pins, spares
against the base, spare flops in shift mode, headroom probe). As in 1.6, the
spares left after the patch miss the bound for the 4x buffer at the west
edge, which the spare check reports on an ECO layout without failing it.
The wide rehearsal ran before the views' setup entries took 2 ps more
(commit f061df3), the tall one after it.

Release 1.7.1: both slots on their new bases
--------------------------------------------

The 1.7.1 layouts are new base layers (``eco/base_layers.sha256``, final
DEF sha256 cf8d79cf..., and ``eco/tall/base_layers.sha256``, 847d5389...).
The rehearsal patches are those of 1.7, and both applied unchanged. They use
spare buffers and inverters only; their inputs come off the groups' tie-low
cells as before. The scan-link refusal cases name a hold cell on a ray queue
link of each new base (``hold7337`` wide, ``hold7168`` tall).

On the tall slot's new base the first route of the rehearsal patch moved one
clock leaf net's access to a register clock pin by 36 nm, at
(18.9, 43.2) um beside the new route of ``eco_ray_buffered``, and the stage stopped on
the clock bar as it should::

    eco: wires changed on 14 patch nets, 1 clock nets and 0 other signal nets
    eco: stopped: wires changed on 1 clock nets (first clknet_leaf_3__11863_), no ECO database written, layout kept as build/eco_tall/rehearsal/6_rejected.def

The stage now holds every clock net's wire fixed while the router works, so
that the patch nets route around the clock, and returns the wires to the
routed type afterwards. The net that ``check-eco-clock-negative`` destroys
is left free, since it must be routed again. With that, in the tall slot::

    eco: 1241 clock nets held fixed in the detailed route
    eco: detailed route left 0 violations
    eco: wires changed on 14 patch nets, 0 clock nets and 0 other signal nets

``make eco-rehearsal SIGNOFF_FLAGS=--record`` in each slot, in the work
tree, at the view settings of release 1.7.1 (late output arcs 1 ps above the
guard, setup entries 2 ps above it):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Wide slot
     - Tall slot
   * - sign-off of the ECO layout
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``frozen``
     - 10 of 10
     - 10 of 10
   * - nets routed again: patch, clock, other
     - 13, 0, 0
     - 14, 0, 0
   * - routing check violations
     - 0
     - 0
   * - setup SS and hold FF before and after (flow)
     - +20.55 and +5.01 ps, +20.55 and +5.01 ps
     - +23.28 and +3.16 ps, +23.28 and +3.15 ps
   * - least setup slack at a moved load (``_71447_`` B)
     - 91.5 ps
     - 87.8 ps
   * - BUFx4 left within 32 um of every point
     - no, 37.70 um at (2.1, 71.2)
     - no, 37.66 um at (2.1, 38.2)

The project's checks on both ECO folders passed (clock tree, final floorplan
and pins, top-level ports at SS and FF, view bounds with at least 0.85 ps
(wide) and 0.80 ps (tall), view pins, spares against the base, headroom
probe). As before, the spares left after the patch miss the bound for the
4x buffer at the west edge, which the spare check reports on an ECO layout
without failing it. ``check-eco-clock-negative`` still stops the stage in
both slots with the clock wires held fixed, since its victim net is left
free::

    eco: rerouted clock net clknet_leaf_0__11831_
    eco: stopped: wires changed on 1 clock nets (first clknet_leaf_0__11831_), no ECO database written, layout kept as build/eco/rehearsal/checks/6_rejected.def
    PASS: the rerouted clock net stopped the stage

Release 1.7.2: both slots on their new bases
--------------------------------------------

The 1.7.2 layouts are new base layers (``eco/base_layers.sha256``, final
DEF sha256 2b0454b2..., and ``eco/tall/base_layers.sha256``, 9070d028...).
The repaired register port gave a new netlist whose cells and nets carry
new names, so the patches and the cases name the new ones: the driver nets
of the two pipe registers (``_41194_``, ``_18868_``), the ray data bit's
load (``_69845_`` B2 on ``net173``), the stage 5 enable of lane 0
(``_14926_``), the voxel register's functional load (``_64703_`` C1), and a
hold cell on a ray queue link of each base (``hold7139`` wide, ``hold8148``
tall).

The first wide rehearsal kept the brick group on ``brick_in_tvalid``, whose
load ``_71100_`` B now hangs off the hold cell ``hold7563``. That cell
also drives the base's worst setup path into ``u_brick_port.in_ready``, with
5.6 ps to spare (``tap_slack_base.rpt``), and the spare buffer's wire on its
output made the ECO layout's sign-off miss::

    fail setup/func/SS: -0.009881 ns (at least 0), brick_in_tvalid to u_brick_port.in_ready$_DFF_P_/D; 1 of 23752 endpoints miss, by 0.009881 ns in all

The brick group of both patches now buffers ``brick_in_tdata[64]`` into its
port register ``u_brick_port.in_data[64]``, from the spare group nearest to
that register (C3R2 wide, C3R3 tall).

``make eco-rehearsal SIGNOFF_FLAGS=--record`` in each slot, in the work
tree:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Wide slot
     - Tall slot
   * - sign-off of the ECO layout
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``frozen``
     - 10 of 10
     - 10 of 10
   * - nets routed again: patch, clock, other
     - 13, 0, 0
     - 13, 0, 0
   * - routing check violations
     - 0
     - 0
   * - setup SS and hold FF before and after (flow)
     - +5.63 and +5.17 ps, +5.64 and +5.17 ps
     - +23.55 and +5.00 ps, +23.55 and +5.00 ps
   * - least setup slack at a moved load (``in_data[64]``)
     - 54.8 ps
     - 44.8 ps
   * - BUFx4 left within 32 um of every point
     - no, 37.70 um at (2.1, 71.2)
     - no, 37.66 um at (2.1, 38.2)

The project's checks on both ECO folders passed (clock tree, final floorplan
and pins, top-level ports at SS and FF, view bounds with at least 0.81 ps
(wide) and 0.82 ps (tall), view pins, spares against the base, headroom
probe at + 0.05 with no overflow). The spares left after the patch miss the
bound for the 4x buffer at the west edge, as in every release since 1.6,
which the spare check reports on an ECO layout without failing it.
``check-eco-clock-negative`` still stops the stage in both slots.
