Release 1.7
===========

Release 1.7 freezes the pins of both slots at their released abstracts and
lays both slots out again with the function and the netlist of 1.5 and 1.6
(plan, section Pin freeze). The figures below come from the work-tree
sign-offs of the 1.7 layouts (``build/signoff/projector``, final DEF sha256
b0f15fea..., and ``build/signoff/projector-tall``, af9ea949...) and the
project's checks on the same layouts, unless a line names another run. The
release run of commit b3563d2 (section Release run) rebuilt both slots from
a fresh clone.

Pins
----

The maps are generated from the released abstracts and checked again::

    PASS pin_map: pins/wide.map as generated again, 568 rows
    PASS pin_map: pins/tall.map as generated again, 568 rows

The floorplan check holds every built signal pin to the reference at the
floorplan, after placement and on the final layout, and the view check holds
the built abstract's pins to it::

    PASS pin_reference: 568 signal pins as in pins/reference/wide/projector.lef
    PASS view_pins: 568 signal pins of build/projector/handoff/projector.lef as in pins/reference/wide/projector.lef
    PASS pin_reference: 568 signal pins as in pins/reference/tall/projector.lef

No signal pin moved in either slot. Each negative case was seen to fail on
the wide slot (the tall slot moves ``brick_out_tlast`` by one M4 track in y)::

    FAIL pin_map: build/projector/checks/pin_map_moved.map line 265: brick_out_tlast M5 80.112 118.446 80.136 118.530, generated brick_out_tlast M5 80.064 118.446 80.088 118.530
    FAIL pin_reference: brick_out_tlast: M5 80.112 118.446 80.136 118.530 in the layout, M5 80.064 118.446 80.088 118.530 in pins/reference/wide/projector.lef
    pin map build/projector/checks/pin_map_short.map: port brick_out_tlast has no row
    pin map build/projector/checks/pin_map_extra.map: row brick_out_tuser names no signal port
    FAIL view_pins: brick_out_tlast: M5 80.112 118.446 80.136 118.530 in build/projector/checks/view_pin_moved.lef, M5 80.064 118.446 80.088 118.530 in pins/reference/wide/projector.lef

Placement against 1.5 and 1.6
-----------------------------

The pin placer chose the released pins on the placements of 1.5 and 1.6,
and the first global placement of 1.7 starts from them. At the end of the
placement stage, on the flow's own estimates:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.5 (wide)
     - 1.7 (wide)
     - 1.6 (tall)
     - 1.7 (tall)
   * - wire length (HPWL, legalized)
     - 433,954 um
     - 433,508 um
     - 450,687 um
     - 454,846 um
   * - worst setup slack at SS
     - +43.1 ps
     - +49.2 ps
     - +44.1 ps
     - +9.4 ps

The tall slot's worst path at placement runs inside lane 0's bank 3, from
``m1_weight[5]`` to ``u_mul.sum_row[14]``; the next is at +39.6 ps, and the
clock tree stage's repair closes it.

Same netlist
------------

The sha256 of the synthesized netlist is committed in
``flow/synth_netlist.sha256``, and each slot compares its own synthesis::

    PASS same_netlist: build/projector/1_synth.v sha256 314588d3354ffde90b517249fa75005085b7725e1648d7dc9967b712fc127406, as committed
    FAIL same_netlist: build/projector/checks/renamed_synth.v sha256 3ee49ec6186cd2b51cc5af33984906fcc087c4e5e4abe8bea8b7c85e3eac8051, committed 314588d3354ffde90b517249fa75005085b7725e1648d7dc9967b712fc127406

The tall slot gives the same PASS line for ``build/projector_tall/1_synth.v``.

Closing the layouts
-------------------

