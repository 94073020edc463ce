Trial of the 1.0 RTL at 833 ps
==============================

The next speed grade runs the compute clock at 833 ps (1.2 GHz) in place of
943 ps. Everything else stays as released: the slow corner with 5% derates,
28 ps of setup and 8 ps of hold uncertainty, absolute port budgets (brick
streams 470 ps, descriptors and sums 375 ps, register port 1.8 ns on the
4 ns configuration clock), the outline of 148.176 by 118.530 um and 52%
starting utilization. In this trial we took the 1.0 RTL unchanged through
synthesis, the floorplan and placement, with the flow's scan swap and
stitch, clock gates and setup repair, to find which paths fail and why
before anything is changed.

Only the compute period was changed:

================================= =========================================
File                              Change
================================= =========================================
``sdc/func.sdc``                  ``compute_period`` 833.0
``design.json``                   ``period_ns`` and ``target_ns`` of ``clk``
                                  0.833
``scripts/toplevel_common.tcl``   ``compute_period`` 833.0
================================= =========================================

The trial's clone also set the locked limit of the compute clock to 0.833 ns.
Only the sign-off reads that file, and it was not run, so the change had no
effect on the trial; the project keeps the lock as it is.

The shift mode keeps its own 10 ns in ``sdc/shift.sdc``. The testbench clocks
(``tb/projector_tb.sv``, ``tests/reset_check_tb.sv``) still run at 0.943 ns,
which matters only once the simulator runs again.

Size
----

``make place`` ran in a clone of main at commit 3b1bacb with a build folder
of its own and took about a minute and a half on four threads. The clone was
then brought to commit 64cbd5a, whose RTL, constraints and layout scripts are
the same, so the placement stayed current, and ``make check-floorplan``
passed on both the floorplan (39 checks) and the placed layout (45 checks).

================================== ===================== =====================
Figure                             1.0 (943 ps)          Trial (833 ps)
================================== ===================== =====================
synthesized cells, registers       38,534 and 11,163     38,908 and 11,163
cell area after synthesis, banks   6,318.9 and 2,247.2   6,351.7 and 2,247.2
                                   um2                   um2
synthesis estimate of the layout   met, 4 ps to spare    missed by 27 ps
die from the floorplan script      148.176 by 118.530 um 148.500 by 118.800 um
starting utilization (check)       52.66% of 16,454 um2  52.62% of 16,530 um2
the same netlist at the 1.0 core   52.66%                52.86%
standard cells after placement     42,631                42,797
SLVT share after placement         6.3%                  9.7%
placed cell area                   9,812 um2, 60%        9,862 um2, 60%
================================== ===================== =====================

The floorplan script sizes the die from the netlist, so it grew by one row
and six sites. At the 1.0 outline the new netlist starts at 52.86%, inside
the check's band of 52 +/- 2%; that figure was computed from the check's
own count and was not run as a floorplan. Synthesis named the reset
synchronizer to ``brick_in_tready`` as its latest path. The placement's
setup repair resized 817 cells, removed 483 buffers and inserted 434.

Timing at placement
-------------------

``scripts/stage_paths.tcl``, run by the layout tool with ``RESULTS_DIR``
and ``PATHS_DIR``, times a database as the flow loads it
(``flow/setup_corners.tcl``, slow corner), with the placement estimate of
the parasitics and ideal clocks on the placed database, or with the flow's
SPEF and propagated clocks on a final one. It holds ``scan_en`` at 0, as the
func mode does; with ``scan_en`` free, as the flow leaves it, the trial gave
the same 22 endpoints. ``scripts/path_groups.py`` groups the paths by unit
and measures each path (cells, cell and wire delay, longest net, distance
from launch to capture).

======================================== ========= ========= ==== =====
Database, at 833 ps                      WNS (ps)  TNS (ps)  < 0  < 30
======================================== ========= ========= ==== =====
trial, placed                            +8.6      0         0    22
trial, placed without the setup repair   -38.0     -75.6     2    4
1.0, placed                              -51.7     -1,782    109  381
1.0, final (tree, flow SPEF)             -71.8     -9,578    434  993
1.0, final at 943 ps, for reference      +38.2     0         0    0
======================================== ========= ========= ==== =====

