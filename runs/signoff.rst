Whole sign-off runs
===================

First whole run
---------------

The first whole run (``signoff run signoff/projector.toml``) on the routed
layout with two contexts failed two checks and passed the other 27::

    FAIL  ir           0 of 2 items passed, 1101 s
            fail drop/VDD: 8.0416 % (at most 2), 56.3 mV at _49168_ (2.592, 62.91)
            fail drop/VSS: 22.496 % (at most 2), 157 mV at _70444_ (124.038, 11.88)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for projector: run once with --record, and commit it

The grid was rebuilt (see the run record Power grid), and the next whole run
wrote ``runs/signoff.csv`` with ``--record``.

Run from a clean checkout
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
1d80637 with an empty build folder and an empty home folder. It rebuilt the
layout from the RTL through the GDS, the hand-off views and the picture in
about 7 minutes, ran the whole sign-off, then the project's own checks. It
took 24 minutes in all. The verdict and the figures::

    PASS  slack        36 of 36 items passed, 328 s
    PASS  ir           2 of 2 items passed, 1031 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS projector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================= ===================================
Figure                                    Value
========================================= ===================================
setup slack, func, SS                     +56.6 ps
hold slack, func, FF and SS               +5.8 ps and +14.0 ps
setup slack, shift, SS                    +6.50 ns
clock latency, skew, port-register skew   263 ps, 34 ps, 15 ps
clock slew at the registers, typical      33 ps
IR drop, VDD and VSS                      0.73% (5.1 mV), 0.99% (6.9 mV)
power of the workload, typical corner     78.0 mW, 51.8 mW of it in the banks
placed cells, synthesized cells           51,324 and 38,526
die, utilization after routing            148.176 by 118.530 um, 64.4%
lines, branches covered                   98.7%, 98.3%
mutants caught, general and control       29 of 30, 19 of 20
router violations, deck markers judged    0, 0
========================================= ===================================