The first layouts on the frozen pins (commit 8ab6c9b) missed the functional
hold cell bound in both slots (1,077 and 945). The hold repairs now pad only
the ends that miss the margin, and the input ports get 10 ps more margin in
the layout stages (run record Hold cells in release 1.7). The tall slot then
drew 84.92 mW against the goal of 84.6 mW; its leaf clusters, scan arrival
bins and a threshold-voltage recovery close it at 84.38 mW (run record Power
in release 1.7). The views' setup entries take 2 ps more than the guard,
because the tall slot's ``sum_tready`` entries fell up to 1.9 ps below the
block (``make check-view-bounds``).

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
     - SIGNOFF OPEN, 27 passed, open equiv and constrained (tool rows)
     - SIGNOFF OPEN, 27 passed, open equiv and constrained (tool rows)
   * - setup SS; hold FF, SS
     - +11.2 ps; +2.8 ps, +17.6 ps
     - +41.6 ps; +3.7 ps, +20.1 ps
   * - worst setup path
     - ``brick_out_tready`` to ``u_brick_port.buffer_count[2]``
     - ``u_lane1.u_stepper.r_factor_u[2]`` to ``d_weight[31]``
   * - workload power; banks; clock; flops; logic; leakage
     - 84.41; 55.17; 6.43; 10.93; 11.89; 1.14 mW
     - 84.38; 55.23; 5.93; 11.19; 12.04; 1.13 mW
   * - static drop VDD, VSS (at lane 0's bank 0)
     - 1.76%, 1.83%
     - 1.76%, 1.83%
   * - throughput, forward and backprojection
     - 1.994, 1.979 steps a cycle
     - 1.994, 1.979 steps a cycle
   * - shift mode setup at SS
     - +6.51 ns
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
     - 303.2 ps, 35.3 ps
     - 294.2 ps, 36.0 ps
   * - hold cells: all; functional (at most 764)
     - 1,471; 269
     - 1,415; 189
   * - SLVT share; gated flops
     - 8.8%; 97.7%
     - 4.5%; 97.7%
   * - spares, worst distance
     - 31.3 um (BUFx8)
     - 28.7 um (AO21x1, OA21x2)
   * - headroom probe + 0.05; + 0.10 (recorded)
     - 0; 20 tracks
     - 0; 3 tracks
   * - ``make brick-path``
     - +17.6 ps
     - +43.5 ps
   * - ``make stall-path``: gates; lane 0 and lane 1 queues
     - +71.8 ps; +113.9 ps, +90.0 ps
     - +40.3 ps; +40.3 ps, +41.1 ps
   * - top-level check at 833 ps and 4 ns, SS and FF
     - 562 ports timed; worst hold +3.8 ps
     - 562 ports timed; worst hold +0.3 ps
   * - view bounds, smallest margin
     - 0.25 ps
     - 0.03 ps
   * - spare flops in shift mode
     - 48 clocked, 16 scan inputs after them timed
     - 48 clocked, 12 scan inputs after them timed
   * - ``make equiv-final``
     - EQUIVALENT, 11,381 stores paired
     - EQUIVALENT, 11,381 stores paired

Every negative case of these checks was rejected in both slots. The
per-interface slacks of the top-level check are in the integration notes,
section Pin freeze.

Open points of ``equiv`` and ``rtl``
------------------------------------

In the wide slot ``equiv/points.txt`` lists 16 spare flops::

    undecided registers spare_c0r0_sdfhx1_0
    undecided registers spare_c0r2_sdfhx1_0
    undecided registers spare_c1r0_sdfhx1_0
    undecided registers spare_c1r2_sdfhx1_0
    undecided registers spare_c1r3_sdfhx1_0
    undecided registers spare_c2r0_sdfhx1_0
    undecided registers spare_c2r2_sdfhx1_0
    undecided registers spare_c3r0_sdfhx1_0
    undecided registers spare_c3r1_sdfhx1_0
    undecided registers spare_c4r0_sdfhx1_0
    undecided registers spare_c4r1_sdfhx1_0
    undecided registers spare_c4r3_sdfhx1_0
    undecided registers spare_c5r0_sdfhx1_0
    undecided registers spare_c5r1_sdfhx1_0
    undecided registers spare_c5r2_sdfhx1_0
    undecided registers spare_c5r3_sdfhx1_0

and in the tall slot 13::

    undecided registers spare_c0r2_sdfhx1_1
    undecided registers spare_c0r5_sdfhx1_1
    undecided registers spare_c1r0_sdfhx1_0
    undecided registers spare_c1r2_sdfhx1_0
    undecided registers spare_c1r4_sdfhx1_0
    undecided registers spare_c2r1_sdfhx1_1
    undecided registers spare_c2r3_sdfhx1_1
    undecided registers spare_c2r5_sdfhx1_1
    undecided registers spare_c3r0_sdfhx1_0
    undecided registers spare_c3r1_sdfhx1_0
    undecided registers spare_c3r2_sdfhx1_1
    undecided registers spare_c3r3_sdfhx1_1
    undecided registers spare_c3r4_sdfhx1_0

``scripts/scan_source.py`` on each final netlist traces every scan input that
the ``constrained`` check finds unconstrained (16 in each mode in the wide
slot, 13 in the tall one) back to exactly these spare flops' QN, directly or
through one buffer, for example::

    u_brick_port.brick_write_data[55]$_DFF_P_/SI <- spare_c3r1_sdfhx1_0/QN through 0 buffers
    u_lane1.u_bank3.m1_operand[30]$_DFF_P_/SI <- spare_c2r2_sdfhx1_0/QN through 1 buffers
    u_ray_input.g_queue[0].g_entry[2].stored[122]$_DFF_P_/SI <- spare_c0r2_sdfhx1_1/QN through 1 buffers

``rtl/points.txt`` lists 121 registers in the wide slot and 118 in the tall
slot: the same spare flops, the 104 stepper weight bits
``u_lane0.u_stepper.d_weight[*]`` and ``u_lane1.u_stepper.d_weight[*]``, and
``u_lane0.u_tree.total[43]``. Every open point is an unused spare flop or a
register that ``make equiv-final`` decides::

    equivalence: 11381 stores of the RTL, each paired through 24 synthesis stages with one of the netlist's 11453 (72 spare flops and clock gates)
    equivalence: 230 outputs and 1168 bank pins compared, scan_out left out
    equivalence: netlist proved equal to the RTL

Its three negative cases end not equivalent in both slots (first
differences at ``cfg_rdata[1]``, ``sum_tdata[45]`` and ``sum_tdata[14]``);
the two register cases now take the gate to its
complement, because the threshold-voltage recovery left an XOR2x1 at the
data pin of ``u_lane0.u_tree.total[43]`` in the tall slot, which the old
fixed replacement cell did not change.

ECO bases
---------

The metal-only ECO stage was rehearsed on both new bases and signed off with
``[frozen]`` 10 of 10, no clock net rerouted (run record Metal-only ECO
rehearsal, section Release 1.7).

Release run
-----------

A fresh clone of commit b3563d2 beside the locked limits (``/work/rel17``),
with an empty build folder and an empty home folder, ran ``make signoff`` in
57 min 25 s, exit 0. It built both slots from the RTL and signed them off,
each in its own folders:

* wide slot: final DEF sha256 b0f15fea..., the work-tree layout byte for
  byte; SIGNOFF OPEN, 28 passed (rebuilt 5 of 5, goals 5 of 5, record 19 of
  19), open only ``equiv`` and ``constrained`` under their ``tool:`` rows
* tall slot: final DEF sha256 af9ea949..., the work-tree layout byte for
  byte; SIGNOFF OPEN, 28 passed (rebuilt 5 of 5, goals 5 of 5 with 84.385
  mW, record 19 of 19), open only the same two rows

Every project check and negative case of ``make signoff`` passed in both
slots, with the figures of the sections above. CI (``.ci/run``) on a clean
clone of b3563d2 with an empty home folder passed its 6 steps in 19 min 42 s.

What was not run
----------------

* No top level was built with the new views; they were read by the
  project's top-level check only.
* The wide slot's higher clock power (+0.73 mW against 1.5), its SLVT share
  and the probe at + 0.10 were not traced to single cells or nets.
* The wide ECO rehearsal ran before the views' setup entries took 2 ps more;
  the ECO layout's views were not checked again afterwards.