The trial meets 833 ps at placement, but only with ideal clocks. The 1.0
layout had 263 ps of latency, 34 ps of skew and 20 ps of port-register skew
at sign-off (35.8 ps of skew at the slow corner in the clock tree check),
and its paths lost a median of 35.4 ps from placement to the final database,
a tenth of them 93 ps or more. To see where the tree and routing will bite,
we timed the 1.0 layout's own placed and final databases at 833 ps, and
gave each endpoint of the trial the change that the same endpoint saw in
the 1.0 layout from placement to the end. That projection gives 30 failing
endpoints and 139 under 30 ps, worst -59.5 ps, TNS -456 ps. It is a guide,
not a result: it carries the 1.0 flow's repair after the tree, which aimed
at 943 ps, and the flow's SPEF, which read the 1.0 layout 15 ps slower
than the sign-off (+38.2 against +53.1 ps at 943 ps; the stall path agreed
with the record Stall path on the routed layout at 85.0 ps).

Failing and near-failing endpoints
----------------------------------

Counts are endpoints under 0 and under 30 ps, then the worst slack in ps.
N and M stand for any lane and bank.

.. list-table::
   :header-rows: 1
   :widths: 30 13 13 13 31

   * - Group (endpoint unit, from)
     - Trial placed
     - Projected
     - 1.0 at 833
     - Cause
   * - brick port outputs (``brick_in_tready``, ``brick_out_tvalid``, from
       ``u_rst_sync``)
     - 0, 0, +73.8
     - 2, 2, -59.5
     - 2, 4, -51.2
     - placement, wire
   * - stepper weights (``u_laneN.u_stepper.d_weight``, from ``r_factor``,
       stage R)
     - 0, 11, +9.6
     - 14, 51, -35.6
     - 69, 85, -71.8
     - logic depth
   * - sum tree (``u_laneN.u_tree.total``, from ``u_mul`` rows, M2)
     - 0, 8, +17.3
     - 4, 33, -33.3
     - 29, 43, -62.1
     - logic depth
   * - brick port registers (``u_brick_port`` handshake and count, from
       ``brick_out_tready``)
     - 0, 0, +40.4
     - 1, 2, -27.5
     - 3, 4, -31.2
     - placement
   * - multiplier rows (``u_laneN.u_bankM.u_mul`` rows, from ``m1_*``, M1)
     - 0, 3, +8.6
     - 9, 22, -25.7
     - 38, 234, -41.2
     - logic depth, fan-out
   * - rounded product (``u_mul.rounded_product``, M2)
     - 0, 0, +57.4
     - 0, 4, +3.5
     - 16, 26, -46.9
     - logic depth
   * - contexts (``u_laneN.u_context`` position and refill, stage I)
     - 0, 0, +57.9
     - 0, 6, +4.8
     - 57, 93, -47.3
     - fan-out
   * - stall (the lanes' gate enables and bank read enables)
     - 0, 0, +157.7
     - 0, 2, +9.5
     - 2, 14, -25.0
     - logic depth, placement
   * - bank update (``u_laneN.u_bankM.w_data``, stage U)
     - 0, 0, +49.6
     - 0, 16, +14.9
     - 203, 445, -59.8
     - fan-out, logic depth
   * - sum output (``u_sum_output.sum_ready``, from ``sum_tready``)
     - 0, 0, +71.6
     - 0, 0, +31.8
     - 2, 2, -48.1
     - placement
   * - register file counters (``u_cfg_port``)
     - 0, 0, +95.8
     - 0, 0, +34.1
     - 7, 11, -58.1
     - logic depth
   * - accumulator (context accumulators and ``sum_value``, U)
     - 0, 0, +115.0
     - 0, 0, +70.8
     - 6, 23, -8.8
     - logic depth
   * - all others (descriptor input, ray and sum outputs, rest of the
       banks)
     - 0, 0, +92.6
     - 0, 1, +27.3
     - 0, 9, +10.2
     -
   * - total
     - 0, 22, +8.6
     - 30, 139, -59.5
     - 434, 993, -71.8
     -

In the trial placement the 22 endpoints split as lane 0's stepper 9 and
lane 1's 2, lane 0's tree 6 and lane 1's 2, and 3 rows of lane 1's bank 2
multiplier. The cause of each group was read off its worst path, in the
trial and in the 1.0 layout:

* Stepper weights. The 13 by 13 weight product in R takes 21 to 24 cells
  and 700 to 720 ps of cell delay, with under 5 ps of wire. In the 1.0
  layout a buffer on an ``r_factor`` bit also drives 30 loads.
* Multiplier rows. Eight full-adder arcs through five ``FAx1`` cells in
  series, 36 to 121 ps each, behind an operand bit that fans out to the 13
  partial-product rows (15 fF). In the 1.0 layout the rows path also has a
  42 um net from ``m1_weight``.
* Sum tree. Four carry-save levels (about 380 ps) and the 44-bit
  carry-propagate add (about 300 ps) in M2, 18 to 25 cells, fed by rows
  from multipliers up to 33 um away.
* Bank pipelines out of place. No region holds a bank's pipeline beside its
  bank. Lane 0's multiplier rows were placed between x = 11 and 36 um,
  near the stepper's weights (x = 10 um), while its banks stand between
  x = 81 and 142 um, and lane 1's bank 3 has its A0 address 97 um west of
  the bank. The read data and the W update cross that distance; they have
  margin now (the read data register 254 ps), which the 1.0 layout had
  lost to 81 ps.
* Brick port. ``brick_in_tready`` and ``brick_out_tvalid`` are ``in_ready``
  and ``out_valid`` gated by the synchronized reset. Its flop sits at
  (78, 15) um, the pins at the north edge (y = 118.8 um), and the path
  runs through the reset net's buffers and 105 um of wire. The handshake
  and count registers that ``brick_out_tready`` reaches were placed at the
  south edge (y = 6 to 9 um), 110 to 130 um from their pin.
* Stall. The A0 and W address registers that feed the distance-six
  compares sit a median of 60 um from their bank's pins in the trial (53 of
  56 ``a0_address`` bits farther than 30 um), as the record Bank registers
  found for the 1.0 layout. The path crosses the block (118 um from launch
  to capture in the 1.0 layout), but its nets add only about 25 ps between
  pins: its 513 ps of cells are the compares, the OR tree and the enable
  logic, loaded by those nets. After the tree the gate's clock arrives about
  110 ps before the launch flop's, and the gate has become an ``ICGx8DC``
  with 95 ps of setup against the 45 ps of the ``ICGx1`` at placement. The
  1.0 layout lost 108 to 210 ps on these paths from placement to the end.
