Release 1.6
===========

Release 1.6 lays the netlist of release 1.5 out for the tall slot of the
next accelerator floorplan, 118.530 by 148.230 um, with the brick streams
on the east edge, the descriptors and sums on the south edge and the
register port, resets and scan ports on the west edge (plan, section
Derivative for a tall slot). The figures below come from the work-tree
sign-off of the derivative at commit 09aa7de (``build/signoff/projector-tall``,
final DEF sha256 83d33a47...) and the project's checks on the same layout,
unless a line names another run. The release run of commit fb8c069 rebuilt
the same DEF, and its ``points.txt`` files and unconstrained endpoints are
the same.

Same netlist
------------

The derivative synthesizes the RTL in its own folder, and ``make SLOT=tall
check-same-netlist`` compares the result with the main line's::

    PASS same_netlist: build/projector_tall/1_synth.v and build/projector/1_synth.v, sha256 314588d3354ffde90b517249fa75005085b7725e1648d7dc9967b712fc127406

Its negative case renames one gate in a copy and must fail. The main line's
final DEF after the slot changes is release 1.5's byte for byte (sha256
68ba2d8b...), in the work tree and in the release run.

Floorplan and placement
-----------------------

The floorplan check on the final layout passes 47 items, the slot's own
targets among them::

    PASS aspect: 118.530 x 148.230 um, ratio 0.7996
    PASS die_size: 118.530 x 148.230 um, slot tall 118.530 x 148.230 um
    PASS utilization: 52.91% of 16467 um2
    PASS pin_edges: 570 ports, 0 outside their region, 0 without a region

and its negative cases on the tall layout are rejected::

    FAIL pin_edge: cfg_wdata[0] at left 114.878 um, region left:0-66.7035
    FAIL pin_edge: brick_in_tdata[101] at bottom 59.265 um, region right:0-74.115
    FAIL settings_aspect: die_aspect 1.25

The plan's section Derivative for a tall slot gives the placement tries
and why the derivative has no lane region.

Timing
------

Setup at SS is +30.6 ps and hold +7.4 ps at FF and +22.5 ps at SS. The
worst setup path is the one of release 1.5, from the ``brick_out_tready``
port to ``u_brick_port.buffer_count[2]``, now at +30.6 ps against +18.8
ps, with the brick port's control region beside the brick pins on the
east edge (``runs/signoff_paths_tall.rst``). ``make brick-path``, on the
flow's own extraction, reads +24.6 ps on the derivative and +17.9 ps on the
main line for the same path.

``make SLOT=tall stall-path`` on the flow's extraction at SS::

    stall_path: clock gate enables: worst slack 86.6 ps, arrival 849.8 ps, from u_lane0.u_bank3.a0_address[0]$_DFF_P_/QN to u_lane1.u_stepper.u_s_gate.u_icg/ENA
    stall_path: lane 0 queue (9 endpoints): worst slack 102.4 ps, arrival 944.6 ps, from u_lane0.u_bank3.a0_address[0]$_DFF_P_/QN to u_ray_input.g_queue[0].count[3]$_DFF_P_/D
    stall_path: lane 1 queue (9 endpoints): worst slack 89.8 ps, arrival 952.6 ps, from u_lane0.u_bank3.a0_address[0]$_DFF_P_/QN to u_ray_input.g_queue[1].count[3]$_DFF_P_/D

The descriptor take of both lanes meets its budget with 90 ps or more to
spare; the main line reads +83.8 and +80.3 ps for the two queues. No
pending row is needed for it.

Clock tree and hold cells
-------------------------

``make SLOT=tall check-clock-tree``: 296.4 ps of insertion and 36.4 ps of
skew at SS, over 11,139 registers (48 of them spare) and the 16 bank clock
pins. ``make SLOT=tall hold-cells``: 3,256 hold cells, 1,040 on scan links,
25 on spare flops' links, 628 at bank inputs, 803 at port inputs and 760
functional, under the bound of 764 (run record Hold cells in release 1.6).