The project's own checks then passed on the same layout: the negative cases
were each rejected, the size (38,509 cells against 75,000, an own check since
removed in favour of the sign-off's figures), the gated flops
(10,905 of 11,163, 97.7%), the SLVT share (4.1%), the four-state reset check
on the RTL and the synthesized netlist, the scan shift through all 16 chains
of the final netlist, the clock tree (insertion 304.1 ps, skew 35.9 ps at
the slow corner) and the floorplan check of the floorplan and the placed
layout.

Two mutants survived, within the bar: a compute reset that leaves the
input's skid register set, and a configuration reset whose replayed
acknowledge comes one cycle early. The testbench then got a directed case
for each (a reset with the skid register and the head both holding a
descriptor, behind sum back-pressure and behind the mode barrier, and 240
configuration resets of two cycles swept over a held read whose data
differs from the read before). Both still survive, and we read both as
equivalent within the interface: the first shows only with a compute reset
of a single clk cycle, which the interface forbids (at least eight cfg_clk
cycles), and the second only moves the acknowledge one cycle earlier, when
the read data register already holds the access's data. With a one-cycle
reset pulse, outside the interface, the design as written also let one sum
out after the reset; that case is not tested. The same round of tests
raised coverage to 99.0% of lines and 99.2% of branches (``--only
design,bench,coverage,mutants``).

Run after the chains were stitched again
----------------------------------------

The scan chains are now stitched again after the clock tree, the ECO moves
hold chains onto the branches that need them, and ``scan_en`` is timed in
shift mode (run records Hold cells and Scan enable). ``make signoff
SIGNOFF_FLAGS=--record`` ran on the working tree at commit 83461c7, whose
build was current, and took 17 minutes. Two runs before it failed and were
mended: one on the crossing of the reset pins in shift mode, which the case
analysis had hidden, and one on 12 pins over the slew limit where the first
version of the hold-chain move left small cells driving a long wire. The
verdict and the figures::

    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  crossings    8 of 8 items passed, 222 s
    PASS  electrical   13 of 13 items passed, 288 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  ir           2 of 2 items passed, 790 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS projector: 29 passed; not applicable: frozen, antenna, levels, faults, record

========================================= ===================================
Figure                                    Value
========================================= ===================================
setup slack, func, SS                     +53.1 ps
hold slack, func, FF and SS               +6.6 ps and +23.9 ps
setup slack, shift, SS                    +6.48 ns (on the scan-enable tree)
clock latency, skew, port-register skew   263 ps, 34 ps, 20 ps
clock slew at the registers, typical      30 ps
IR drop, VDD and VSS                      0.73% (5.1 mV), 1.02% (7.2 mV)
power of the workload, typical corner     77.7 mW, 51.8 mW of it in the banks
placed cells, synthesized cells           46,543 and 38,526
die, utilization after routing            148.176 by 118.530 um, 62.4%
lines, branches covered                   99.0%, 99.2%
mutants caught, general and control       29 of 30, 19 of 20
router violations, deck markers judged    0, 0
========================================= ===================================

The project's own checks passed on the same layout: the negative cases, the
gated flops (97.7%), the SLVT share (6.8%), the four-state reset check, the
scan shift through all 16 chains in the order of ``4_scan_chains.txt``, the
clock tree (insertion 303.9 ps, skew 35.8 ps at the slow corner), the
floorplan check, and the top-level read of the hand-off views with its
negative cases (run record Hand-off views read at a top level).

Where the margin is
~~~~~~~~~~~~~~~~~~~

``runs/signoff_paths.rst`` (``make signoff-paths``) holds the worst paths of
this run, copied from the sign-off's reports. The setup margin at SS lies in
the arithmetic of the stepper, from ``r_factor_u`` through an OR2x4 with a
fanout of 42 and a chain of FAx1 cells to ``d_weight``, and the 100 worst
endpoints (53 to 89 ps) spread over both steppers, the sum trees, the banks'
multipliers and the contexts, so no single unit holds the block back. The
next things to try would be a stronger or cloned driver for that fanout of
42, SLVT on the full adders of the stepper path within the 28% bar, and
closer skew between the stepper's gated branches. The worst hold paths, at FF
(+6.6 ps) and at SS (+23.9 ps), both end at ``u_cfg_port.hold_wdata[13]``
behind one delay cell on ``cfg_wdata[13]``, where the minimum input delay is
0.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
eacee84 (tag ``v1.0``), beside the project so that the lock was compared,
with an empty build folder and an empty home folder. It rebuilt the layout
from the RTL and took 27 minutes. The final DEF equals the one of the run of
83461c7 byte for byte, and the figures agree with it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  slack        36 of 36 items passed, 336 s
    PASS  ir           2 of 2 items passed, 985 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS projector: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release run. The project's own checks passed
after it: the negative cases, gating, SLVT share, the reset checks, the scan
shift, the clock tree, the floorplan check and the top-level read of the
views with its negative cases. ``runs/signoff_paths.rst`` was written from
this run.

Not judged here: antenna rules (the kit has none), and the bank macros,
which have a typical-only timing view and no layout, so every path and power
figure that touches them is an estimate. The DRC deck ran on 36 of the die's
180 windows.

Release 1.0.1 run
-----------------

The same command ran on a fresh clone of commit 64cbd5a (tag ``v1.0.1``),
beside the project, with an empty build folder and an empty home folder, in
31 minutes. It rebuilt the layout from the RTL, and the final DEF equals
that of release 1.0 byte for byte (sha256 b36b2f52...5a89). The new hand-off
views were rebuilt and matched the committed ones::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  slack        36 of 36 items passed, 422 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS projector: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks passed after it, with the floorplan check's
negative cases, the top-level read counted from the clock files with its
three negative cases, and the view bounds with the writer's own views
rejected.

Release 1.1 run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
a06953a (tag ``v1.1``), beside the project, with an empty build folder and
an empty home folder, in 43 minutes while CI ran beside it. It rebuilt the
833 ps layout from the RTL, and the final DEF equals that of the work-tree
run of the run record Closure at 833 ps byte for byte (sha256
01ca9203...8658)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  slack        36 of 36 items passed, 474 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS projector: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release run, with setup slack +20.5 ps and
hold slack +8.7 ps. The project's own checks passed after it, and
``runs/signoff_paths.rst`` was written from this run. The worst setup path
is the bank update loop of lane 1's bank 1, and the 100 worst setup
endpoints lie in the banks, the steppers, the trees, the brick port, a
context and the sum output, from +20.5 to +48.9 ps.

Release 1.2 run
---------------

``make signoff`` ran on a fresh clone of commit d2d3ef5 (tag ``v1.2``),
beside the project, with an empty build folder and an empty home folder, in
24 minutes, and exited with status 0. The release bars were not used,
because they allow nothing open and the grade's power goal is open in
``signoff/pending``. It rebuilt the layout from the RTL; both the route stage
and the ECO printed ``global route without overflow``, and the final DEF
equals that of the work-tree run of commit 912991c byte for byte (sha256
7acaef1b...66f5)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  power        4 of 4 items passed, 736 s
    PASS  ir           2 of 2 items passed, 860 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 85.35 (at most 84.6) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN projector (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

The report gives setup slack +29.2 ps, hold slack +7.7 ps and an IR drop of
1.83%. The project's own checks passed after it, the final-layout chain check
and its negative cases, the top-level read of the 1.2 views and their bounds
at two slews and two loads among them. ``runs/signoff_paths.rst`` was written
from the work-tree run of the same layout.

Release 1.3 run
---------------

``make signoff`` ran on a fresh clone of commit 7cead4c (tag ``v1.3``),
beside the project, with an empty build folder and an empty home folder, in
27 minutes, and exited with status 0. It rebuilt the layout from the RTL; the
route stage printed ``global route without overflow`` for its first route and
after the repair, and the final DEF equals that of the work-tree run of
commit 9e6b058 byte for byte (sha256 33d3fa2d...e010)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  structure    7 of 7 items passed, 88 s
    OPEN  equiv        5 of 6 items passed, 290 s
            error registers: 15 of 11194 registers' next states are undecided: spare_c0r0_sdfhx1_0, ...
    PASS  slack        36 of 36 items passed, 335 s
    PASS  gatesim      22 of 22 items passed, 762 s
    PASS  rtl          7 of 7 items passed, 839 s
    PASS  power        4 of 4 items passed, 892 s
    PASS  ir           2 of 2 items passed, 983 s
    OPEN  constrained  17 of 19 items passed, 1144 s
            fail endpoints/shift: 15 endpoints are unconstrained: u_brick_port.brick_write_data[117]$_DFF_P_/SI, ...
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN projector (not signed off): 28 passed; open: equiv, constrained; not applicable: frozen, antenna, levels, faults

The report gives setup slack +35.8 ps, hold slack +7.6 ps, 84.23 mW of
workload power (the goal of 84.6 mW met) and an IR drop of 1.83%. The two
open checks are those of the ``tool:`` rows in ``signoff/pending``: the
undecided registers are spare flops, and the unconstrained endpoints are the
scan inputs after spare flops, which the sign-off's timing leaves unclocked.
The project's own checks passed after it, among them the headroom probe (0
tracks), the spare checks and their negative cases, the spare flops' shift
timing (48 clocked, worst hold +17.3 ps on the 15 scan inputs after them),
the ECO stage's refusals, the base hash check and its negative case, the
clock tree (297.6 ps, 43.2 ps) and the top-level read of the 1.3 views.
``runs/signoff_paths.rst`` was written from the work-tree run of the same
layout.

Release 1.4 run
---------------

``make signoff`` ran on a fresh clone of commit 6f1b852 (tag ``v1.4``),
beside the project, with an empty build folder and an empty home folder, in
40 minutes, and exited with status 0. It built the release 1.3 base from
commit 7cead4c (hash check passed), synthesized the 1.4 RTL, ran the ECO
stage's patch phase and the sign-off's logic checks on the patched netlist
(size, structure, crossings, frozen and ``rtl`` passed, ``equiv`` open on
unused spare flops only), routed the patch, and signed the ECO layout off.
Its final DEF equals that of the work-tree sign-off of e2e37fe byte for
byte (sha256 e86fc57c...)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  structure    7 of 7 items passed, 125 s
    PASS  slack        36 of 36 items passed, 331 s
    PASS  frozen       10 of 10 items passed, 377 s
    OPEN  equiv        5 of 6 items passed, 406 s
            error registers: 10 of 11205 registers' next states are undecided: spare_c0r0_sdfhx1_0, ...
    PASS  gatesim      24 of 24 items passed, 902 s
    PASS  power        4 of 4 items passed, 929 s
    PASS  drc          3 of 3 items passed, 983 s
    PASS  rtl          7 of 7 items passed, 1003 s
    PASS  ir           2 of 2 items passed, 1015 s
    OPEN  constrained  17 of 19 items passed, 1146 s
            fail endpoints/shift: 10 endpoints are unconstrained: u_brick_port.g_buffer[3].stored_data[61]$_DFF_P_/SI, ...
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 310 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN projector (not signed off): 30 passed; open: equiv, constrained; not applicable: antenna, levels

The report gives setup slack +34.4 ps, hold slack +7.6 ps, 84.24 mW of
workload power (the goal of 84.6 mW met) and an IR drop of 1.83%. The two
open checks are those of the ``tool:`` rows in ``signoff/pending``: the
undecided registers are the ten spare flops that the change leaves unused
and that feed a scan input, and the unconstrained endpoints are the scan
inputs after those ten flops (run record Saturation status). The faults
planted the change with lane 1's flags left out of the OR, and ``rtl`` and
the gate-level bench caught it. The project's own checks on the ECO layout
passed after it: the clock tree (297.7 ps, 43.1 ps), the final floorplan and
chains, the spare checks with the patch and their negative cases, the spare
flops' shift timing, the view bounds, the top-level read of the 1.4 views,
the headroom probe (0 tracks), the ECO stage's refusals and the base hash
check with their negative cases. ``runs/signoff_paths.rst`` was written
from this run.

Release 1.5 run
---------------

``make signoff`` ran on a fresh clone of commit 5031079 (tag ``v1.5`` in
the work tree), beside the project, with an empty build folder and an empty
home folder, in 35 minutes, and exited with status 0. It built the
full-layer layout from the RTL, whose final DEF equals that of the
work-tree sign-off of 6273fc7 byte for byte (sha256 68ba2d8b...)::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  bench        16 of 16 items passed, 276 s
    OPEN  equiv        5 of 6 items passed, 286 s
            error registers: 19 of 11206 registers' next states are undecided: spare_c0r0_sdfhx1_0, ...
    PASS  slack        36 of 36 items passed, 494 s
    PASS  lvs          7 of 7 items passed, 502 s
    PASS  rtl          7 of 7 items passed, 922 s
    PASS  gatesim      24 of 24 items passed, 985 s
    PASS  drc          3 of 3 items passed, 1014 s
    PASS  power        4 of 4 items passed, 1063 s
    PASS  ir           2 of 2 items passed, 1152 s
    OPEN  constrained  17 of 19 items passed, 1335 s
            fail endpoints/func: 19 endpoints are unconstrained: u_brick_port.g_buffer[0].stored_data[120]$_DFF_P_/SI, ...
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN projector (not signed off): 28 passed; open: equiv, constrained; not applicable: frozen, antenna, levels, faults

The report gives setup slack +18.8 ps, hold slack +7.3 ps at FF and
+23.2 ps at SS, 83.66 mW of workload power (the goal of 84.6 mW met) and an
IR drop of 1.83%. The two open checks are those of the ``tool:`` rows in
``signoff/pending``: the 19 undecided registers are the spare flops whose
output feeds a functional scan input, and the 19 unconstrained endpoints
are the scan inputs after them (run record Release 1.5). The project's own
checks on the same layout, from the same run::

    PASS clock_tree_insertion: 293.1 ps, limit 350.0 ps
    PASS clock_tree_skew: 36.4 ps, limit 80.0 ps
    46 passed, 0 failed
    PASS toplevel: 562 ports timed at SS, 8 listed without a check
    PASS view bounds: 272 interface arcs at SS and FF and 4 slews and loads bound the block, the smallest by 0.32 ps
    PASS spare shift: 48 spare flops clocked, 19 scan inputs after them timed, worst setup 9767.6 ps, worst hold 15.4 ps
    PASS headroom: no overflow
    headroom: 1 tracks of overflow on 1 gcell edges, adjustments M2 0.40, M3 0.30, M4-M7 0.20 (flow + 0.10), 52065 nets unrouted first, build/projector/6_final.odb
    equivalence: 11381 stores of the RTL, each paired through 24 synthesis stages with one of the netlist's 11453 (72 spare flops and clock gates)
    equivalence: 230 outputs and 1168 bank pins compared, scan_out left out
    equivalence: netlist proved equal to the RTL
    equivalence: rejected, first difference at cfg_rdata[1] in frame 4
    equivalence: rejected, first difference at sum_tdata[43] in frame 45
    equivalence: rejected, first difference at sum_tdata[14] in frame 156
    PASS hold_cells: 612 functional hold cells, at most 764

The probe at the flow's adjustments plus 0.10 is recorded, not held to a
bar. The metal-only ECO rehearsal on this base ran in the work tree (run
record Metal-only ECO rehearsal); the release run does not repeat it.

Release 1.6 run
---------------

``make signoff`` ran on a fresh clone of commit fb8c069 (tag ``v1.6`` in
the work tree), beside the project, with an empty build folder and an empty
home folder, in 58 minutes, and exited with status 0. It built and signed
off both slots. The main line's final DEF is release 1.5's byte for byte
(sha256 68ba2d8b...), and its sign-off ended as in the Release 1.5 run::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN projector (not signed off): 28 passed; open: equiv, constrained; not applicable: frozen, antenna, levels, faults

The derivative's final DEF equals that of the work-tree sign-off of 09aa7de
byte for byte (sha256 83d33a47...)::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  bench        16 of 16 items passed, 240 s
    OPEN  equiv        5 of 6 items passed, 244 s
            error registers: 15 of 11202 registers' next states are undecided: spare_c0r3_sdfhx1_1, ...
    PASS  slack        36 of 36 items passed, 293 s
    PASS  lvs          7 of 7 items passed, 371 s
    PASS  gatesim      24 of 24 items passed, 753 s
    PASS  drc          3 of 3 items passed, 789 s
    PASS  power        4 of 4 items passed, 804 s
    PASS  ir           2 of 2 items passed, 897 s
    PASS  rtl          7 of 7 items passed, 946 s
    OPEN  constrained  17 of 19 items passed, 1031 s
            fail endpoints/func: 15 endpoints are unconstrained: u_brick_port.g_buffer[0].stored_data[6]$_DFF_P_/SI, ...
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN projector-tall (not signed off): 28 passed; open: equiv, constrained; not applicable: frozen, antenna, levels, faults

The report gives setup slack +30.6 ps, hold slack +7.4 ps at FF and +22.5
ps at SS, 84.59 mW of workload power (the goal of 84.6 mW met) and an IR
drop of 1.83%. The two open checks are those of the ``tool:`` rows, with
the derivative's 15 spare flops and the 15 scan inputs after them (run
record Release 1.6). The project's own checks on the derivative, from the
same run::

    PASS clock_tree_insertion: 296.4 ps, limit 350.0 ps
    PASS clock_tree_skew: 36.4 ps, limit 80.0 ps
    47 passed, 0 failed
    PASS toplevel: 562 ports timed at SS, 8 listed without a check
    PASS view bounds: 272 interface arcs at SS and FF and 4 slews and loads bound the block, the smallest by 0.31 ps
    PASS spare shift: 48 spare flops clocked, 15 scan inputs after them timed, worst setup 9771.1 ps, worst hold 14.3 ps
    headroom: 0 tracks of overflow on 0 gcell edges, adjustments M2 0.35, M3 0.25, M4-M7 0.15 (flow + 0.05), 52732 nets unrouted first, build/projector_tall/6_final.odb
    headroom: 0 tracks of overflow on 0 gcell edges, adjustments M2 0.40, M3 0.30, M4-M7 0.20 (flow + 0.10), 52732 nets unrouted first, build/projector_tall/6_final.odb
    equivalence: netlist proved equal to the RTL
    PASS base: build/projector_tall/6_final.def matches eco/tall/base_layers.sha256
    PASS hold_cells: 760 functional hold cells, at most 764
    stall_path: lane 1 queue (9 endpoints): worst slack 89.8 ps, arrival 952.6 ps, from u_lane0.u_bank3.a0_address[0]$_DFF_P_/QN to u_ray_input.g_queue[1].count[3]$_DFF_P_/D
    brick_path: worst slack 24.6 ps, arrival 999.1 ps, from brick_out_tready to u_brick_port.buffer_count[2]$_DFF_P_/D
    PASS same_netlist: build/projector_tall/1_synth.v and build/projector/1_synth.v, sha256 314588d3354ffde90b517249fa75005085b7725e1648d7dc9967b712fc127406

Every negative case of both slots was rejected or refused. The ECO
rehearsal on the derivative's base is not part of ``make signoff``; it ran
in the work tree (run record Metal-only ECO rehearsal).

