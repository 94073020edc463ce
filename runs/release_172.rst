Release 1.7.2
=============

Release 1.7.2 repairs the register port around the resets (run record
Register port across both resets) and lays both slots out again from the
new netlist (sha256 6b3ffb22...) on the frozen pins. The figures below come
from the work-tree sign-offs of the 1.7.2 layouts with
``SIGNOFF_FLAGS=--record`` (``build/signoff/projector``, final DEF sha256
2b0454b2..., and ``build/signoff/projector-tall``, 9070d028...) and the
project's checks on the same layouts, unless a line names another run. The
release run (section Release run) rebuilt both slots from a fresh clone.

Sign-off
--------

``make signoff-slot SIGNOFF_FLAGS=--record`` in the tall slot, and in the
wide slot ``make signoff-slot`` followed by ``signoff run
signoff/projector.toml --record`` on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Wide slot
     - Tall slot
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup SS; hold FF, SS
     - +9.3 ps; +2.6 ps, +17.4 ps
     - +27.9 ps; +3.3 ps, +13.5 ps
   * - worst setup path
     - ``brick_in_tvalid`` to ``u_brick_port.in_ready``
     - ``brick_out_tready`` to ``u_brick_port.buffer_count[1]``
   * - workload power; banks; clock; flops; logic; leakage
     - 83.88; 55.17; 5.77; 11.11; 11.83; 1.12 mW
     - 84.24; 55.18; 5.77; 11.22; 12.07; 1.13 mW
   * - static drop VDD, VSS (at lane 0's bank 0)
     - 1.76%, 1.83%
     - 1.76%, 1.82%
   * - throughput, forward and backprojection
     - 1.994, 1.979 steps a cycle
     - 1.994, 1.979 steps a cycle
   * - shift mode setup at SS
     - +6.47 ns
     - +6.46 ns
   * - gate-level bench
     - 24 of 24
     - 24 of 24
   * - coverage; mutants, general and control
     - 99.0% of lines, 99.2% of branches; 29 of 30, 19 of 20
     - the same

The worst paths of each run are in ``runs/signoff_paths.rst`` and
``runs/signoff_paths_tall.rst``. The wide slot's worst setup path runs from
the ``brick_in_tvalid`` pin through the port buffer and three hold cells
(``hold7563``, ``hold7624``, ``hold7825``) into ``in_ready``, with 9.3 ps to
spare.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Check
     - Wide slot
     - Tall slot
   * - clock tree, insertion and skew at SS
     - 296.7 ps, 33.3 ps
     - 286.4 ps, 35.1 ps
   * - hold cells: all; functional (at most 764)
     - 1,652; 267
     - 1,713; 254
   * - SLVT share; gated flops
     - 3.3%; 97.7%
     - 4.8%; 97.7%
   * - spares, worst distance
     - 31.3 um (BUFx8)
     - 28.7 um (AO21x1, OA21x2)
   * - headroom probe + 0.05; + 0.10 (recorded)
     - 0; 0 tracks
     - 0; 33 tracks
   * - ``make brick-path``
     - +26.1 ps
     - +15.6 ps
   * - ``make stall-path``: gates; lane 0 and lane 1 queues
     - +40.5 ps; +45.5 ps, +49.1 ps
     - +40.9 ps; +43.7 ps, +47.0 ps
   * - top-level check at 833 ps and 4 ns, SS and FF
     - 562 ports timed; worst hold +1.0 ps
     - 562 ports timed; worst hold +6.9 ps
   * - view bounds, smallest margin
     - 0.81 ps
     - 0.81 ps
   * - ``make equiv-final``
     - EQUIVALENT, 11,381 stores paired
     - EQUIVALENT, 11,381 stores paired
   * - signal pins against the reference (floorplan, placed, final, views)
     - 568 of 568
     - 568 of 568

Every negative case of these checks was rejected in both slots. The
per-interface slacks of the top-level check are in the integration notes,
section Pin freeze (release 1.7). The tall slot's settings and the runs
behind them are in run record Tall slot of release 1.7.2.

ECO bases
---------

The metal-only ECO stage was rehearsed on both new bases (run record
Metal-only ECO rehearsal, section Release 1.7.2).

Release run
-----------

A fresh clone of commit 11b9a9b beside the locked limits (``/work/rel172``),
with an empty build folder and an empty home folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 27 min 57 s, exit 0. It built both slots from
the RTL and signed them off with the release bars, each in its own folders:

* wide slot: final DEF sha256 2b0454b2..., the work-tree layout byte for
  byte; SIGNOFF PASS, 30 passed (``rebuilt`` 5 of 5, ``goals`` 5 of 5 with
  83.878 mW, ``record`` 19 of 19)
* tall slot: final DEF sha256 9070d028..., the work-tree layout byte for
  byte; SIGNOFF PASS, 30 passed (``rebuilt`` 5 of 5, ``goals`` 5 of 5 with
  84.237 mW, ``record`` 19 of 19)

Every project check and negative case of ``make signoff`` passed in both
slots, with the figures of the sections above. CI (``.ci/run``) on a clean
clone of commit 1aee72b, which differs from 11b9a9b only by the kept 1.7.1
patches in ``eco/1.7.1/`` and a README paragraph, passed its 6 steps in 9
min 40 s with an empty home folder.

What was not run
----------------

* No top level was built with the new views; they were read by the
  project's top-level check only.
* The wide slot's setup margin through the hold cells on the brick valid
  input, and the tall slot's smaller clock tree without the pins in the
  first placement, were not traced further.
