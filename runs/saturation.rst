Saturation status
=================

Release 1.4 adds ``ERRORS`` bit 3, ``SATURATED``, in the metal layers of the
1.3 base layers, with spares. This record gives the trials that set the RTL
structure, the patch, the slack on the nets that it loads, and the release
run.

Trials of the structure
-----------------------

Each trial applied a patch to the rebuilt base, wrote the patched database
without routing, synthesized the trial's RTL and ran the sign-off's logic
checks on the patched netlist (``signoff run signoff/projector.toml --only
logic -D layout=6_patched`` with its own ``--out``), about 8 minutes a run.
Before each run, a random simulation of both netlists on shared register
states (the spare flops renamed to their RTL partners) found every register
input and clock gate enable equal, so a register left without a partner was
not a wrong patch. Trials B to F kept the eight flags of trial A and changed
only the sticky bit's register; C to F set it from ``step_event[0]``, a
register that keeps its name, in place of the flags, to separate the causes.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Trial
     - Sticky bit
     - Logic checks
   * - A
     - one register in the port, set from the eight flags (flag and
       ``w_pending``), reset through its gate and input from a net of the
       reset tree
     - ``error_saturated`` without a partner in ``equiv`` and ``rtl``,
       ``read_data[3]`` differs; the eight flags paired
   * - B
     - as A, no reset
     - without a partner
   * - C
     - set from ``step_event[0]``, reset from the reset tree net
     - without a partner
   * - D
     - set from ``step_event[0]``, no reset
     - paired; ``equiv`` open only on unused spare flops
   * - E
     - set from ``step_event[0]``, reset in the gate enable only, from the
       reset tree net
     - without a partner
   * - F
     - as E, with the reset taken from the synchronizer's output
       (``u_rst_sync.q``)
     - paired; ``rtl`` passed, 7 of 7 items
   * - G
     - no sticky register in the port: each bank's flag sticky, reset and
       clear in its gate enable, the reset from the reset tree net
     - the eight flags without a partner
   * - H
     - as G, the reset from the synchronizer's output (taken)
     - all paired; ``rtl`` passed, 7 of 7 items; ``equiv`` open on 10
       unused spare flops only

