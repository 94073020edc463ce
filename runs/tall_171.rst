Tall slot of release 1.7.1
==========================

Release 1.7.1 ties the enable of each spare group's clock gate high (plan, section Spare cells),
so the tall slot is laid out again as a new base. Laid out with the settings of release 1.7, the
new layout missed two targets: the headroom probe at + 0.05 left 1 track of overflow, and the
check of the timing views found one late output arc 0.12 ps below the block's own path. This
record traces both and gives the fixes and the runs behind them.

Runs
----

Every run here is a copy of the work tree of release 1.7.1 in its own folder (``/work/exp2`` to
``/work/exp5``, each with its build folder under ``/var/cache/orillia``), with one change to the
tall slot's settings, run through ``make SLOT=tall finish``, both headroom probes and ``signoff
run signoff/projector_tall.toml --only power,slack`` with an output folder of its own. All ran
with 4 threads. ``/work/exp5`` ran only ``make SLOT=tall finish``, without a corridor and with
``flow/place.tcl`` and ``flow/regions.tcl`` as in release 1.7, and gave the final DEF of the
first row (1b004bea...).

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 12 12 10 10

   * - Tall slot, release 1.7.1 flow
     - Final DEF sha256
     - Probe + 0.05; + 0.10
     - Power
     - Setup SS; hold
     - Clock buffers (tree stage)
     - Taken
   * - settings of 1.7 (pins in the first placement, no corridor)
     - 1b004bea...
     - 1; 15 tracks
     - 84.460 mW
     - +31.1 ps; +2.4 ps
     - 849
     - no
   * - pins left out of the first placement, as in the wide slot
     - (not kept)
     - 0; 69 tracks
     - 84.840 mW
     - +23.0 ps; +1.9 ps
     - 930
     - no
   * - corridor x 33 to 49 um, y 2.2 to 90 um, cap 58%
     - 847d5389...
     - 0; 2 tracks
     - 84.292 mW
     - +30.5 ps; +3.7 ps
     - 995
     - yes
   * - corridor x 34 to 48 um, y 2.2 to 90 um, cap 55%
     - 9caf3d5b...
     - 0; 0 tracks
     - 84.703 mW
     - +30.9 ps; +3.4 ps
     - 1,014
     - no, over the power goal
   * - corridor x 33 to 49 um, y 20 to 75 um, cap 50%
     - (not kept)
     - 0; 35 tracks
     - 84.811 mW
     - +27.7 ps; +2.1 ps
     - 909
     - no, over the power goal

Power is the sign-off's workload power, setup and hold its worst slacks. The three corridor runs
ran the committed code, which removes the blockage after the last global placement. Four runs
before them kept the blockage in the layout, which the sign-off cannot read (``DEFPARS-6543``: a DEF placement blockage may not be
both soft and partial); only their probes were read (caps of 50%, 55%, 58% and 50% over part of
the height: at + 0.05 1, 0, 0 and 0 tracks).

The work-tree build of release 1.7.1 gave the 58% run's final DEF again (847d5389...), and its
whole sign-off and checks are in run record Release 1.7.1.

Headroom probe at + 0.05
------------------------

With the settings of 1.7 the probes report::

    headroom: 1 tracks of overflow on 1 gcell edges, adjustments M2 0.35, M3 0.25, M4-M7 0.15 (flow + 0.05), 50446 nets unrouted first, build/projector_tall/6_final.odb
    headroom: 15 tracks of overflow on 15 gcell edges, adjustments M2 0.40, M3 0.30, M4-M7 0.20 (flow + 0.10), 50446 nets unrouted first, build/projector_tall/6_final.odb

The track at + 0.05 is a vertical edge at x 38.19 to 38.76 um, y 47.88 to 48.45 um, with 27
nets on 26 tracks, ``sum_tdata[47]`` and ``sum_tdata[60]`` among them. At + 0.10, 13 of the 15
edges lie at x 34.8 to 46.7 um and y 36 to 62 um, and 11 of them list ``sum_tdata`` nets.

The sum pins stand on the south edge at x 34.5 to 47.5 um (pins of the 1.6 abstract). The sum
output FIFO's 588 registers sit with the lanes' adder trees in the north, with their median at
x 19.9 um, y 121.8 um, and the output buffers of the 66 sum ports at about y 92 um (for example
``output540`` of ``sum_tdata[47]`` at (37.3, 91.8)). Each output net thus runs about 90 um south,
through the descriptor queues and the lane contexts, to its pin. The FIFO takes both lanes' 64-bit
sums, 128 nets, and sends 64 to the pins, so moving it next to its pins would lengthen twice as
many nets; the placer's choice is the shorter one, and the cause is the path of the output nets
through a full part of the core.

A soft placement blockage with a density cap over that path, for the global placements only,
thins the cells there. Before the cap, the global placement put 4,103 cells (fill, taps and
decaps left out) in x 33 to 49 um, y 2.2 to 90 um; with a cap of 50% it put 2,347 there, and the
overflow moved west of the corridor, to x 20 to 28 um, where the displaced cells went. A cap of
58% over the same box cleared the probe at + 0.05 and drew the least power of the runs, so it is
taken (``routing_corridors`` in ``flow/slots/tall.tcl``; ``flow/regions.tcl`` makes the blockage
and ``flow/place.tcl`` removes it after the last global placement). The wide slot defines no
corridor, and its final DEF stayed at cf8d79cf... with the new code.

The power figures do not follow the clock buffer counts (995 buffers at 84.29 mW, 849 at 84.46
mW), and why the 58% corridor draws less than the layout without one was not traced.

Timing view of ``sum_tdata[8]``
-------------------------------

``make SLOT=tall check-view-bounds`` on the layout with the settings of 1.7::

    FAIL: sum_tdata[8]: late arc at SS (15 ps slew, 1x load) 535.73 ps, 0.12 ps below the block's 535.85 ps
    FAIL view bounds: 1 arcs do not bound the block

The timing-model writer's late output arcs fall furthest below the block's own paths on the
outputs with the longest port wires: ``sum_tdata[8]``, whose output buffer sits about 92 um from
its pin, by 1.12 ps before the 1 ps guard, and in the wide slot ``brick_out_tdata[123]`` by 0.9
ps. ``flow/view_derate.py`` now raises every late output arc by 1 ps more than the guard
(``OUTPUT_EXTRA``), as it has raised the input setup entries by 2 ps more since release 1.7. On
the 1.7.1 layouts the check then passes with the smallest margin 0.80 ps (tall) and 0.85 ps
(wide). The views of both slots change with it and are committed again.

What was not checked
--------------------

* The corridor runs' ECO base, views and project checks were not run, apart from the taken one,
  which the release build repeats in full.
* Which cells leave the corridor, and where the tree builder's extra buffers sit, was not traced.
* No corridor was tried on the wide slot, whose probe at + 0.05 is clean.