Power and grid
--------------

Workload power is 84.59 mW, 55.16 mW of it in the banks; the goal of 84.6
mW is met by 0.01 mW. Against the main line the clock network draws 6.38
mW (5.70), the logic 12.19 mW (11.97), the flops 10.85 mW (10.82) and
leakage 1.14 mW (1.12). The tree drives its leaf clusters of 32 registers
with larger buffers than the main line's (438 BUFx12f against 156, 449
BUFx6f against 728) over less wire (35.4 mm against 45.9 mm, ``make
wire-classes``). The static drop is 1.759% on VDD and 1.825% on VSS,
both at lane 0's bank 0, as in the main line. The sign-off's ``grid``,
``drc`` (0 violations) and ``lvs`` pass, so the M6 and M8 offsets of the
main line serve the tall bank rows.

Scan and unconstrained endpoints
--------------------------------

The 16 chains keep the rules (15 of 742 or 743 flops on ``clk``, one of 80
on ``cfg_clk``), none ends on a spare flop, and every ``scan_out`` is
timed. The sign-off's ``constrained`` check finds 15 unconstrained
endpoints in each mode, the same in both. The timing audit lists 17; the
other two are the D pins of the reset synchronizers' first stages, which
the check does not count. Each of the 15 is a scan input after an unused
spare flop (``scripts/scan_source.py`` on the final netlist):

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Unconstrained scan input
     - Launched by
   * - ``u_brick_port.g_buffer[0].stored_data[6]`` SI
     - ``spare_c3r0_sdfhx1_0`` QN
   * - ``u_lane0.u_bank0.m1_weight[4]`` SI
     - ``spare_c2r5_sdfhx1_1`` QN, 1 buffer
   * - ``u_lane0.u_bank2.window[44]`` SI
     - ``spare_c3r3_sdfhx1_1`` QN
   * - ``u_lane0.u_bank3.m2_voxel[4]`` SI
     - ``spare_c3r2_sdfhx1_1`` QN, 2 buffers
   * - ``u_lane0.u_bank3.u_mul.carry_high[11]`` SI
     - ``spare_c3r4_sdfhx1_0`` QN, 1 buffer
   * - ``u_lane0.u_context.gen_context[1].value_q[25]`` SI
     - ``spare_c0r4_sdfhx1_1`` QN, 2 buffers
   * - ``u_lane1.brick_read_data[33]`` SI
     - ``spare_c2r0_sdfhx1_1`` QN
   * - ``u_lane1.u_bank0.m1_operand[14]`` SI
     - ``spare_c0r3_sdfhx1_1`` QN, 1 buffer
   * - ``u_lane1.u_bank0.window[47]`` SI
     - ``spare_c1r5_sdfhx1_0`` QN, 2 buffers
   * - ``u_lane1.u_bank2.ahead_address[19]`` SI
     - ``spare_c2r1_sdfhx1_1`` QN, 1 buffer
   * - ``u_lane1.u_bank2.d_voxel[12]`` SI
     - ``spare_c2r4_sdfhx1_1`` QN, 1 buffer
   * - ``u_lane1.u_bank2.m1_voxel[8]`` SI
     - ``spare_c2r3_sdfhx1_1`` QN, 1 buffer
   * - ``u_lane1.u_bank2.u_mul.sum_row[21]`` SI
     - ``spare_c0r5_sdfhx1_1`` QN
   * - ``u_ray_input.g_queue[0].g_entry[1].stored[8]`` SI
     - ``spare_c1r0_sdfhx1_0`` QN
   * - ``u_ray_input.g_queue[0].g_entry[4].stored[34]`` SI
     - ``spare_c1r3_sdfhx1_0`` QN, 1 buffer

``make SLOT=tall check-spare-shift`` clocks the 48 spare flops in shift
mode and times these 15 scan inputs at both corners (worst hold 14.3 ps).