A register whose inputs came from new registers (A, B) was left without a
partner, and so was one that took the reset from a net of the reset tree
(C, E, G). The structure of H meets both, so the RTL was changed to it (the
plan's sections Saturation status and RTL freeze).

The patch
---------

``eco/saturation.patch`` implements H on the base rebuilt from 7cead4c
(hash checked). Each bank's flag takes the first flop of a group of its
own, behind that group's clock gate, and the second flop of each of those
eight groups is taken as used, since its gate now opens. The overflow gates
stand in the group nearest the bank's adder, the flag in the group nearest
its W register where the two differ. ``scripts/patch_taps.py`` on the base
DEF gives:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Kind
     - Used
     - Groups
   * - SDFHx1, ICGx1
     - 8, 8
     - c2r2, c2r3 (lane 0 and 1 bank 0), c4r0, c4r1 (bank 1), c4r2, c4r3
       (lane 1 and 0 bank 2), c5r1, c5r2 (lane 0 and 1 bank 3)
   * - AND2x2, AO21x1
     - 8, 9
     - each flag's group (the clamped write and the gate enable), and the
       ERRORS read in c0r0
   * - INVx2, OA21x2
     - 4, 4
     - the overflow of lanes 0 and 1 banks 0 and 1 (c2r2, c2r3, c4r1, c4r2)
   * - NOR2x1
     - 7
     - the overflow of banks 2 and 3 (c4r2, c5r1, c5r2), the OR tree (c3r1,
       c4r2) and the clear (c0r0)
   * - NAND2x1
     - 5
     - the OR tree (c2r2, c4r1, c4r2, c5r2, c3r1)
   * - OR2x2, BUFx8, BUFx4
     - 1, 1, 1
     - the reset or clear and its buffer (c2r3), the OR's buffer (c3r1)

That is 56 spares named (40 gates, 8 flops, 8 gates' clock gates), and 64
taken with the flops behind the driven gates. The patch has 288 changes on
115 nets and taps 41 connections on 33 base nets, each at most 34.1 um from
its spare (the driver of ``_12893_``, lane 1 bank 2's W enable, to group
c4r2). The reset comes from ``u_rst_sync.q`` beside group c2r3 and the clear
from the register port's ``_13352_`` and ``copy_wdata[3]``.

A first layout had lane 0 bank 2's flag in group c5r3, 60 um from its
overflow gate in c4r2. That path left 13.4 ps of setup at the slow corner
(flow timing) on the tap net ``_33775_``, which had 71.9 ps on the base; the
flag moved to c4r3, 29 um from the gate, and the figure below is 22.4 ps.

Slack on the nets that the patch loads
--------------------------------------

``scripts/tap_slack.tcl`` reads the worst setup and hold slack through the
driver of every base net that the patch loads, in functional mode with the
flow's own extraction, on the base and on the ECO layout (``make
metal-eco``, files ``tap_slack_base.rpt`` and ``tap_slack_eco.rpt``). The
nets whose setup fell the most (ps):

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 12 14

   * - Net (what it carries)
     - Setup SS base
     - Setup SS ECO
     - Hold SS ECO
     - Setup FF ECO
     - Hold FF base
     - Hold FF ECO
   * - ``_33775_`` (lane 0 bank 2 overflow)
     - 71.9
     - 22.4
     - 185.6
     - 355.4
     - 91.1
     - 92.2
   * - ``net4725`` (lane 1 bank 1 overflow)
     - 72.7
     - 25.7
     - 163.4
     - 376.2
     - 80.0
     - 80.9
   * - ``net8617`` (lane 0 bank 1 overflow)
     - 83.9
     - 39.2
     - 156.5
     - 375.7
     - 83.2
     - 83.7
   * - ``_34873_`` (lane 1 bank 1 overflow)
     - 90.9
     - 41.3
     - 158.5
     - 385.4
     - 66.7
     - 74.6
   * - ``_11020_`` (the synchronized reset)
     - 86.3
     - 85.8
     - 39.1
     - 229.8
     - 16.3
     - 17.5
   * - ``_00167_`` (``copy_wdata[3]``)
     - 326.2
     - 255.3
     - 66.4
     - 470.3
     - 17.3
     - 28.0

Every one of the 33 nets keeps positive setup and hold at both corners. The
largest setup loss is on ``_13352_`` (the register port's write decode,
474.6 to 101.1 ps at SS), whose clear now reaches the eight flags' gates
across the core; the lowest setup after is 22.4 ps. No hold slack fell by
more than 19 ps (``_12829_`` at SS, 192.3 to 173.5 ps; ``net2777`` at FF,
133.7 to 122.9 ps), and the lowest hold after is 16.7 ps at FF. No path needed a stronger buffer, a nearer spare or a delay
cell. The new paths themselves, to the flags' inputs and their gates'
enables, have 362 to 438 ps of setup at SS in the sign-off's timing
(``timing/func/SS/sta.tsv``).

The ECO stage
-------------

From ``make metal-eco`` (``metal_eco_route.log``)::

    eco: patch eco/saturation.patch accepted, 288 changes on 115 nets
    eco: before slow setup wns 27.277694702148438 hold wns 22.3612060546875
    eco: global route without overflow
    eco: detailed route left 0 violations
    eco: 99610 instances and 862 shapes on V7 to M9 unchanged
    eco: wires changed on 115 patch nets, 0 clock nets and 9 other signal nets
    eco: routing check of the ECO database 0 violations
    eco: after slow setup wns 22.41668701171875 hold wns 22.361114501953125
    eco: after fast setup wns 166.26580810546875 hold wns 7.7371063232421875

Before routing, ``make eco-logic`` ran the sign-off's logic checks on the
patched database against the synthesis of the 1.4 RTL: size, structure,
crossings and frozen passed, ``rtl`` passed 7 of 7, and ``equiv`` was open
on 10 unused spare flops only.

Sign-off of the change
----------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of e2e37fe built
the base, the synthesis of the 1.4 RTL, the ECO layout and its views, and
ran the sign-off (44 minutes). It passed 28 checks, the decks, ``rtl``,
``gatesim``, ``goals`` and both faults among them; ``frozen`` passed 10 of
10 with 0 cells added, removed, resized or moved and 124 nets rerouted.
``rebuilt`` failed because the committed views were still those of 1.3;
they were replaced by the views of this run (6f1b852), which the release
run then held. ``equiv`` and ``constrained`` were open under their
``tool:`` rows.

``points.txt`` of ``equiv`` lists exactly ten registers, all unused spare
flops::

    undecided registers spare_c0r0_sdfhx1_0
    undecided registers spare_c0r2_sdfhx1_0
    undecided registers spare_c1r0_sdfhx1_0
    undecided registers spare_c1r1_sdfhx1_0
    undecided registers spare_c1r2_sdfhx1_0
    undecided registers spare_c2r0_sdfhx1_0
    undecided registers spare_c3r0_sdfhx1_0
    undecided registers spare_c3r3_sdfhx1_0
    undecided registers spare_c5r0_sdfhx1_0
    undecided registers spare_c5r3_sdfhx1_0

``points.txt`` of ``rtl`` lists the same ten, 104 bits of the two
steppers' ``d_weight`` and ``u_lane1.u_tree.total[43]``, which rest on the
check's random runs as in every trial above. No clamp flag, none of the
eight groups of the change and not ``u_cfg_port.read_data[3]`` is listed,
so every register of the change is proved. ``constrained`` found ten
unconstrained scan inputs in each mode, and ``scripts/scan_source.py`` on
the ECO netlist traces each back, through 0 to 2 hold buffers, to one of
the same ten flops:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unconstrained scan input
     - Launched by
   * - ``u_brick_port.g_buffer[3].stored_data[61]``
     - ``spare_c5r3_sdfhx1_0``
   * - ``u_brick_port.g_buffer[3].stored_data[87]``
     - ``spare_c5r0_sdfhx1_0``
   * - ``u_lane0.gen_stage[2].gen_value.value_q[14]``
     - ``spare_c0r2_sdfhx1_0``
   * - ``u_lane0.u_bank2.u_mul.carry_high[11]``
     - ``spare_c1r1_sdfhx1_0``
   * - ``u_lane0.u_bank3.m1_operand[9]``
     - ``spare_c3r3_sdfhx1_0``
   * - ``u_lane0.u_context.gen_context[1].du_q[1]``
     - ``spare_c1r0_sdfhx1_0``
   * - ``u_lane0.u_stepper.d_weight[51]``
     - ``spare_c3r0_sdfhx1_0``
   * - ``u_lane0.u_stepper.s_v[14]``
     - ``spare_c1r2_sdfhx1_0``
   * - ``u_lane1.u_bank2.u_mul.rounded_product[9]``
     - ``spare_c2r0_sdfhx1_0``
   * - ``u_ray_input.g_queue[0].g_entry[4].stored[4]``
     - ``spare_c0r0_sdfhx1_0``

The two faults planted the change with lane 1's flags left out of the OR
and rebuilt the patched netlist; both were caught::

    eco_lane1_flags_rtl | caught by rtl:registers: 1 of 11199 registers' next states differ from the RTL: u_cfg_port.read_data[3]
    eco_lane1_flags_gatesim | caught by gatesim:final/test=saturation: fails from seed1, seed2, seed3, ones: BENCH FAIL: saturation, cycle 1065: after a clamp at the upper limit in lane 1: ...

The project's checks on the ECO layout (``make eco-checks``) passed: the
clock tree at 297.7 ps of insertion and 43.1 ps of skew (48 spare flop
clock pins counted), the final floorplan and chain check (46 passed) and
its negatives, the shift check of the spare flops (48 clocked, 15 scan
inputs after them timed, worst hold 17.3 ps) and its negative, the view
bounds (272 arcs at 2 slews and 2 loads, the smallest margin 0.43 ps) and
the top-level read at 833 ps and 4 ns, with the gating, threshold-voltage,
reset and scan checks. The headroom probe on the ECO layout read 0 tracks
of overflow. The ECO stage's refusals and the base hash check passed with
their negative cases.

Spares left
-----------

``make check-spares`` on the ECO layout, with the patch, takes its 56 spares
and the 8 flops behind the driven gates, and leaves 680 cells in 24 groups
(32 flops and 16 clock gates among them). Against the 1.3 bound of 32 um,
what is left is short of an AO21x1 (59.3 um at 123.1, 59.2), an OA21x2
(44.3 um), a BUFx8 (32.6 um), a flop and a clock gate (59.2 and 59.7 um at
120.1, 59.2): the east half of the band between the bank rows has used its
groups c4r1, c4r2, c5r1 and c5r2. Every region still holds at least 40
gates and 4 flops (the fewest, lane 1's steppers and weights, 133 gates and
10 flops), and 2,219 of 13,136 points have fewer than 20 gates or 2 flops
within 32 um. The comparison with the base found every spare in place and
the 56 named ones connected exactly as the patch says.

Full-layer build of the 1.4 RTL
-------------------------------

``make signoff-full`` in a clean clone of e2e37fe ran the whole flow on the
1.4 RTL and ``signoff run signoff/projector_full.toml`` with its own
``--out`` (39 minutes). Recorded, not released: SIGNOFF FAIL, with 26
checks passed, the decks, ``rtl``, ``gatesim`` and ``goals`` among them
(setup +33.3 ps, hold +7.6 ps, 83.64 mW, IR 1.76% and 1.83%, 47,562 placed
cells). What failed or stayed open:

* ``record``: ``runs/signoff.csv`` has no rows for ``projector-full``, since
  the build is not released and was not recorded.
* ``equiv``: 15 of 48 spare flops undecided, under the ``tool:`` row.
* ``constrained``: 19 endpoints, the 15 scan inputs after spare flops and
  four ``scan_out`` ports whose chains end on a spare flop in this
  placement, under the ``tool:`` row.
