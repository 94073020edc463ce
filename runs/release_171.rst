Release 1.7.1
=============

Release 1.7.1 ties each unused spare group's clock gate enable, and its
flops' D inputs, to a tie-high cell and lays both slots out again with the
function, the netlist (sha256 314588d3...) and the pins of release 1.7
(plan, section Spare cells; design review, section Hand-off corrections).
The figures below come from the work-tree sign-offs of the 1.7.1 layouts
with ``SIGNOFF_FLAGS=--record`` (``build/signoff/projector``, final DEF
sha256 cf8d79cf..., and ``build/signoff/projector-tall``, 847d5389...) and
the project's checks on the same layouts, unless a line names another run.
The release run (section Release run) rebuilt both slots from a fresh
clone.

The spare flops in the sign-off
-------------------------------

With the enables tied low, the 1.7 sign-offs listed 16 (wide) and 13 (tall)
unconstrained scan inputs after unused spare flops in each mode, and left
the same spare flops undecided in ``equiv``. With the enables tied high,
the ``constrained`` items of both modes read, in each slot::

    endpoints/func 0 endpoints are unconstrained
    endpoints/shift 0 endpoints are unconstrained

``equiv/points.txt`` is empty in both slots, and ``equiv`` decides every
register::

    equiv registers | 11204 of 11204 registers' next states proved equal to the synthesised netlist
    equiv registers | 11201 of 11201 registers' next states proved equal to the synthesised netlist

(wide, then tall). ``rtl/points.txt`` lists only registers that ``make
equiv-final`` decides: the 104 stepper weight bits in the wide slot, and
these and ``u_lane0.u_tree.total[43]`` in the tall slot. The sign-off times
176 more endpoints than in 1.7 (59,449 in both slots against 59,273 and
59,279). No row is pending, so the attempts that a functional-mode row
would need were not started: the first attempt closed the rows.

The power goal stays met: 84.06 mW (wide) and 84.29 mW (tall) against 84.6
mW, with the clock network at 5.85 and 6.12 mW.

Sign-off
--------

``make signoff-slot SIGNOFF_FLAGS=--record`` in each slot:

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
     - +20.4 ps; +2.7 ps, +18.8 ps
     - +30.5 ps; +3.7 ps, +16.9 ps
   * - worst setup path
     - ``brick_out_tready`` to ``u_brick_port.in_ready``
     - ``u_lane0.u_stepper.r_factor_u[1]`` to ``d_weight[30]``
   * - workload power; banks; clock; flops; logic; leakage
     - 84.06; 55.17; 5.85; 11.11; 11.93; 1.11 mW
     - 84.29; 55.15; 6.12; 11.05; 11.98; 1.12 mW
   * - static drop VDD, VSS (at lane 0's bank 0)
     - 1.76%, 1.83%
     - 1.76%, 1.83%
   * - throughput, forward and backprojection
     - 1.994, 1.979 steps a cycle
     - 1.994, 1.979 steps a cycle
   * - shift mode setup at SS
     - +6.46 ns
     - +6.47 ns
   * - gate-level bench
     - 24 of 24
     - 24 of 24

The worst paths of each run are in ``runs/signoff_paths.rst`` and
``runs/signoff_paths_tall.rst``.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Check
     - Wide slot
     - Tall slot
   * - clock tree, insertion and skew at SS
     - 314.6 ps, 47.9 ps
     - 293.2 ps, 35.5 ps
   * - hold cells: all; functional (at most 764)
     - 1,602; 180
     - 1,270; 151
   * - SLVT share; gated flops
     - 2.6%; 97.7%
     - 3.5%; 97.7%
   * - spares, worst distance
     - 31.3 um (BUFx8)
     - 28.7 um (AO21x1, OA21x2)
   * - headroom probe + 0.05; + 0.10 (recorded)
     - 0; 1 track
     - 0; 2 tracks
   * - ``make brick-path``
     - +33.9 ps
     - +40.1 ps
   * - ``make stall-path``: gates; lane 0 and lane 1 queues
     - +40.4 ps; +42.8 ps, +43.2 ps
     - +40.2 ps; +44.8 ps, +50.5 ps
   * - top-level check at 833 ps and 4 ns, SS and FF
     - 562 ports timed; worst hold +12.0 ps
     - 562 ports timed; worst hold +4.9 ps
   * - view bounds, smallest margin
     - 0.85 ps
     - 0.80 ps
   * - ``make equiv-final``
     - EQUIVALENT, 11,381 stores paired
     - EQUIVALENT, 11,381 stores paired
   * - signal pins against the reference (floorplan, placed, final, views)
     - 568 of 568
     - 568 of 568

Every negative case of these checks was rejected in both slots, the new one
of the spare check among them: with one clock gate's enable moved onto a
tie-low cell in a copy of the final DEF, it reports::

    FAIL: spare_c0r0_icgx1_0/ENA: driven by spare_c0r0_tiehix1_0/H placed, spare_c0r0_tielox1_1/L final

The per-interface slacks of the top-level check on these layouts were in
the integration notes of release 1.7.1, which now give those of release
1.7.2.

ECO bases
---------

The metal-only ECO stage was rehearsed on both new bases (run record
Metal-only ECO rehearsal, section Release 1.7.1).

Release run
-----------

A fresh clone of commit 4fccaab beside the locked limits (``/work/rel171``),
with an empty build folder and an empty home folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 30 min 3 s, exit 0. It built both slots from
the RTL and signed them off with the release bars, each in its own folders:

* wide slot: final DEF sha256 cf8d79cf..., the work-tree layout byte for
  byte; SIGNOFF PASS, 30 passed (``rebuilt`` 5 of 5, ``goals`` 5 of 5 with
  84.062 mW, ``record`` 19 of 19)
* tall slot: final DEF sha256 847d5389..., the work-tree layout byte for
  byte; SIGNOFF PASS, 30 passed (``rebuilt`` 5 of 5, ``goals`` 5 of 5 with
  84.292 mW, ``record`` 19 of 19)

Every project check and negative case of ``make signoff`` passed in both
slots, with the figures of the sections above. CI (``.ci/run``) on a clean
clone of the same commit with an empty home folder passed its 6 steps in 10
min 14 s.

What was not run
----------------

* No top level was built with the new views; they were read by the
  project's top-level check only.
* The wide slot's extra routed wire and its later clock arrival at the
  descriptor queues were not traced to single nets (run record Wide slot of
  release 1.7 against release 1.5, section Fixes in release 1.7.1).
* Why the tall slot's corridor gives a larger clock tree and yet less power
  was not traced (run record Tall slot of release 1.7.1).