Open points of ``equiv`` and ``rtl``
------------------------------------

``equiv/points.txt`` lists exactly the 15 spare flops above::

    undecided registers spare_c0r3_sdfhx1_1
    undecided registers spare_c0r4_sdfhx1_1
    undecided registers spare_c0r5_sdfhx1_1
    undecided registers spare_c1r0_sdfhx1_0
    undecided registers spare_c1r3_sdfhx1_0
    undecided registers spare_c1r5_sdfhx1_0
    undecided registers spare_c2r0_sdfhx1_1
    undecided registers spare_c2r1_sdfhx1_1
    undecided registers spare_c2r3_sdfhx1_1
    undecided registers spare_c2r4_sdfhx1_1
    undecided registers spare_c2r5_sdfhx1_1
    undecided registers spare_c3r0_sdfhx1_0
    undecided registers spare_c3r2_sdfhx1_1
    undecided registers spare_c3r3_sdfhx1_1
    undecided registers spare_c3r4_sdfhx1_0

``rtl/points.txt`` lists 120 registers: those 15 spare flops, the 104
stepper weight bits ``u_lane0.u_stepper.d_weight[*]`` and
``u_lane1.u_stepper.d_weight[*]``, and ``u_lane0.u_tree.total[43]``::

    undecided registers u_lane0.u_stepper.d_weight[0]
    ...
    undecided registers u_lane0.u_tree.total[43]
    undecided registers spare_c0r3_sdfhx1_1
    ...
    undecided registers spare_c3r4_sdfhx1_0

Every open point is an unused spare flop or a register that ``make
SLOT=tall equiv-final`` decides. On the derivative's final netlist it
reports::

    equivalence: 11381 stores of the RTL, each paired through 24 synthesis stages with one of the netlist's 11453 (72 spare flops and clock gates)
    equivalence: 230 outputs and 1168 bank pins compared, scan_out left out
    equivalence: netlist proved equal to the RTL

and its three negative cases end not equivalent (first differences at
``cfg_rdata[1]``, ``sum_tdata[45]`` and ``sum_tdata[14]``).

Other checks on the derivative
------------------------------

* Spares: 744 in 24 groups on the 4 by 6 grid, every point within 32 um of
  each kind (28.7 um at worst, AO21x1 and OA21x2), at least 23 gates and 2
  flops near every point and 115 gates and 10 flops in each region.
* Headroom probe: 0 tracks at the flow's adjustments + 0.05 and + 0.10.
* Top level: 562 ports timed at SS and at FF on the tall views at 833 ps and
  4 ns; the main line's LEF is rejected by the size assertion. The worst
  slack of each interface (``make SLOT=tall check-toplevel``, the same in
  the release run)::

    Interface            Setup SS (ps)  Hold SS (ps)  Hold FF (ps)
    descriptors          114.9          35.9          11.3
    sums                 93.8           42.6          19.7
    brick load           84.7           56.4          19.8
    brick unload         38.4           52.2          23.9
    register port        1906.5         32.7          8.6
    scan chain 15        2597.2         44.8          16.6
    scan chains 0 to 14  265.5          20.6          11.8
    compute reset        697.5          none          none
    configuration reset  771.5          none          none

* View bounds: 272 interface arcs bound the block at SS and FF, by 0.31 ps
  at least.
* Gate-level bench: 24 of 24 runs pass on the final netlist.
* SLVT share 9.1%, flops behind clock gates 97.7%.

What was not run
----------------

* No top level was built with the tall views; they were read by the
  project's check only.
* The port-input and scan-link hold cells were traced to the arrival of
  the brick load's port registers (29.0 ps after the reference register's
  early arrival at FF, mean, against 20.6 ps in the wide slot; 281 cells
  behind the ``brick_in`` port buffers against 144) and to the chains'
  clock leaf changes (2,285 against 1,908), not path by path.