* Bank update. ``u_base_from_w`` drives 34 loads and its inverter 32 more,
  ahead of a ripple of seven ``FAx1`` in the saturating add. This is the
  distance-one loop from W through the forward select back to W.
* Contexts. The grant net drives 39 loads (38.9 fF) in the trial and 28
  in the 1.0 layout, across the 32-bit selects of position and increment,
  ahead of the 32-bit add. The refill path from a lane queue's read
  pointer has three nets of 16 to 21 loads.
* Sum output. ``u_sum_output`` sits 57 um from its pins, and ``sum_tready``
  enters the count update ahead of the room compare.
* Register file counters. The 1.0 netlist built the 32-bit event counters
  as a chain of about 20 OR gates; synthesis at 833 ps rebuilt them, and they
  now have 95.8 ps.

Paths
-----

The worst path of the trial, a multiplier row of lane 1's bank 2, at
placement with ideal clocks::

    Startpoint: u_lane1.u_bank2.m1_operand[13]$_DFF_P_
    Endpoint: u_lane1.u_bank2.u_mul.sum_row[23]$_DFF_P_
    Fanout    Cap   Slew  Delay   Time   Description
         2    1.4   26.8   48.6   48.6 ^ u_lane1.u_bank2.m1_operand[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        13   15.2   69.0   49.2  126.8 ^ rebuffer5762/Y (BUFx3_ASAP7_75t_L)
         1    3.8  138.2  120.8  284.8 v _55489_/SN (FAx1_ASAP7_75t_L)
         1    3.9  136.8   92.1  376.9 ^ _55490_/CON (FAx1_ASAP7_75t_L)
                                           ... 5 stages
         2    2.6   98.2  104.0  731.6 v _55512_/SN (FAx1_ASAP7_75t_L)
         1    0.8   32.5   41.5  773.1 v _56002_/Y (XOR2x1_ASAP7_75t_L)
                                 773.2   data arrival time
                          -28.0  805.0   clock uncertainty
                          -23.2  781.8   library setup time
                                   8.6   slack (MET)

The stepper's weight product, lane 0, the worst of 11 such endpoints::

    Startpoint: u_lane0.u_stepper.r_factor_u[1]$_DFF_P_
    Endpoint: u_lane0.u_stepper.d_weight[4]$_DFF_P_
         6    4.8   24.6   44.4   44.4 v u_lane0.u_stepper.r_factor_u[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        13    9.3   60.8   34.4   78.8 ^ rebuffer5665/Y (INVx2_ASAP7_75t_L)
        10    6.4   32.9   50.9  129.7 v _57651_/Y (XNOR2x2_ASAP7_75t_SL)
                                           ... 20 stages
         1    0.7   36.5   20.9  751.5 v _57960_/SN (FAx1_ASAP7_75t_L)
         1    0.7   18.8   15.0  766.4 ^ _57961_/Y (INVx1_ASAP7_75t_L)
                                   9.6   slack (MET)

The stall in the 1.0 final database at 833 ps, from a compare register of
lane 1's bank 3 to a context gate of lane 0 across the block::

    Startpoint: u_lane1.u_bank3.a0_address[5]$_DFF_P_
    Endpoint: u_lane0.u_context.gen_context[1].u_moving_gate.u_icg
                    27.8    0.6  285.3 ^ u_lane1.u_bank3.a0_address[5]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
         2   10.5   83.8  100.5  385.8 ^ u_lane1.u_bank3.a0_address[5]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
        10   29.5   50.8   30.2  482.5 ^ rebuffer2220/Y (CKINVDCx20_ASAP7_75t_L)
                                           ... 4 stages
        13   27.7   69.9   58.9  697.2 v remap8315/Y (OR2x4_ASAP7_75t_SL)
                                           ... 4 stages
         1   14.1   93.6   64.4  916.0 ^ _44743_/Y (AO21x2_ASAP7_75t_L)
                    95.5    7.8  923.8 ^ u_lane0.u_context.gen_context[1].u_moving_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
                    30.7    1.5 1009.0 ^ u_lane0.u_context.gen_context[1].u_moving_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L)
                          -28.0  981.0   clock uncertainty
                           12.5  993.5   clock reconvergence pessimism
                          -94.7  898.7   library setup time
                                 -25.0   slack (VIOLATED)

The port paths lose the full 110 ps, because their budgets are absolute:
``ray_tready`` went from +135.7 to +25.7 ps and ``sum_ready`` from +61.9 to
-48.1 ps in the 1.0 final database. In the trial placement the worst port
paths are ``brick_out_tready`` to ``u_brick_port.buffer_count[2]`` (+40.4 ps,
input buffer at (95, 32) um, register at (114, 6) um), ``sum_tready`` to
``sum_ready`` (+71.6 ps), ``brick_out_tvalid`` (+73.8 ps), ``ray_tready``
(+137.8 ps) and the descriptor inputs (+197.3 ps).

Plan of fixes
-------------

Each fix goes at the cause that the paths show. New stages go only ahead of
the bank read at the end of A0. Between the read and the write only work
moves between the six stages, so the read-to-write distance and the
forwarding window stay as they are.

* Stall, RTL: decide it one cycle earlier. Each bank registers its
  distance-six compare from the values that A0 and W will take at the next
  edge (the S address unless stalled, and the U update's address unless
  stalled, since W empties during a stall). The stall is then the OR of eight
  such flags and the registered room flag, all flops, and the OR is
  duplicated per lane and for the west end, so that no compare logic lies on
  the net across the block. The cycle behaviour is unchanged. Reason: the
  1.0 stall path spends 639 ps from the compare register to the gate, and
  the tree takes 110 ps of clock and 50 ps of gate setup from it.
* Stall and bank pipelines, floorplan: a region for each bank's A0 and W
  registers, compares and flags beside its pin channel, and the OR copies
  on the centre line. Regions for each lane's multipliers, tree and U
  stage between its contexts and its banks, as the plan's floorplan draws
  them. Reason: the A0 and W registers sit 48 to 60 um from their banks,
  and lane 0's multipliers 50 to 100 um west of theirs.
* Stall, flow: keep the stalled gates small (an ``ICGx1`` or ``ICGx2`` with a
  buffer behind it) and time the gate enables at placement with a margin
  for the early gate clock, about 150 ps. Reason: the tree builder chose
  ``ICGx8DC`` (95 ps setup), and placement saw the gates with ideal clocks.
* Brick port outputs, RTL and floorplan: give the brick port a copy of the
  synchronized reset (a second last stage fed by the same first stage),
  placed with the output gates against the north edge. Check that the
  crossing rules and the interface's reset behaviour accept the copy.
  Reason: the reset flop is 105 um from the pins and shares the reset net's
  buffers.
* Brick port registers and sum output, floorplan and RTL: a region for the
  brick port's handshake, state and count registers along the north edge
  between the brick pins, and one for ``u_sum_output`` beside the sum pins on
  the west edge. In both, compute the next count and flag for both values
  of the ready input and select by it last. Reason: the registers sit 57 to
  130 um from their pins, and the ready enters ahead of the arithmetic.
* Stepper weights, RTL (ahead of the read): form the factors (4096 minus the
  fraction, steered to the bank parities) from the S registers, so that A0
  holds factors in place of fractions, and split the 13 by 13 product
  between A0 and R, partial products and carry-save rows in A0, the final
  add in R, at the cost of wider A0 registers. The weights still reach D in
  the same cycle. Reason: R holds the whole product (720 ps) while A0 holds
  a subtract and a select.
* Multiplier, RTL (retiming within the six stages): the stage into the
  ``m1_*`` registers has at least 220 ps to spare (233 ps in the trial,
  221 ps in the 1.0 final database). Recode the weight (radix 4) there, so
  that M1 reduces 8 rows in place of 14, with two carry-save levels fewer.
  Reason: M1 is eight full-adder arcs deep, behind a fan-out of 13.
* Sum tree and rounded product, RTL (retiming within the six stages): hand
  the tree's total to U as two carry-save rows and fold it into the
  accumulator add with one more carry-save level. Reason: M2 has +17 ps at
  placement and U +115 ps, and the 44-bit add is about 300 ps of M2's
  680 ps.
* Bank update, RTL (within U): duplicate ``u_base_from_w`` per byte, and add
  the rounded product to both the W result and the base in parallel, then
  select and saturate, so that the forward select leaves the adder's path.
  Reason: the select drives 66 loads ahead of the add in the distance-one
  loop, which no retiming can open.
* Contexts, RTL (stage I): add each context's increment to its own position
  in parallel and select after the adds, and register the next grant one
  cycle early with a copy per field group; keep a registered head entry per
  lane queue for the refill. Reason: the grant's fan-out of 28 to 39 loads
  comes ahead of the 32-bit add.
* Synthesis: try ``FAx1`` as a cell not to use (in synthesis and in the
  layout's list) and a higher synthesis effort, each in a commit of its own,
  judged by the placed and projected slack and the area. Reason: the full
  adders of the kit are weak, and the failing groups are chains of them;
  synthesis's own estimate missed by 27 ps.
* Placement repair: repair setup with a margin of about 35 ps, the 1.0
  layout's median loss from placement to the end. Reason: at ideal clocks
  the repair stopped at +8.6 ps, and with its removal of 483 buffers it
  left 22 endpoints under 30 ps, against 4 before it, for the tree to take
  from.
* Floorplan size: fix the die at the 1.0 outline rather than derive it from
  the netlist, and let the check judge the utilization. The band leaves
  about 190 um2 to 54%, or some 500 scan flops, for what the changes add.

The brick port, the stepper and the stall come first. The first two fail
first in the projection, and the stall lost up to 210 ps from placement to
the end in the 1.0 layout, more than any other group. Their fixes lie ahead
of the read or in the floorplan. Every RTL change above keeps the cycle
behaviour, so the cycle model, the testbench and its figures must come out
as before, and the netlist is proved against the new RTL as now.

What was run
------------

Run: synthesis, floorplan and placement (``make place``), the floorplan
check, and setup timing at the slow corner (``scripts/stage_paths.tcl``) of
the trial's placed database, of the same placement without its setup repair
(a copy of ``flow/place.tcl`` without ``repair_timing``, kept in the build
folder), and of the 1.0 build's ``3_place.odb`` and ``6_final.odb`` with its
``6_final.spef`` at 833 and 943 ps. The 1.0 databases were only read.

Not run: the clock tree, routing, the ECO and the sign-off at 833 ps; hold
and the fast corner; the shift mode; the simulator, the cycle model and
equivalence, since no RTL changed; a floorplan at the fixed 1.0 outline.
The projected column is an estimate from the 1.0 layout, not a timing of
the trial's own tree.
