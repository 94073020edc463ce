Tall slot of release 1.7.2
==========================

The repair of the register port changes the synthesized netlist throughout
(run record Register port across both resets), so both slots are laid out
again. The wide slot met every target with its settings of 1.7.1. The tall
slot, with its density cap along the sum outputs and its pins in the first
placement, missed two: the workload power (84.898 mW against the goal of
84.6 mW) and the headroom probe at + 0.05 (8 tracks). This record traces
both and gives the runs behind the settings taken.

Probe at + 0.05 with the corridor
---------------------------------

Five of the eight overflow edges lie at x 10 to 30 um and y 54 to 80 um,
vertical, and the other three over lane 1's bank 1 near its east pin edge
(x 70.7 um, y 111 to 122 um). At + 0.10, 100 of the 113 edges lie at x 10
to 30 um and y 40 to 80 um, and one lists a ``sum_tdata`` net. The
corridor of 1.7.1 (x 33 to 49 um, y 2.2 to 90 um, capped at 58%) was set
for a placement whose sum output FIFO sat in the north (median y 118 um).
On the new netlist the global placement put the FIFO at y 70 um, inside the
corridor's height, and the cells that the cap kept out of the corridor went
west of it: x 10 to 30 um, y 40 to 80 um held 2,646 cells against 2,113 in
the layout of 1.7.1, among them 183 of the FIFO's and 193 of the two
contexts' (against 0 and 88).

Power
-----

The sign-off's power groups (``scripts/power_groups.py``, mW) of the wide
slot and of the tall slot with the corridor, on the same netlist::

    group                             wide             tall, corridor
                      cells     mW      pJ  cells     mW      pJ
    clock tree         1010   4.63    3.86    983   4.96    4.13
    clock gates         234   1.14    0.95    234   1.21    1.01
    registers         11219  11.11    9.26  11219  11.26    9.38
    combinational     27735   8.62    7.18  27719   8.85    7.37
    repair buffers     4113   2.86    2.39   4701   3.25    2.71
    hold cells         1699   0.35    0.29   1302   0.20    0.17

The tall slot drew 1.0 mW more outside the banks, most of it in the clock
tree (0.33 mW) and in 588 more repair buffers (0.39 mW).

Runs
----

Each run below is a copy of the work tree with one change to the tall
slot's settings in its own folder (``/var/cache/orillia/expN``, each with its
own build folder), run through ``make SLOT=tall finish``, both headroom
probes and ``signoff run signoff/projector_tall.toml --only power,slack``
with an output folder of its own, at 4 threads. The first row is the work
tree's own build with the settings of 1.7.1.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 10 14 10 8

   * - Tall slot, netlist 6b3ffb22...
     - Final DEF sha256
     - Probe + 0.05; + 0.10
     - Power
     - Setup SS; hold FF
     - Clock buffers (tree stage)
     - Taken
   * - corridor, pins in the first placement (settings of 1.7.1)
     - d9965102...
     - 8; 116 tracks
     - 84.898 mW
     - +25.9 ps; +2.8 ps
     - 980
     - no
   * - no corridor, pins in
     - 3a01e192...
     - 1; 11 tracks
     - 84.838 mW
     - +31.8 ps; +2.1 ps
     - 1,005
     - no
   * - corridor, pins left out
     - 144c907f...
     - 2; 22 tracks
     - 84.662 mW
     - +35.8 ps; +3.6 ps
     - 989
     - no
   * - no corridor, pins in, the tree's buffers up to BUFx12f
     - 35a67345...
     - 1; 32 tracks
     - 84.304 mW
     - +24.9 ps; +2.5 ps
     - 925
     - no
   * - no corridor, pins left out (the shared settings, as in the wide slot)
     - 9070d028...
     - 0; 33 tracks
     - 84.237 mW
     - +27.9 ps; +3.3 ps
     - 786
     - yes

Without the corridor, one track at + 0.05 stays over lane 1's bank 1, on a
gcell edge with a capacity of 2, used by a ``scan_en`` repair net that
reaches both lanes, a voxel register's output and a repair chain. With the
pins left out of the first placement as well, that edge is clear and the
probe at + 0.05 has no overflow. The runs with the pins in drew 84.84 and
84.90 mW; the one with the pins out and no corridor drew the least, and its
tree stage made 786 buffers against 925 to 1,005. Why the builder made so
many fewer buffers on that placement was not traced. The tree without
BUFx16f drew 0.53 mW less than the same settings with it, but left a track
at + 0.05 and changes a shared file, so it was not taken.

The tall slot now keeps the shared settings for the first placement and
defines no corridor (``flow/slots/tall.tcl``). The corridor code in
``flow/regions.tcl`` and ``flow/place.tcl`` is used by no slot. The work
tree's build with these settings gave the final DEF of the last row
again (9070d028...), and its whole sign-off and checks are in run record
Release 1.7.2.

In all five runs lane 0's stepper lies in the north half (median y 107 to
109 um) and lane 1's in the south half (y 28 um), the other way round from
their banks. The layout of 1.7.1 had the same order, so it is not new here,
and it was not changed.
