Release notes
=============

The projector engine is released from this repository as commits, each
built from the RTL in a clean checkout by ``make signoff`` and judged
by the sign-off. Releases 1.0 to 1.5 are the main line in the wide slot,
1.6 is the derivative for the tall slot, 1.7 freezes the pins of both,
1.7.1 corrects 1.7's hand-off and lays both slots out again, and 1.7.2
repairs the register port.
Each release names the run that gave its figures. How to rebuild a release
is in the README, section Releases.

Release 1.7.2
-------------

Release 1.7.2 repairs two faults of the register port around the resets
and keeps the pins of both slots (the maps and pin references unchanged,
``make check-view-pins`` 568 of 568 in each slot). An access that the
configuration side has passed to the compute side now stays passed across a
configuration reset while ``cfg_req`` stays high, so a write raised while
``rst_n`` is asserted and held across a configuration reset is performed
once after the compute reset, where before it was acknowledged and lost.
After a configuration reset, a request dropped at the edge where the port
decides on a replay is no longer answered (interface specification,
section Resets; run record Register port across both resets). The
testbench's ``resets`` run covers both cases, and its pending row is gone.

The new netlist (sha256 6b3ffb22..., 38,914 cells against 39,057) differs
throughout, so both slots are laid out again as new ECO bases and both are
signed off: ``make signoff`` gives SIGNOFF PASS in the wide and in the tall
slot, with no pending row.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.7.1 (wide slot)
     - 1.7.2 (wide slot)
     - 1.7.1 (tall slot)
     - 1.7.2 (tall slot)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - placed standard cells
     - 45,907
     - 46,010
     - 45,992
     - 45,635
   * - hold cells: scan links, spare-flop links, bank inputs, port
       inputs, functional
     - 1,602: 144, 4, 694, 580, 180
     - 1,652: 206, 6, 651, 522, 267
     - 1,270: 229, 9, 395, 486, 151
     - 1,713: 193, 10, 703, 553, 254
   * - routed wire (sign-off)
     - 527.1 mm
     - 513.5 mm
     - 516.2 mm
     - 554.0 mm
   * - worst setup (SS) and hold (FF, SS), sign-off
     - +20.4 ps; +2.7 ps, +18.8 ps
     - +9.3 ps; +2.6 ps, +17.4 ps
     - +30.5 ps; +3.7 ps, +16.9 ps
     - +27.9 ps; +3.3 ps, +13.5 ps
   * - workload power (typical); clock network
     - 84.06 mW; 5.85 mW
     - 83.88 mW; 5.77 mW
     - 84.29 mW; 6.12 mW
     - 84.24 mW; 5.77 mW
   * - clock tree buffers (tree stage)
     - 1,012
     - 1,007
     - 995
     - 786
   * - static IR drop, VDD and VSS
     - 1.76%, 1.83%
     - 1.76%, 1.83%
     - 1.76%, 1.83%
     - 1.76%, 1.82%
   * - clock insertion and skew at SS (project check)
     - 314.6 ps, 47.9 ps
     - 296.7 ps, 33.3 ps
     - 293.2 ps, 35.5 ps
     - 286.4 ps, 35.1 ps
   * - SLVT share of cells; flops behind clock gates
     - 2.6%; 97.7%
     - 3.3%; 97.7%
     - 3.5%; 97.7%
     - 4.8%; 97.7%
   * - global route overflow, tracks: first route; probe at + 0.05; probe
       at + 0.10
     - 0; 0; 1
     - 0; 0; 0
     - 0; 0; 2
     - 0; 0; 33
   * - spare coverage, 32 um bound for every kind
     - 31.3 um at worst (BUFx8)
     - 31.3 um at worst (BUFx8)
     - 28.7 um at worst (AO21x1, OA21x2)
     - 28.7 um at worst (AO21x1, OA21x2)
   * - equivalence of the final netlist to the RTL (``make equiv-final``)
     - EQUIVALENT, 11,381 stores paired
     - EQUIVALENT, 11,381 stores paired
     - EQUIVALENT, 11,381 stores paired
     - EQUIVALENT, 11,381 stores paired
   * - top-level check, worst hold at FF (descriptors; scan chains 0 to 14)
     - +19.5 ps; +12.1 ps
     - +8.0 ps; +1.8 ps
     - +4.9 ps; +9.6 ps
     - +6.9 ps; +7.4 ps
   * - view bounds, smallest margin
     - 0.85 ps
     - 0.81 ps
     - 0.80 ps
     - 0.81 ps
   * - brick port handshake (``make brick-path``, flow's extraction)
     - +33.9 ps
     - +26.1 ps
     - +40.1 ps
     - +15.6 ps
   * - descriptor take into the queues, lane 0 and lane 1 (``make
       stall-path``)
     - +42.8 ps, +43.2 ps
     - +45.5 ps, +49.1 ps
     - +44.8 ps, +50.5 ps
     - +43.7 ps, +47.0 ps
   * - placement (``3_place``): legalized wire length (HPWL) and worst
       setup slack
     - 436,101 um, +41.2 ps
     - 436,240 um, +41.4 ps
     - 463,692 um, +41.7 ps
     - 452,829 um, -41.8 ps

Release 1.7.2 is commit 11b9a9b. A fresh clone of it beside the locked
limits, with empty build and home folders, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 27 min 57 s, exit 0: both slots SIGNOFF PASS
with the release bars, 30 checks passed in each (``rebuilt`` 5 of 5,
``goals`` 5 of 5, ``record`` 19 of 19), both final DEFs equal to the
work-tree layouts, and every project check passed (run record Release
1.7.2, section Release run).

The 1.7.1 figures are those of section Release 1.7.1, and its tree-stage
counts those of run records Wide slot of release 1.7 against release 1.5
and Tall slot of release 1.7.1. The 1.7.2
figures come from the work-tree sign-offs of the 1.7.2 layouts (final DEF
sha256 2b0454b2... in the wide slot, 9070d028... in the tall slot) with
``SIGNOFF_FLAGS=--record`` and the project's checks on them (run record
Release 1.7.2).

What changed:

* ``cfg_port``: the configuration reset keeps an access that is passed and
  not yet acknowledged while ``cfg_req`` is high, and the replay decision
  and the flag that ``cfg_req`` has been seen low read ``cfg_req`` at the
  edge itself. Two assertions follow the new rules.
* The tall slot keeps the shared settings for the first placement (pins
  left out) and has no density cap along its sum outputs. With the cap and
  the pins of 1.7.1 the new netlist drew 84.90 mW and left 8 tracks at the
  probe's + 0.05 (run record Tall slot of release 1.7.2).
* The ECO rehearsal patches name the new netlist's nets, and their brick
  port group buffers a data bit's port register, since the valid input's
  load in the wide base keeps only 5.6 ps of setup slack (run record
  Metal-only ECO rehearsal, section Release 1.7.2).

Figures that moved the wrong way, with their cause:

* Wide slot, setup at SS +20.4 to +9.3 ps, on ``brick_in_tvalid`` into
  ``u_brick_port.in_ready`` through three hold cells (``hold7563``,
  ``hold7624``, ``hold7825``); the top-level check reads +11.7 ps of setup
  and +1.0 ps of hold at FF on the brick load inputs.
* Wide slot, top-level hold at FF on the scan inputs +12.1 to +1.8 ps.
* Both slots, functional hold cells 180 to 267 and 151 to 254, within the
  bar of 764.
* Tall slot, routed wire +37.8 mm, brick path +40.1 to +15.6 ps and hold
  at SS +16.9 to +13.5 ps, on a placement that starts without the pins; the
  placement's own setup estimate is -41.8 ps, which the clock tree and
  route stages repair. None was traced further.
* Tall slot, probe at + 0.10 2 to 33 tracks; the bar is at + 0.05, where
  the probe is clean.

Release 1.7.1
-------------

Release 1.7.1 corrects what release 1.7 handed off, with the function, the
netlist (sha256 314588d3...) and the pins of 1.7 (the maps and pin
references unchanged, ``make check-view-pins`` 568 of 568 in each slot).
Each unused spare group's clock gate now has its enable, and its flops their
D inputs, on a tie-high cell (TIEHIx1), so the spare flops are clocked in
every mode (plan, section Spare cells). The library has that cell, which
the plan of release 1.4 had missed. Both slots are laid out again as new
ECO bases, and both are signed off: ``make signoff`` gives SIGNOFF PASS in
the wide and in the tall slot, with no pending row, for the first time
since release 1.1.

.. image:: layout_tall.png
   :width: 320
   :alt: Routed tall slot of release 1.7.1, with the bank rows at the north and south edges

The tall slot in release 1.7.1 (``make SLOT=tall layout-picture``): 118.530
by 148.230 um, each lane's bank row at the east end of its outer edge, the
descriptor and sum pins on the south edge beside the clock corner, the brick
pins on the east edge and the register and scan ports on the west edge, all
pins where release 1.6 put them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.7 (wide slot)
     - 1.7.1 (wide slot)
     - 1.7 (tall slot)
     - 1.7.1 (tall slot)
   * - sign-off verdict
     - SIGNOFF OPEN, two ``tool:`` rows
     - SIGNOFF PASS
     - SIGNOFF OPEN, two ``tool:`` rows
     - SIGNOFF PASS
   * - ``constrained``: unconstrained endpoints in the functional and
       shift modes; ``equiv`` registers decided
     - 16 and 16; 16 left undecided
     - 0 and 0; 11,204 of 11,204
     - 13 and 13; 13 left undecided
     - 0 and 0; 11,201 of 11,201
   * - timed endpoints (sign-off)
     - 59,273
     - 59,449
     - 59,279
     - 59,449
   * - placed standard cells
     - 45,718
     - 45,907
     - 45,671
     - 45,992
   * - logic gates; buffers and inverters; clock tree buffers
     - 20,177; 10,809; 1,136
     - 20,162; 10,990; 1,028
     - 20,265; 10,986; 880
     - 20,292; 11,300; 1,005
   * - hold cells: scan links, spare-flop links, bank inputs, port
       inputs, functional
     - 1,471: 181, 1, 455, 565, 269
     - 1,602: 144, 4, 694, 580, 180
     - 1,415: 131, 4, 632, 459, 189
     - 1,270: 229, 9, 395, 486, 151
   * - routed wire (sign-off)
     - 508.7 mm
     - 527.1 mm
     - 554.5 mm
     - 516.2 mm
   * - worst setup (SS) and hold (FF, SS), sign-off
     - +11.2 ps; +2.8 ps, +17.6 ps
     - +20.4 ps; +2.7 ps, +18.8 ps
     - +41.6 ps; +3.7 ps, +20.1 ps
     - +30.5 ps; +3.7 ps, +16.9 ps
   * - workload power (typical); clock network; outside the banks
     - 84.41 mW; 6.43 mW; 29.25 mW
     - 84.06 mW; 5.85 mW; 28.89 mW
     - 84.38 mW; 5.93 mW; 29.16 mW
     - 84.29 mW; 6.12 mW; 29.14 mW
   * - static IR drop, VDD and VSS
     - 1.76%, 1.83%
     - 1.76%, 1.83%
     - 1.76%, 1.83%
     - 1.76%, 1.83%
   * - clock insertion and skew at SS (project check)
     - 303.2 ps, 35.3 ps
     - 314.6 ps, 47.9 ps
     - 294.2 ps, 36.0 ps
     - 293.2 ps, 35.5 ps
   * - SLVT share of cells; flops behind clock gates
     - 8.8%; 97.7%
     - 2.6%; 97.7%
     - 4.5%; 97.7%
     - 3.5%; 97.7%
   * - global route overflow, tracks: first route; probe at + 0.05; probe
       at + 0.10
     - 0; 0; 20
     - 0; 0; 1
     - 0; 0; 3
     - 0; 0; 2
   * - spare coverage, 32 um bound for every kind
     - 31.3 um at worst (BUFx8)
     - 31.3 um at worst (BUFx8)
     - 28.7 um at worst (AO21x1, OA21x2)
     - 28.7 um at worst (AO21x1, OA21x2)
   * - equivalence of the final netlist to the RTL (``make equiv-final``)
     - EQUIVALENT, 11,381 stores paired
     - EQUIVALENT, 11,381 stores paired
     - EQUIVALENT, 11,381 stores paired
     - EQUIVALENT, 11,381 stores paired
   * - top-level check, worst hold at FF (descriptors; scan chains 0 to 14)
     - +16.1 ps; +10.4 ps
     - +19.5 ps; +12.1 ps
     - +0.3 ps; +1.0 ps
     - +4.9 ps; +9.6 ps
   * - view bounds, smallest margin
     - 0.25 ps
     - 0.85 ps
     - 0.03 ps
     - 0.80 ps
   * - brick port handshake (``make brick-path``, flow's extraction)
     - +17.6 ps
     - +33.9 ps
     - +43.5 ps
     - +40.1 ps
   * - descriptor take into the queues, lane 0 and lane 1 (``make
       stall-path``)
     - +113.9 ps, +90.0 ps
     - +42.8 ps, +43.2 ps
     - +40.3 ps, +41.1 ps
     - +44.8 ps, +50.5 ps
   * - placement (``3_place``): wire length (HPWL) and worst setup slack
     - 433,508 um, +49.2 ps
     - 436,101 um, +41.2 ps
     - 454,846 um, +9.4 ps
     - 463,692 um, +41.7 ps

Release 1.7.1 is commit 4fccaab. A fresh clone of it beside the locked
limits, with empty build and home folders, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 30 min 3 s, exit 0: both slots SIGNOFF PASS
with the release bars, 30 checks passed in each (``rebuilt`` 5 of 5,
``goals`` 5 of 5, ``record`` 19 of 19), both final DEFs equal to the
work-tree layouts, and every project check passed (run record Release
1.7.1, section Release run). CI on a clean clone of the same commit passed
its 6 steps in 10 min 14 s.

The 1.7 figures are those of section Release 1.7; the 1.7 tall slot's timed
endpoints come from its record row of that release. The 1.7.1 figures come
from the work-tree sign-offs of the 1.7.1 layouts (final DEF sha256
cf8d79cf... in the wide slot, 847d5389... in the tall slot) with
``SIGNOFF_FLAGS=--record`` and the project's checks on them (run record
Release 1.7.1). Wire is the sign-off's routed length, the placement figures
are the flow's own at the end of the placement stage, and the brick and
stall paths are the flow's own extraction at SS.

What changed:

* Spare groups: a TIEHIx1 holds the clock gate's enable and the two flops'
  D inputs, and the four TIELOx1 hold the gate inputs, so a group keeps 31
  cells. The spare check requires each unused gate's enable and flops' D
  inputs on the group's tie-high cell, and its new negative moves one enable
  onto a tie-low cell. The metal-only ECO stage
  cuts the enable and the D input from the tie-high cell as it did from the
  tie-low one, and its refusals are unchanged.
* The two ``tool:`` rows and the pending list are gone, and so is the
  stand-in ``make check-spare-shift``: the sign-off now times every spare
  flop and its links itself in both modes, and proves every register equal.
  The functional-mode row was the design's miss and the first attempt
  closed it (design review, section Hand-off corrections, finding J1).
* The clock tree check no longer holds ``scan_en`` at 1 to open the spare
  gates; it reads the functional mode as the constraints give it.
* The wide slot's first global placement leaves the fixed pins out, and its
  SLVT cells with 40 ps of setup slack go back to LVT after the ECO stage,
  as the tall slot's have since 1.7 (run record Wide slot of release 1.7
  against release 1.5, section Fixes in release 1.7.1).
* The tall slot caps the cell density at 58% along the path of its sum
  outputs for the global placements, which cleared the headroom probe at
  + 0.05 (run record Tall slot of release 1.7.1).
* The timing views' late output arcs take 1 ps more than the guard, and
  the views of both slots are new.
* The metal-only ECO stage holds the clock nets' wires fixed while the
  router routes the patch nets. On the tall slot's new base the rehearsal
  patch first moved one clock leaf net's access to a register clock pin by
  36 nm, and the clock bar stopped the stage as it should; with the
  wires held, no clock net changes in either slot (run record Metal-only
  ECO rehearsal, section Release 1.7.1).

Figures that moved the wrong way, with their cause:

* Wide slot, routed wire +18.4 mm, all of it in the logic's own signal nets
  (221.1 to 240.3 mm by ``make wire-classes``), on the placement that no
  longer starts from the pins. Which nets grew was not traced.
* Wide slot, clock insertion and skew in the project check, 303.2 to 314.6
  ps and 35.3 to 47.9 ps, with the latest arrival at a descriptor queue
  register. The tree stage's own estimate spans the same range as in 1.7,
  so the change arises in the routed clock nets; it was not traced further.
  Both stay within 350 and 80 ps.
* Wide slot, the descriptor take into the queues, +113.9 and +90.0 ps to
  +42.8 and +43.2 ps. The threshold-voltage recovery at 40 ps, new in this
  slot, takes SLVT cells back to LVT wherever that much setup slack
  remains, as it did in the tall slot in 1.7.
* Wide slot, hold at FF +2.8 to +2.7 ps; the hold repairs pad an end only up
  to the margin of 5 ps.
* Wide slot, hold cells 1,471 to 1,602 (functional ones 269 to 180): bank
  input hold cells rose from 455 to 694 on the new placement; not traced
  further.
* Tall slot, setup at SS +41.6 to +30.5 ps and hold at SS +20.1 to +16.9
  ps, on the new placement, with the worst setup path inside lane 0's
  stepper (``r_factor_u[1]`` to ``d_weight[30]``).
* Tall slot, clock network 5.93 to 6.12 mW and clock tree buffers 880 to
  1,005. The tree stage made 849 buffers on the layout without the corridor
  and 995 with it (run record Tall slot of release 1.7.1); the clocked
  spares add about 0.1 mW (estimate). The total fell by 0.09 mW; why the
  corridor's tree is larger was not traced.
* Tall slot, placement wire length 454,846 to 463,692 um: the corridor
  moves cells away from their nets; the same flow without it placed
  450,718 um.

Release 1.7
-----------

Release 1.7 freezes the pins of both slots and lays both out again, with
the function and the netlist unchanged. Each slot's released abstract is
kept unchanged as its pin reference: the LEF of release 1.5 (commit
5031079) for the wide slot in ``pins/reference/wide/projector.lef``, and
that of release 1.6 (commit fb8c069) for the tall slot in
``pins/reference/tall/projector.lef``. ``scripts/pin_map.py`` generates each
slot's map from its reference (``pins/wide.map``, ``pins/tall.map``), one
row for each of the 568 signal ports with its layer and its rectangle in die
coordinates. ``VDD`` and ``VSS`` have no row, because they are the power
grid's. The floorplan places every signal pin from the map as a fixed pin
before any cell is placed and stops on a port without a row or a row
without a port. The pin placer no longer runs, so the first global
placement already sees the pins.

The picture of the tall slot's 1.7 layout is ``doc/layout_tall.png`` at
commit b3563d2.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.5 (wide slot)
     - 1.7 (wide slot)
     - 1.6 (tall slot)
     - 1.7 (tall slot)
   * - outline
     - 148.176 by 118.530 um
     - 148.176 by 118.530 um
     - 118.530 by 148.230 um
     - 118.530 by 148.230 um
   * - placed standard cells
     - 47,349
     - 45,718
     - 48,016
     - 45,671
   * - logic gates; buffers and inverters; clock tree buffers
     - 20,170; 11,098; 1,057
     - 20,177; 10,809; 1,136
     - 20,169; 11,365; 1,101
     - 20,265; 10,986; 880
   * - hold cells: scan links, spare-flop links, bank inputs, port
       inputs, functional
     - 2,899: 934, 21, 722, 610, 612
     - 1,471: 181, 1, 455, 565, 269
     - 3,256: 1,040, 25, 628, 803, 760
     - 1,415: 131, 4, 632, 459, 189
   * - spares (cells; flops; clock gates)
     - 744; 48; 24, grid of 6 by 4
     - 744; 48; 24, grid of 6 by 4
     - 744; 48; 24, grid of 4 by 6
     - 744; 48; 24, grid of 4 by 6
   * - routed wire (sign-off)
     - 518.7 mm
     - 508.7 mm
     - 518.4 mm
     - 554.5 mm
   * - worst setup (SS) and hold (FF, SS), sign-off
     - +18.8 ps; +7.3 ps, +23.2 ps
     - +11.2 ps; +2.8 ps, +17.6 ps
     - +30.6 ps; +7.4 ps, +22.5 ps
     - +41.6 ps; +3.7 ps, +20.1 ps
   * - workload power (typical), outside the banks
     - 83.66 mW, 28.49 mW
     - 84.41 mW, 29.25 mW
     - 84.59 mW, 29.43 mW
     - 84.38 mW, 29.16 mW
   * - static IR drop, VDD and VSS
     - 1.76%, 1.83%
     - 1.76%, 1.83%
     - 1.76%, 1.83%
     - 1.76%, 1.83%
   * - clock insertion and skew at SS (project check)
     - 293.1 ps, 36.4 ps
     - 303.2 ps, 35.3 ps
     - 296.4 ps, 36.4 ps
     - 294.2 ps, 36.0 ps
   * - SLVT share of cells; flops behind clock gates
     - 5.8%; 97.7%
     - 8.8%; 97.7%
     - 9.1%; 97.7%
     - 4.5%; 97.7%
   * - global route overflow, tracks: first route; probe at + 0.05; probe
       at + 0.10
     - 0; 0; 1
     - 0; 0; 20
     - 0; 0; 0
     - 0; 0; 3
   * - spare coverage, 32 um bound for every kind
     - 31.3 um at worst; at least 138 gates and 12 flops a region
     - 31.3 um at worst (BUFx8); at least 135 gates and 6 flops a region
     - 28.7 um at worst; at least 115 gates and 10 flops a region
     - 28.7 um at worst (AO21x1, OA21x2); at least 210 gates and 10 flops
       a region
   * - equivalence of the final netlist to the RTL (``make equiv-final``)
     - EQUIVALENT, 11,381 stores paired
     - EQUIVALENT, 11,381 stores paired
     - EQUIVALENT, 11,381 stores paired
     - EQUIVALENT, 11,381 stores paired
   * - signal pins away from the slot's released abstract
     - (the reference)
     - 0 of 568
     - (the reference)
     - 0 of 568
   * - brick port handshake (``make brick-path``, flow's extraction)
     - +17.9 ps
     - +17.6 ps
     - +24.6 ps
     - +43.5 ps
   * - descriptor take into the queues, lane 0 and lane 1 (``make
       stall-path``)
     - +83.8 ps, +80.3 ps
     - +113.9 ps, +90.0 ps
     - +102.4 ps, +89.8 ps
     - +40.3 ps, +41.1 ps
   * - placement (``3_place``): wire length (HPWL) and worst setup slack
     - 433,954 um, +43.1 ps
     - 433,508 um, +49.2 ps
     - 450,687 um, +44.1 ps
     - 454,846 um, +9.4 ps

Release 1.7 is commit b3563d2. A fresh clone of it beside the locked
limits, with empty build and home folders, ran ``make signoff`` in 57 min 25
s, exit 0: both slots SIGNOFF OPEN with 28 checks passed and only the two
``tool:`` rows open, both final DEFs equal to the work-tree layouts, and every
project check passed. CI on a clean clone of the same commit passed its 6
steps in 19 min 42 s.

The 1.5 and 1.6 figures are those of their release sections. The 1.7
figures come from the work-tree sign-offs of the 1.7 layouts (final DEF
sha256 b0f15fea... in the wide slot, af9ea949... in the tall slot) and the
project's checks on them, which the release run of commit b3563d2 repeated
(run record Release 1.7, section Release run). Wire is the sign-off's routed length, the
placement figures are the flow's own at the end of the placement stage, and
the brick and stall paths are the flow's own extraction at SS.

Figures that moved the wrong way, with their cause:

* Wide slot, setup at SS +18.8 to +11.2 ps. The worst path is still
  ``brick_out_tready`` to ``u_brick_port.buffer_count[2]``. Its hold cell
  is now an HB2xp67 of 41 ps at SS, where 1.5 had a BUFx2 of 23 ps, because
  the input ports get 10 ps more hold margin in the layout stages (run record
  Hold cells in release 1.7).
* Hold at FF, +7.3 to +2.8 ps (wide) and +7.4 to +3.7 ps (tall), and at SS
  in the wide slot. The hold repairs pad an end only up to the margin of 5
  ps, and the sign-off reads 1.5 to 2.5 ps less than the flow at these ends.
* Wide slot, workload power +0.75 mW (84.41 mW, the goal of 84.6 mW met by
  0.19 mW). The clock network draws 0.73 mW more (6.43 against 5.70 mW),
  with 79 more clock buffers and 10.1 ps more insertion on the new
  placement; the tree was not traced further in 1.7 (see release 1.7.1).
* Wide slot, SLVT share 5.8% to 8.8%, and the probe at + 0.10 (recorded,
  not a bar) from 1 to 20 tracks. Not traced in 1.7; traced for 1.7.1 in the
  run record Wide slot of release 1.7 against release 1.5.
* Tall slot, routed wire +36 mm, most of it scan wire (217.2 mm against
  171.7 mm and 44.6 mm of hold-cell nets in 1.6): the chains are stitched
  again on the new tree (run record Power in release 1.7). The probe at
  + 0.10 reads 3 tracks against 0.
* Tall slot, the descriptor take into the queues, +102.4 and +89.8 ps to
  +40.3 and +41.1 ps. The threshold-voltage recovery takes SLVT cells back
  to LVT wherever 40 ps of setup slack remain, so paths with more slack than
  that give it up; the sign-off's setup at SS is +41.6 ps.
* Tall slot, worst setup slack at placement +44.1 to +9.4 ps, on one path
  inside lane 0's bank 3 multiplier (the next at +39.6 ps), which the clock
  tree stage's repair closes.

What changed (integration notes, section Pin freeze (release 1.7); design
review, findings I1 to I5):

* ``make check-pin-map`` runs the generator again and requires the
  committed map. Its negative, ``check-pin-map-negative``, edits one row by
  one track.
* The floorplan check has an item ``pin_reference``, run at the floorplan,
  placed and final stages, that holds every built signal pin to the
  reference LEF to the database unit. ``check-floorplan-negative`` moves a
  pin by one track in a copy of the DEF and removes one row from a copy of
  the map, which stops the floorplan.
* ``make check-view-pins`` holds the signal pins of the built abstract to
  the reference, and ``check-view-pins-negative`` moves one pin in a copy of
  it.
* ``make check-same-netlist`` compares each slot's synthesized netlist with
  a committed sha256 (314588d3...), so the check can also fail in the wide
  slot. Its negative renames a gate in each slot.
* The metal-only ECO stage stops when the wires of any clock net changed,
  and ``check-eco-clock-negative`` makes it stop once.
* CI runs the pin map check, the same-netlist check and the floorplan
  check's negative cases for both slots.
* The three hold repairs pad only the ends that miss the margin of 5 ps, and
  the input ports get 10 ps more in the layout stages alone (run record Hold
  cells in release 1.7).
* The tall slot's leaf clusters hold 24 registers within 50 um, its scan
  chains are stitched again in arrival bins of 10 ps, and its SLVT cells
  with 40 ps of setup slack go back to LVT after the ECO stage (run record
  Power in release 1.7). The wide slot's settings are those of 1.5.

Release 1.6
-----------

Release 1.6 is a derivative of the 833 ps grade for the tall slot of the
next accelerator floorplan: the DMA beside the slot's east edge, the ray
generator below its south edge and the clock spine at its southwest
corner. The netlist is the main line's (``make check-same-netlist``: the
derivative's synthesis output has the main line's sha256, 314588d3...),
laid out in 118.530 by 148.230 um at 52% starting utilization, with the
brick streams on the east edge, the descriptors and sums on the south edge,
and the register port, resets and scan ports on the west edge (plan,
section Derivative for a tall slot; integration notes, section Tall slot).
Release 1.6 is commit fb8c069 (tag ``v1.6`` in the work tree). A fresh
clone of it beside the locked limits, with an empty build folder and an
empty home folder, ran ``make signoff`` in 58 minutes and exited with
status 0. It built both slots from the RTL. The main line's final DEF is
release 1.5's byte for byte (sha256 68ba2d8b...) and its sign-off gave
SIGNOFF OPEN with 28 checks passed, as in 1.5. The derivative's final DEF
equals that of the work-tree sign-off of 09aa7de (sha256 83d33a47...), and
its sign-off gave SIGNOFF OPEN: 28 checks passed (``rebuilt`` 5 of 5,
``goals`` 5 of 5 with the power goal met, ``record`` 19 of 19, ``gatesim``,
``rtl``, the decks and ``ir`` among them) and the two ``tool:`` rows open
with the derivative's counts. Every project check passed on both layouts,
every negative case among them (runs/signoff.rst, Release 1.6 run). The
metal-only ECO stage was rehearsed on the derivative's base in the work
tree: SIGNOFF OPEN with 27 checks passed and the two ``tool:`` rows open,
``frozen`` 10 of 10, 13 nets routed again, no cell and no clock wire moved
(run record Metal-only ECO rehearsal).

The derivative's floorplan is kept in release 1.7, whose picture of the
tall slot is shown there.

What changed:

* The flow takes the slot as a variant: ``make SLOT=tall`` builds the
  derivative in ``build/projector_tall`` from the settings of
  ``flow/slots/tall.tcl``, and every folder that follows the slot (views,
  ECO base, hash, patches, ECO folder, sign-off configurations) is named in
  ``flow/slots/tall.mk``. The main line's settings moved to
  ``flow/slots/wide.tcl`` unchanged, and its final DEF is still release
  1.5's (sha256 68ba2d8b...).
* The floorplan and top-level checks hold each slot to targets written in
  ``scripts/slot_targets.tcl`` (ratio, size, pin edges and spans). On the
  tall layout a register port pin moved into the scan span, a brick pin
  moved to the south edge and a tall settings file at 1.25 to 1 are
  rejected, and the top-level check rejects the other slot's LEF. CI runs
  the derivative's floorplan and its check (``make ci-flow-tall``).
* The tree's leaf clusters are a setting of the slot (24 registers within
  40 um in the wide slot, 32 within 50 um in the tall one), which brought
  the derivative's functional hold cells from 958 to 760 (run record Hold
  cells in release 1.6).
* ``make stall-path`` times each lane's descriptor take into its queue, and
  ``make brick-path`` the brick port's handshake, on either slot.
* The derivative's views are in ``handoff/tall/``, signed off by
  ``signoff/projector_tall.toml`` (``projector-tall``), and its metal-only
  ECO stage has its own base and rehearsal (``signoff/projector_tall_eco.toml``,
  ``eco/tall/``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.5 (main line, wide slot)
     - 1.6 (derivative, tall slot)
   * - outline
     - 148.176 by 118.530 um, 17,563 um2
     - 118.530 by 148.230 um, 17,570 um2
   * - placed standard cells
     - 47,349
     - 48,016
   * - logic gates; buffers and inverters; clock tree buffers
     - 20,170; 11,098; 1,057
     - 20,169; 11,365; 1,101
   * - flops and clock gates outside the spares
     - 11,171 and 210
     - 11,171 and 210
   * - hold cells: scan links, spare-flop links, bank inputs, port
       inputs, functional
     - 2,899: 934, 21, 722, 610, 612
     - 3,256: 1,040, 25, 628, 803, 760
   * - spares (cells; flops; clock gates)
     - 744; 48; 24, grid of 6 by 4
     - 744; 48; 24, grid of 4 by 6
   * - routed wire
     - 518.7 mm
     - 518.4 mm
   * - worst setup (SS) and hold (FF, SS), sign-off
     - +18.8 ps; +7.3 ps, +23.2 ps
     - +30.6 ps; +7.4 ps, +22.5 ps
   * - workload power with the banks apart (typical)
     - 83.66 mW (28.49 outside the banks)
     - 84.59 mW (29.43 outside the banks)
   * - static IR drop, VDD and VSS
     - 1.76%, 1.83%
     - 1.76%, 1.83%
   * - clock insertion and skew at SS (project check)
     - 293.1 ps, 36.4 ps
     - 296.4 ps, 36.4 ps
   * - SLVT share of cells; flops behind clock gates
     - 5.8%; 97.7%
     - 9.1%; 97.7%
   * - global route overflow, tracks: first route; probe at + 0.05; probe
       at + 0.10
     - 0; 0; 1
     - 0; 0; 0
   * - spare coverage, 32 um bound for every kind
     - met, 31.3 um at worst (BUFx8); at least 138 gates and 12 flops in
       each region
     - met, 28.7 um at worst (AO21x1, OA21x2); at least 115 gates and 10
       flops in each region
   * - equivalence of the final netlist to the RTL
     - EQUIVALENT, 11,381 stores paired, ``scan_out`` left out
     - EQUIVALENT, 11,381 stores paired, ``scan_out`` left out
   * - brick port handshake (``brick_out_tready`` to the buffer count),
       sign-off
     - +18.8 ps (the worst path)
     - +30.6 ps (the worst path)
   * - descriptor take into the queues, lane 0 and lane 1 (``make
       stall-path``)
     - +83.8 ps, +80.3 ps
     - +102.4 ps, +89.8 ps

The 1.5 figures are those of its release section. The 1.6 figures come
from the work-tree sign-off of the derivative at commit 09aa7de and the
project's checks on the same layout (run record Release 1.6); the stall
path figures are the flow's own extraction at SS.

Four figures moved the wrong way. The workload power rose by 0.93 mW, 0.69
mW of it in the clock tree, which drives its larger leaf clusters with
larger buffers (438 BUFx12f against 156, 449 BUFx6f against 728) over less
wire (35.4 mm against 45.9 mm, ``make wire-classes``), and 0.22 mW in the
logic; outside the banks
it is 29.43 mW, 0.13 mW over the grade's share, while the total meets the
goal. The hold cells rose from 2,899 to 3,256. At FF the brick load's
port registers are clocked 29.0 ps (mean) after the reference register's
early arrival, against 20.6 ps in the wide slot, so each such path needs
about 8 ps more delay, and the cells behind the ``brick_in`` port buffers
rose from 144 to 281 (port inputs 610 to 803 in all). The scan chains,
stitched over columns of 7.2 by 143.9 um against 9.0 by 114.2 um, change
clock leaf 2,285 times against 1,908, and the scan link cells rose from 934
to 1,040. The functional class rose from 612 to 760, within the bound.
The SLVT share rose from 5.8% to 9.1%, far under 28%: after placement
both layouts hold about 9% (3,907 and 4,019 cells), and the main line's
later stages brought it down to 2,729 while the derivative's clock tree
stage raised it to 4,382; the repairs behind this were not traced. The
hold slack at SS fell by 0.7 ps, within the repair's margin.

Open:

* The two ``tool:`` rows, with the derivative's counts: ``equiv`` leaves 15
  of its 48 spare flops undecided, and ``constrained`` finds the 15 scan
  inputs after them unconstrained in each mode (run record Release 1.6,
  with ``points.txt`` of ``equiv`` and ``rtl`` quoted).
* The derivative's power outside the banks and its functional hold cell
  margin (Status at release 1.6, Known limits).

Status at release 1.6
~~~~~~~~~~~~~~~~~~~~~

The main line is the 833 ps grade. Release 1.3 gave it base layers that a
metal-only change can use: 744 spare cells in 24 groups, a global route with
tracks to spare, and a scripted metal-only ECO stage. Release 1.4 made the
first such change, bit 3 of ``ERRORS``, ``SATURATED``, which tells firmware
that a backprojection has clamped a voxel, in the metal layers of the 1.3
base. Release 1.5 lays the grade out again from the 1.4 RTL, so that the
change lives in the base layers and the spares are whole again, and closes
what the 1.3 base left open: the final netlist is proved equal to the RTL,
the functional hold cells are back under the count of 1.2, and no scan chain
ends on a spare flop (see Release 1.5). ``make signoff`` on a clean checkout
builds 1.5 from the RTL and gives SIGNOFF OPEN with two rows open, both
starting ``tool:``, for sign-off checks that cannot take the unused spare
flops; the project checks named in those rows stand in, and every other
check passes, the grade's power goal included. The last release signed off
with SIGNOFF PASS is 1.1 (commit a06953a), whose power goal did not yet
exist. Releases 1.0 to 1.4 stay buildable from their commits (README,
section Releases).

Release 1.6 adds the derivative for a tall slot: the 1.5 netlist, proved
the same by hash, laid out in 118.530 by 148.230 um with its interfaces on
other edges (see Release 1.6). ``make signoff`` builds and signs off both
slots, each in its own folders, and the main line's final layout stays
that of 1.5 byte for byte.

The RTL is that of release 1.0 but for the saturation status of release
1.4 (see the plan, section RTL freeze), and the spare cells are added by the
flow. Release 1.5 builds it from scratch as a full-layer layout, and
release 1.6 builds the same netlist again for the tall slot. Two rows are
open in ``signoff/pending`` for both slots, both for sign-off checks that
cannot take the unused spare flops (see Release 1.5), with a third for the
early run. Closed:

* the specification, the interface specification, the design review table
  and the integration notes
* the reference model, the two-lane cycle model that set the issue policy,
  the lane queue depth and the number of contexts, and the RTL
* the testbench of twelve runs, with 99.0% of lines and 99.2% of branches
  covered and 29 of 30 general and 19 of 20 control mutants caught, and 13
  mutants of the saturation status, each caught by ``make check-mutants``
* the full-layer layout of release 1.5 through GDS and the hand-off views,
  with every sign-off check passing but the two that the unused spare flops
  defeat, the final netlist proved equal to the RTL by ``make
  equiv-final``, and the views read at a top level by
  ``scripts/toplevel_check.tcl`` (per-interface slacks in the integration
  notes)
* the metal-only ECO stage, rehearsed on the 1.5 base and signed off with
  ``[frozen]`` (run record Metal-only ECO rehearsal)
* the derivative for the tall slot (release 1.6): the same netlist laid out
  in 118.530 by 148.230 um through GDS and its own views, signed off like
  the main line, its final netlist proved equal to the RTL, and its own
  ECO base rehearsed

Known limits:

* The bank macros have a typical-only timing view and an abstract without
  layout, so every path and power figure that touches them is an estimate.
* The timing-model writer leaves the derates out of the clocked output
  arcs and the clock tree paths, and its input setup tables rise too little
  with the data slew. The hand-off scales the arcs by the derates, raises
  the input setup entries by a tenth of the data slew (at most 12 ps) and
  adds a 1 ps guard, and the views bound the block at 15 and 100 ps input
  slew and at the constraints' loads and four times them (integration notes).
  They were not compared elsewhere in their tables.
* The testbench's slanted view, four times back to back, reads 1.855 forward
  steps per cycle. The cycle model gives 1.857 for the same four views and
  the RTL matches it cycle for cycle; the view runs at 2.0 once started, and
  sixteen views give 1.962 (see the run record Cycle model).
* Two mutants survive and are argued equivalent within the interface (see
  the run record Whole sign-off runs).
* At 833 ps the tightest path of release 1.5 runs from the
  ``brick_out_tready`` port to the brick port's buffer count, through a
  hold cell that the port's minimum input delay calls for (+18.8 ps at
  sign-off); the next lie in the steppers and the bank pipes, from +33.2 ps
  (``runs/signoff_paths.rst``, run record Release 1.5).
* The sign-off's equivalence leaves 19 of the 48 spare flops undecided,
  those whose output feeds a functional flop's scan input, and its timing
  gives the spare flops no clock in shift mode. ``make equiv-final``, which
  proves the final netlist with every register paired, the sign-off's
  ``rtl`` check, the gate-level bench, ``make check-spares`` and ``make
  check-spare-shift`` stand in.
* The equivalence proof of the final netlist pairs registers through the
  synthesis stages. Its own verdict line calls the registers free (mode
  ``replace``), and the pairing is read from the checker's search log
  (``tools/README.rst``). The NOT-EQUIVALENT result recorded for the final
  netlists of 1.2 and 1.3 did not come back, so its cause is not known
  (run record Equivalence of the final netlist).
* A flag whose set and clear are both a cycle late is caught by an RTL
  assertion only: the testbench alone, with assertions off, passes it,
  because the read and the clear still agree. Gate-level simulation runs
  without the assertions.
* The route stage's estimates follow the extraction rules through a hook
  of the tool setup; OpenROAD has no command for it, so the same scripts in
  OpenROAD would repair hold on the layer values as before 1.5.
* Pins keep their edge regions from release to release but move inside
  them when the layout is built again (526 of 570 from 1.4 to 1.5). Release
  1.7 freezes them.
* The spare distance bound of 32 um is set by the points under the bank
  columns at the north and south edges; an inner group can go without
  breaking it, so the bound says little about the inner groups.
* In the tall slot the placer does not keep each lane in its half: lane 0's
  multipliers and both lanes' contexts share the western part of the die,
  and regions that held the lanes left no room for the rest (plan, section
  Derivative for a tall slot). Timing, wire and routing are met, but the
  floorplan drawing of the plan describes the banks and the ports only.
* The derivative's functional hold cells (760) sit 4 under the bound of
  764. The count follows the tree's leaf clusters, a setting of the slot
  (run record Hold cells in release 1.6), so a change of placement needs it
  read again.
* The derivative's workload power outside the banks is 29.43 mW, 0.13 mW
  over the 833 ps grade's share of 29.3 mW; its banks draw 55.16 mW, so the
  total of 84.59 mW meets the goal of 84.6 mW by 0.01 mW. The clock tree
  of the larger leaf clusters, with larger buffers, draws 0.69 mW more than
  the main line's.
* The metal-only ECO stage routes with 8 threads where the rest of the flow
  uses 4.

Release 1.5
-----------

Release 1.5 lays the 833 ps grade out again from the 1.4 RTL, as the next
tape-out of the block would, in the block's slot of 148.176 by 118.530 um
at 52% starting utilization. The clamp flags of the saturation status now
sit in the base layers, and all 744 spares are free again. Release 1.5 is
commit 5031079 (tag ``v1.5`` in the work tree). A fresh clone of it beside
the locked limits, with an empty build folder and an empty home folder, ran
``make signoff`` in 35 minutes and exited with status 0. It built the
layout from the RTL, and the sign-off gave SIGNOFF OPEN: 28 checks passed
(``rebuilt`` 5 of 5, ``goals`` 5 of 5 with the power goal met, ``record``
19 of 19, ``gatesim``, ``rtl``, the decks and ``ir`` among them) and two
rows open, both ``tool:`` rows for the unused spare flops. Its final DEF
equals that of the work-tree sign-off of 6273fc7 byte for byte (sha256
68ba2d8b...). Every project check then passed on the same layout: the
clock tree, the final floorplan and chains, the spares, the spare shift,
the view bounds and the top-level read at 833 ps and 4 ns, the headroom
probe, the functional hold bound (612), the proof of the final netlist and
every negative case, the ECO stage's refusals and the base hash among them
(runs/signoff.rst, Release 1.5 run).

What changed (plan, section Next full-layer spin):

* The stitch after the clock tree keeps spare flops off the chain ends, so
  that every scan output is timed, and the final chain walk fails a chain
  that ends on a spare flop (``make check-floorplan-final-negative`` makes
  one).
* The route stage's hold repair times the clock tree on estimates that
  follow the extraction rules. On the layer values alone it put the clock
  about 18 ps late at the registers and padded paths between clock gates
  that met the margin. The functional hold cells fell from 782 to 612 on
  the same placement, with the margins, the delay cells and the repair
  steps unchanged (run record Hold cells in release 1.5).
  ``make check-hold-cells`` holds the class to at most 764.
* ``make equiv-final`` proves the final netlist equal to the RTL, with every
  register of the RTL paired through the synthesis stages and only the
  scan outputs left out; three copies with one gate changed (the gate behind
  ``cfg_rdata[1]`` and those at the data pins of a weight bit and of an
  adder-tree bit) must end not equivalent (run record Equivalence of the
  final netlist).
* The release configuration signs off the full-layer build, with its rows
  in ``runs/signoff.csv``. The metal-only ECO stage takes the 1.5 final
  layout as its base (new ``eco/base_layers.sha256``), and
  ``signoff/projector_eco.toml`` judges a change on it with ``[frozen]``.
  The saturation patch stays in release 1.4's commit.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 1.4 (ECO layout on the 1.3 base)
     - 1.5 (full-layer)
   * - placed standard cells
     - 48,336
     - 47,349
   * - logic gates; buffers and inverters; clock tree buffers
     - 20,098; 11,464; 1,117
     - 20,170; 11,098; 1,057
   * - flops and clock gates outside the spares
     - 11,163 and 202, the eight flags and their gates taken from spares
     - 11,171 and 210
   * - hold cells: scan links, spare-flop links, bank inputs, port
       inputs, functional
     - 3,548: 1,025, 29, 721, 483, 1,290 (the 1.3 base's)
     - 2,899: 934, 21, 722, 610, 612
   * - spares free (cells; flops; clock gates)
     - 680; 32; 16
     - 744; 48; 24
   * - routed wire
     - 518.6 mm
     - 518.7 mm
   * - worst setup (SS) and hold (FF, SS), sign-off
     - +34.4 ps; +7.6 ps, SS not on record
     - +18.8 ps; +7.3 ps, +23.2 ps
   * - workload power with the banks apart (typical)
     - 84.24 mW (29.07 outside the banks)
     - 83.66 mW (28.49 outside the banks)
   * - static IR drop, VDD and VSS
     - 1.76%, 1.83%
     - 1.76%, 1.83%
   * - clock insertion and skew at SS (project check)
     - 297.7 ps, 43.1 ps
     - 293.1 ps, 36.4 ps
   * - SLVT share of cells; flops behind clock gates
     - 7.9%; 97.7%
     - 5.8%; 97.7%
   * - global route overflow, tracks: first route; probe at + 0.05; probe
       at + 0.10
     - 0 in the incremental route; 0; not run (2 on the 1.3 base)
     - 0; 0; 1
   * - spare coverage, 32 um bound for every kind
     - missed in the east band between the bank rows (59 um for a flop,
       clock gate or AO21)
     - met, 31.3 um at worst (BUFx8); at least 23 gates and 2 flops within
       32 um of every point, 138 gates and 12 flops in each region
   * - equivalence of the final netlist to the RTL
     - not run
     - EQUIVALENT, 11,381 stores paired, ``scan_out`` left out

The 1.4 figures are those of its release section, with the cell counts, the
SLVT and gated shares read from its ECO layout by the scripts of this
release. The 1.5 figures come from the work-tree sign-off of commit 6273fc7
and the project's checks on the same layout (run record Release 1.5).

Two figures moved the wrong way. The worst setup slack fell by 15.6 ps: the
worst path runs from the ``brick_out_tready`` port to the brick port's
buffer count through a port-input hold cell (BUFx2, 22.8 ps), and the route
stage no longer repairs setup against the slower wires of the layer values;
the next endpoints sit at +33.2 ps. The hold slack at FF fell by 0.3 ps,
within the repair's margin. Of the hold cell classes, the port inputs rose
from 483 (1.3) to 610. Each input port register captures against a minimum
input delay of 0 from the reference register's early arrival, so every
such path needs the spread between that arrival and its own late one, the
uncertainty and the hold time in delay (at FF the register port's write
data takes a 17 ps delay cell after its 10 ps input buffer). The class was 648 to 655 in the full-layer builds of the
1.4 RTL before the estimate change and 610 after it; it was not traced
further.

For a top level, the ports keep their edges and regions and the clock
corner, and 526 of the 570 pins move inside their regions (10.5 um on
average, 56 um at most), so the LEF must be read again. The reference
arrivals of the timing views fall by 5 to 11 ps at SS (integration notes).

Open:

* The two ``tool:`` rows, now with this layout's counts: ``equiv`` leaves 19
  of the 48 spare flops undecided, and ``constrained`` finds the 19 scan
  inputs after them unconstrained in each mode. The run record lists every
  unconstrained endpoint and traces each to its spare flop, and quotes
  ``points.txt`` of ``equiv`` and ``rtl``: every open point is an unused
  spare flop or a register that ``make equiv-final`` decides.
* The NOT-EQUIVALENT result recorded for the final netlists of 1.2 and 1.3
  did not come back with the same job and tool, so its cause is not known.

Release 1.4
-----------

Release 1.4 adds the saturation status as a metal-only change on the base
layers of release 1.3, commit 6f1b852 (tag ``v1.4``). A fresh clone of it
beside the locked limits, with an empty build folder and an empty home
folder, ran ``make signoff`` in 40 minutes and exited with status 0. It
built the 1.3 base from commit 7cead4c and passed its hash check,
synthesized the 1.4 RTL, applied the patch, passed the sign-off's logic
checks on the patched netlist before routing it, and signed the ECO layout
off: SIGNOFF OPEN, 30 checks passed (``rebuilt`` 5 of 5, ``frozen`` 10 of
10, ``rtl``, ``gatesim``, the decks, ``goals``, both faults and the record
among them) and two rows open, both ``tool:`` rows for the spare flops that
the change leaves unused. Its ECO DEF equals that of the work-tree sign-off
of e2e37fe byte for byte (sha256 e86fc57c...), and every project check on
the ECO layout passed, the ECO stage's refusals and the base hash check
with their negative cases among them.

For firmware, the register table gains one bit (interface specification,
section Registers):

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x1C
     - ``ERRORS``
     - RW1C
     - bit 0 ``BUSY_COMMAND``, bit 1 ``BAD_COMMAND``, bit 2 ``FRAMING``,
       bit 3 ``SATURATED``: a backprojection update in either lane wrote a
       clamped voxel. It reads as set one cycle after the bank's write
       register takes the word, and covers every update written before
       ``STATUS`` reads ``IDLE``. A write of 1 clears it unless a clamp is taken at the
       same edge; ``rst_n`` clears it and ``cfg_rst_n`` alone leaves it.

The change (plan, section Saturation status; run record Saturation status):

* RTL: a sticky clamp flag beside each of the eight bank pipes, set when W
  takes an update whose total was clamped, cleared by a write of 1 to bit 3
  or the reset, and ORed into bit 3 of the ``ERRORS`` read. A single sticky
  bit in the register port, set from the flags, was the first structure;
  the sign-off's logic checks left it without a partner, so each flag was
  made sticky itself.
* Builds: the base is built in ``build/base`` from commit 7cead4c and
  checked by hash, the synthesis of the 1.4 RTL goes to ``build/synth``, the
  ECO layout to ``build/eco/saturation`` and a full-layer build to
  ``build/projector``. The patched netlist is judged by the sign-off's logic
  checks before it is routed.
* Patch (``eco/saturation.patch``): 56 spares named, 8 flops with their
  clock gates in groups c2r2, c2r3, c4r0, c4r1, c4r2, c4r3, c5r1 and c5r2
  (one a bank), 8 AND2, 9 AO21, 4 INV, 4 OA21, 7 NOR2, 5 NAND2, an OR2, a
  BUFx8 and a BUFx4; 41 taps on 33 base nets, each within 34.1 um of its
  spare; 288 changes on 115 nets. ``frozen``: 0 cells added, removed,
  resized or moved, 124 nets rerouted, base layers, clock tree, pins, pin
  order, outline, ports and V7 to M9 unchanged. The incremental global
  route had no overflow and detailed routing left 0 violations; the
  router moved the wires of 9 other signal nets and no clock net.
* The ECO stage refuses changes to scan inputs and enables, scan ports and
  chain order, no longer any load on a net that also feeds a scan input, and
  runs in a patch and a route phase.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 1.3
     - 1.4 (ECO layout)
   * - worst setup (SS) and hold (FF), sign-off
     - +35.8 ps, +7.6 ps
     - +34.4 ps, +7.6 ps
   * - slack on the base nets that the patch loads, worst after, setup SS
       and hold FF (flow timing, 33 nets)
     - 71.9 ps, 16.3 ps on the same nets
     - 22.4 ps, 16.7 ps
   * - workload power with the banks apart (typical)
     - 84.23 mW (29.07 outside the banks)
     - 84.24 mW (29.07 outside the banks), under the goal of 84.6
   * - static IR drop, VDD and VSS
     - 1.76%, 1.83%
     - 1.76%, 1.83%
   * - clock insertion and skew at SS (project check)
     - 297.6 ps, 43.2 ps
     - 297.7 ps, 43.1 ps
   * - spares left (cells; flops; clock gates)
     - 744; 48; 24
     - 680; 32; 16, the 32 um bound short in the east band
   * - headroom probe, tracks
     - 0
     - 0

The release 1.4 figures are from the work-tree sign-off of a clean clone of
e2e37fe (run record Saturation status), whose ECO layout the release run
rebuilt.

Verification: the testbench gains the run ``saturation``; only the
``ERRORS`` read after random traffic changed (0x0 to 0x8, its saturating
phase clamps). RTL assertions pin down set, hold, clear, set-wins and the
read. ``make check-mutants`` kills 13 mutants of the new logic. The change
with lane 1's flags left out of the OR is a fault of the release
configuration, caught by ``rtl`` and by the gate-level bench.

Open:

* The two ``tool:`` rows, now for the 32 spare flops that the change leaves
  unused: ``equiv`` leaves 10 of them undecided, and ``constrained`` finds
  the 10 scan inputs after them unconstrained. ``points.txt`` of ``equiv``
  and ``rtl`` lists no register of the change, and every unconstrained
  endpoint follows one of those 10 flops (run record).
* The full-layer build of the 1.4 RTL (``make signoff-full``) is recorded,
  not released: it fails ``record`` (no rows for it), and ``equiv`` and
  ``constrained`` are open as above with 15 flops and 19 endpoints.
* The spares left miss the 32 um bound in the east half of the band between
  the bank rows.

After release 1.5 was made, a fresh clone checked out at 6f1b852 with empty
build and home folders ran ``make signoff`` again in 40 minutes (exit 0,
SIGNOFF OPEN with 30 checks passed and the two tool rows open), and its ECO
DEF was release 1.4's byte for byte (sha256 e86fc57c...). Its ``make
signoff`` builds the 1.3 base from commit 7cead4c of the repository itself,
so a clone must hold the history up to that commit.

Release 1.3
-----------

Release 1.3 gives the 833 ps grade base layers for a later change in the
metal layers only, commit 7cead4c (tag ``v1.3``). A fresh clone of it beside the locked
limits, with an empty build folder and an empty home folder, ran ``make
signoff`` in 27 minutes. It rebuilt the layout from the RTL, and the
sign-off gave SIGNOFF OPEN: 28 checks passed, ``rebuilt`` 5 of 5,
``goals`` with the power goal met and the record compared among them,
frozen, antenna, levels and faults not applicable, and two rows open, both
``tool:`` rows for the spare flops (below). The project's own checks passed
on the same layout, the headroom probe, the spare checks, the ECO stage's
refusals and the top-level read at 833 ps and 4 ns among them. Its final DEF
equals that of the work-tree run of 9e6b058 (sha256 33d3fa2d...e010), from
which the 1.3 figures come. CI passed on a clean clone of the same commit in
9.4 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 at 833 ps
     - 1.3 at 833 ps
   * - spare cells: count, area, leakage at TT
     - none
     - 744 (1.54% of cells), 82.6 um2 (1.02% of cell area), 0.95 uW
   * - global route overflow in tracks: headroom probe, first route
     - 123, 1
     - 0, 0
   * - workload power outside the banks, typical corner
     - 30.13 mW (25.10 pJ a cycle)
     - 29.07 mW (24.21 pJ a cycle), under the target of 29.3 mW
   * - routed wire
     - 568 mm
     - 517 mm
   * - cell area
     - 8,006 um2
     - 8,083 um2
   * - SLVT share
     - 13.9%
     - 7.9%
   * - hold cells (scan links, spare scan links, bank inputs, port inputs,
       functional)
     - 3,153 (1,269, none, 572, 548, 764)
     - 3,548 (1,025, 29, 721, 483, 1,290)
   * - worst setup (SS) and hold (FF), sign-off
     - +29.2 ps, +7.7 ps
     - +35.8 ps, +7.6 ps
   * - static IR drop, VDD and VSS
     - 1.79%, 1.83%
     - 1.76%, 1.83%
   * - clock skew and insertion at SS
     - 42.2 ps, 301.3 ps
     - 43.2 ps, 297.6 ps

What changed (run record Spare cells and routing headroom, plan sections
Spare cells, Power grid and Clocks, resets and test):

* 24 spare groups on a 6 by 4 grid over the core, each of 23 gates, two scan
  flops behind a clock gate whose enable is tied low, and five tie cells,
  created by the flow after the first placement. Gates are dont_touch and
  FIRM from creation, flops and their gate from the end of the tree stage.
  ``make check-spares`` measures the distance bound (32 um) and the region
  counts and compares every spare between placement and the final layout;
  its negative cases remove group c3r0 and move one spare gate.
* Both scan stitches run in vertical columns. Scan links took 66 mm of
  horizontal wire across the band between the bank rows, where the block
  is short of horizontal tracks; they now take 15 mm. The headroom probe
  fell from 133 tracks to 0, the first route ends without overflow and now
  stops the route stage otherwise, and the wire that left also brought the
  power under the grade's goal, so its pending row is gone.
* The grid generator lays the M9 straps of both rails at 6 um; the VSS
  straps that 1.2 added after routing by its own script are gone.
* ``flow/metal_eco.tcl`` (``make metal-eco``) changes only connections,
  wires and vias on a patch of ``disconnect``, ``connect`` and
  ``create_net`` lines, refuses a harmful patch before it routes, stops on
  overflow and errors on any moved cell or changed shape on V7 to M9. It
  starts from the base DEF checked against ``eco/base_layers.sha256``.
  ``signoff/projector_eco.toml`` judges an ECO layout against the base with
  base layers, clock tree, pins, pin order, outline and ports kept and V7
  to M9 frozen.
* ``make -n signoff`` no longer runs the sign-off.

Rehearsal, recorded and not released (run record Metal-only ECO rehearsal):
in the clean clone of 7cead4c, after the release run, ``make metal-eco``
passed the hash check and routed ``eco/rehearsal.patch`` (spare buffers at a
bank pipe register, the west port and the north port, a spare inverter pair
in a lane 0 multiplier row) with no global-route overflow, 0 router markers,
13 nets rerouted and no clock or other signal wire moved. ``signoff run
signoff/projector_eco.toml`` gave SIGNOFF OPEN with the same two tool rows
open, 27 checks passed, ``frozen`` 10 of 10 with 0 cells added, resized or
moved and 13 nets rerouted, the decks and goals passed, setup +35.8 ps and
hold +7.6 ps. The clock-tree check read 297.6 ps and 43.2 ps, as on the base,
and the final floorplan check passed.

Open:

* ``signoff/pending`` holds two ``tool:`` rows. The sign-off's equivalence
  leaves the next state of 15 of the 48 spare flops undecided (those whose
  output feeds a functional flop's scan input; the same structure is
  decided for the other 33). Its timing gives the spare flops no clock in
  either mode, because a tie cell holds their gate's enable low, although in
  shift mode ``scan_en`` opens the gate, so the 15 scan inputs after them
  read as unconstrained. ``make equiv``, ``make check-spares`` and the
  sign-off's ``rtl`` check, and ``make check-spare-shift``, stand in.
* The functional hold cells rose from 764 to 1,290 with the new placement
  and tree, and were not looked into further.
* The probe has a margin of about 0.05 beyond its own: at the flow's
  adjustments + 0.10 it reads 2 tracks.
* The ECO stage counts every net on a scan input as a scan net and refuses
  it (12,299 nets), so a patch cannot add a load to a flop output that also
  feeds the next scan input without moving the link first (narrowed in
  release 1.4).

Release 1.2
-----------

Release 1.2 is the recovery release of the 833 ps grade, commit d2d3ef5
(tag ``v1.2``). A fresh clone of it beside the locked limits, with an empty
build folder and an empty home folder, ran ``make signoff`` in 24
minutes. It rebuilt the layout from the RTL, and the sign-off gave SIGNOFF
OPEN: 29 checks passed, ``rebuilt`` 5 of 5 and the record compared among
them, frozen, antenna, levels and faults were not applicable, and one row was
open, the power goal of the grade in ``signoff/pending``. The project's own
checks passed on the same layout, the top-level read at 833 ps and 4 ns and
the final-layout chain check among them. Its final DEF equals that of the
work-tree run of 912991c (sha256 7acaef1b...66f5), from which the 1.2 figures
come. The release bars are not used, because they allow nothing open. CI
passed on a clean clone of the same commit in 8.5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 at 943 ps
     - 1.1 at 833 ps
     - 1.2 at 833 ps
   * - workload power outside the banks, typical corner
     - 25.89 mW (24.41 pJ a cycle)
     - 31.27 mW (26.05 pJ a cycle)
     - 30.13 mW (25.10 pJ a cycle); target 29.3 mW, not met
   * - global route overflow after the repair, in tracks
     - 1,017
     - 2,971
     - 0
   * - routed wire
     - 563 mm
     - 636 mm
     - 568 mm
   * - cell area
     - 7,922 um2
     - 8,124 um2
     - 8,006 um2
   * - SLVT share
     - 6.8%
     - 12.5%
     - 13.9%
   * - hold cells (scan links, bank inputs, port inputs, functional)
     - 3,161 (1,104, 585, 501, 971)
     - 3,549 (1,515, 595, 570, 869)
     - 3,153 (1,269, 572, 548, 764)
   * - clock skew at SS
     - 35.8 ps
     - 62.3 ps
     - 42.2 ps

What changed (run record Power recovery and clean global route):

* The route stage and the ECO stop with an error while the global route
  overflows, after the repair; placement, routing and the ECO read one set
  of layer adjustments, unchanged from 1.1.
* Bank 0 of each lane faces the logic. Banks 1 and 2 share a channel and
  bank 3 faces one along the east edge, so no bank's wires cross the bank
  itself.
* The scan chains are stitched area by area as the banks separate them,
  which cut the links that jump a bank at row height from 608 to 66.
* The bank grid has M6 straps of its own at twice the pitch, the M6 straps
  are 0.160 um wide, and the first global route no longer weights nets by
  slack. The global route then ends without overflow.
* The finish stage adds VSS straps on M9 between those of the mesh, which
  holds the IR drop under 2% (1.83% on VSS and 1.79% on VDD).
* The sign-off holds the grade's workload power to 84.6 mW; ``make
  power-groups`` and ``make wire-classes`` report it by group and the wire
  by net class; the floorplan check also runs on the final layout's scan
  chains; the hand-off views are bounded at two input slews and two loads.
* The RTL is that of 1.0. The radix-4 weight recode was tried and not taken
  (plan, section RTL freeze), so the mutants and their two survivors are
  those of 1.1, and no new survivor arises.

Open: the power goal (``signoff/pending``). The three attempts took the
power outside the banks from 31.27 to 30.13 mW (25.10 pJ a cycle) against 29.3; what is left
over 1.0's energy a cycle is in the clock tree and the repair buffers that
833 ps needs. The A0 and W registers are still where the placer puts them,
the clock tree was not tuned for power, and the global route's margin is
small: changes to the PDN below M9 moved the placement and left 2 to 5 tracks
of overflow, so any later change to the layout must be checked against the
stop first.

Release 1.1
-----------

Release 1.1 is the 1.2 GHz grade, commit a06953a (tag ``v1.1``): the RTL of
1.0 closed at 833 ps in the outline of 1.0. A fresh clone of it beside the
locked limits, with an empty build folder and an empty home folder, ran
``make signoff SIGNOFF_FLAGS=--release`` in 43 minutes on a shared machine.
It rebuilt the layout from the RTL, and the sign-off gave SIGNOFF PASS with
the release bars (30 checks passed, frozen, antenna, levels and faults not
applicable, ``goals`` 4 of 4 with the period held to 0.833 ns, ``rebuilt`` 5
of 5, the record compared with ``runs/signoff.csv``). The project's own
checks passed on the same layout, the top-level read of the 833 ps views at
833 ps and 4 ns among them. Its final DEF equals that of the work-tree run
that the run record Closure at 833 ps describes (sha256 01ca9203...8658),
and the 1.1 figures of these notes come from it. CI passed on a clean clone of the
same commit in 10 minutes.

Closed in this release:

* the trial of the 1.0 RTL at 833 ps, its failing paths grouped by unit and
  cause and the plan of fixes (run record Trial of the 1.0 RTL at 833 ps)
* closure at 833 ps in one attempt of floorplan and flow: the fixed outline,
  a region for the brick port's control and the reset synchronizer by the
  north pins, and a placement repair margin (run record Closure at 833 ps)
* the goal that holds the sign-off to 833 ps, the hand-off views of the
  grade, and the review findings S1 to S5 in the design review

Open: nothing in ``signoff/pending``. The tightest paths at 833 ps are the
bank update loop (worst +20.5 ps at sign-off, ``u_base_from_w`` to
``w_data``), the steppers and the multipliers (``runs/signoff_paths.rst``).
The RTL fixes that the trial planned for them were not needed and are not
in, the A0 and W registers are still not held beside the banks, and the hold
cells grew to 3,549, mostly on scan links across a wider clock tree.

Release 1.0.1
-------------

Release 1.0.1 is commit 64cbd5a (tag ``v1.0.1``), the layout of 1.0 with
corrected hand-off views and stricter checks. A fresh clone of it beside the
locked limits, with an empty build folder and an empty home folder, ran
``make signoff SIGNOFF_FLAGS=--release`` in 31 minutes and gave SIGNOFF PASS
(30 checks passed, frozen, antenna, levels and faults not applicable,
``rebuilt`` 5 of 5 and the record compared). Its final DEF is byte for byte
that of release 1.0 (sha256 b36b2f52...5a89), so every 1.0 figure of
Targets and results to release 1.6 stands. The project's own checks passed on it, the new ones included.

What changed in the views and checks (run record Hand-off views read at a
top level):

* The timing-model writer left the derates out of the clocked output arcs
  and the clock tree paths, which made the views up to 30 ps optimistic on
  outputs at SS. The hand-off now carries the derates into them with a
  1 ps guard, and ``make check-view-bounds`` shows every late arc at least
  and every early arc at most the block's own path at SS and FF, the
  writer's own views failing.
* The hand-off gives the arrival at the register from which the port
  budgets count (``handoff/projector_ss_clocks.txt`` and ``_ff``), and the
  top-level read counts from it, as the block's constraints do, instead of
  the midpoint of the view's tree.
* The abstract gives ``clk`` and ``cfg_clk`` as USE CLOCK, and the top-level
  read fails on a clock pin that is not.
* The floorplan check takes the banks' halo, channel and gaps from the
  flow's settings (``make check-floorplan-negative`` shows it failing on an
  8 um channel).
* The plan now says where the A0 and W registers lie in this layout (run
  record Bank registers).

Open: nothing in ``signoff/pending``. The views were compared with the block
only at the constraints' loads and zero input slew, and the other known
limits of release 1.0 stand.

Release 1.0
-----------

Release 1.0 is commit eacee84 (tag ``v1.0``). A fresh clone of it, with an
empty build folder and an empty home folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 27 minutes. It rebuilt the layout from the RTL
through the GDS, the hand-off views and the picture, and the sign-off gave
SIGNOFF PASS (30 checks passed, frozen, antenna, levels and faults not
applicable, the record compared with ``runs/signoff.csv``). The project's
own checks passed on the same layout, the top-level read of the views among
them. The 1.0 figures of Targets and results to release 1.6 come from
that run.

Closed in this release:

* the hold cells, counted by class and cut from 8,027 to 3,161 at their
  cause (run record Hold cells)
* the scan-enable network, timed in shift mode (run record Scan enable)
* the hand-off views, with the LEF and the Liberty views committed under
  ``handoff/`` and held to the rebuilt ones, and read at a top level (run
  record Hand-off views read at a top level)
* the worst paths of the sign-off on record (``runs/signoff_paths.rst``)
* the locked outline of at most 17,600 um2

Open: nothing in ``signoff/pending``. The known limits of the block stand,
and the hand-off is for a top level that accepts estimates through the
banks.

Targets and results to release 1.6
----------------------------------


The 1.5 figures are from the sign-off of the release 1.5 layout (the
work-tree run of commit 6273fc7, whose final DEF the release run rebuilt),
the 1.3 figures from the work-tree run of commit 9e6b058 named in Release
1.3 and the 1.0 figures from the release run of 1.0, the sign-off's own or
those of the project's scripts named in the last column, which ran on the
same layout. The tall slot's figures are from the sign-off of the
derivative's layout (the work-tree run of commit 09aa7de, whose final DEF
the release run of 1.6 rebuilt) and the project's checks on it (run record
Release 1.6). The 1.1 figures are in the run record Closure at 833 ps, the
1.2 figures in Release 1.2 and the 1.4 figures in Release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 20 13 15 15 14 12 11

   * - Target
     - Required
     - 833 ps grade (1.5)
     - tall slot (1.6)
     - 833 ps grade (1.3)
     - 943 ps (1.0)
     - Source
   * - compute clock, setup at SS 0.63 V 100 C with 5% OCV and 28 ps
     - 833 ps (1.1 to 1.5), 943 ps (1.0)
     - +18.8 ps slack
     - +30.6 ps slack
     - +35.8 ps slack
     - +53.1 ps slack
     - sign-off ``slack``
   * - hold at FF and at SS, 8 ps uncertainty
     - no negative slack
     - +7.3 ps (FF), +23.2 ps (SS)
     - +7.4 ps (FF), +22.5 ps (SS)
     - +7.6 ps (FF), +22.1 ps (SS)
     - +6.6 ps (FF), +23.9 ps (SS)
     - sign-off ``slack``
   * - configuration clock, asynchronous
     - 4 ns
     - met; 73 crossings with listed schemes
     - met; 73 crossings with listed schemes
     - met; 73 crossings with listed schemes
     - met; 73 crossings with listed schemes
     - sign-off ``slack``, ``crossings``
   * - scan shift mode, ``scan_en`` timed from its port
     - 10 ns
     - +6.46 ns setup, +7.3 ps hold
     - +6.47 ns setup, +7.4 ps hold
     - +6.47 ns setup, +7.6 ps hold
     - +6.48 ns setup, +6.6 ps hold
     - sign-off ``slack``
   * - port budgets (brick 470 ps, west 375 ps, register port 1.8 ns)
     - as stated
     - held in the SDC, every path met; met on the hand-off views
     - held in the SDC, every path met; met on the tall slot's views
     - held in the SDC, every path met; met on the hand-off views
     - held in the SDC, every path met; met on the hand-off views
     - sign-off ``sdc``, ``slack``; ``scripts/toplevel_check.tcl``
   * - clock insertion and skew at SS
     - at most 350 ps and 80 ps
     - 293.1 ps and 36.4 ps, the 48 spare flops counted
     - 296.4 ps and 36.4 ps, the 48 spare flops counted
     - 297.6 ps and 43.2 ps, the 48 spare flops counted
     - 303.9 ps and 35.8 ps
     - ``scripts/clock_tree_check.tcl``
   * - die ratio and starting utilization
     - 1.25 to 1 at 52% (the tall slot: 1 to 1.25)
     - the 1.0 outline at 52.95%, 53.45% with the spares
     - 118.530 by 148.230 um (0.7996) at 52.91%, 53.41% with the
       spares
     - the 1.0 outline at 52.76%, 53.26% with the spares
     - 148.176 by 118.530 um (1.2501) at 52.66%
     - ``scripts/check_floorplan.tcl``
   * - outline
     - at most 17,600 um2
     - 17,563 um2
     - 17,570 um2
     - 17,563 um2
     - 17,563 um2
     - sign-off ``goals``
   * - routing layers
     - signals M1 to M7, power M8 and M9
     - as in 1.0
     - as in 1.0
     - as in 1.0
     - signals on M2 to M7, nothing else on M8 and M9
     - sign-off ``routing``, ``scripts/check_floorplan.tcl``
   * - SLVT share of cells
     - at most 28%
     - 5.8%
     - 9.1%
     - 7.9%
     - 6.8%
     - ``scripts/vt_share.py``
   * - static IR drop per rail, 3 mW a macro added
     - at most 2%
     - 1.76% VDD, 1.83% VSS, from the M9 pins
     - 1.76% VDD, 1.83% VSS, from the M9 pins
     - 1.76% VDD, 1.83% VSS, from the M9 pins
     - 0.73% VDD, 1.02% VSS, from the M9 pins
     - sign-off ``ir``
   * - flops behind clock gates
     - at least 85%
     - 97.7%
     - 97.7%
     - 97.7%
     - 97.7%
     - ``scripts/gated_flops.py``
   * - forward throughput, sustained workload
     - 1.9 steps per cycle
     - 1.994
     - 1.994
     - 1.994
     - 1.994
     - testbench ``workload``, sign-off ``goals``
   * - backprojection throughput, sustained workload
     - 1.5 steps per cycle
     - 1.979
     - 1.979
     - 1.979
     - 1.984
     - testbench ``workload``, sign-off ``goals``
   * - size
     - about 50,000 placed cells (an estimate); at most 100,000 synthesized
     - 47,349 placed, 744 of them spare; 39,057 synthesized
     - 48,016 placed, 744 of them spare; 39,057 synthesized
     - 48,336 placed, 744 of them spare; 38,900 synthesized
     - 46,543 placed, 38,526 synthesized
     - sign-off ``placed_cells``, ``synth_cells``
   * - full scan
     - 16 chains, one domain each
     - 15 chains of 742 or 743 on clk, the 48 spare flops among them and none
       at a chain's end, one of 80 on cfg_clk
     - as in 1.5
     - 15 chains of 742 or 743 on clk, the 48 spare flops among them, one
       of 80 on cfg_clk
     - 15 chains of 738 or 739 on clk, one of 80 on cfg_clk
     - ``scripts/scan_shift.sh``, ``scripts/check_floorplan.tcl``
   * - DRC and LVS
     - no marker beyond a stock block's
     - none
     - none
     - none
     - none
     - sign-off ``drc``, ``lvs``
   * - workload power at the typical corner
     - (for the grid)
     - 83.66 mW, 55.2 mW of it in the banks
     - 84.59 mW, 55.2 mW of it in the banks
     - 84.23 mW, 55.2 mW of it in the banks
     - 77.7 mW, 51.8 mW of it in the banks
     - sign-off ``power``
   * - workload power outside the banks, typical corner
     - at most 29.3 mW (the 833 ps grade, from 1.2)
     - 28.49 mW (23.73 pJ a cycle), met
     - 29.43 mW (24.51 pJ a cycle), 0.13 mW over; the total goal of
       84.6 mW is met
     - 29.07 mW (24.21 pJ a cycle), met
     - 25.89 mW at 943 ps
     - sign-off ``power``, ``goals``
   * - global route overflow, in tracks: first route, after the repair, and
       the headroom probe (a fresh route of the final layout at the flow's
       adjustments + 0.05)
     - none after the repair (the flow stops otherwise, from 1.2); none at
       the first route and none in the probe (from 1.3)
     - 0, 0 and 0 (1 at the flow's adjustments + 0.10)
     - 0, 0 and 0 (0 at the flow's adjustments + 0.10)
     - 0, 0 and 0
     - 997 and 1,017; probe not run
     - route stage, ECO, ``make headroom-probe``
   * - spare cells
     - about 20 gates and 2 flops within a stated bound of any point, 40
       and 4 inside each region (from 1.3)
     - 744 in 24 groups; every point within 32 um of each kind (31.3 um at
       worst); at least 138 gates and 12 flops in each region
     - 744 in 24 groups; every point within 32 um of each kind (28.7 um at
       worst); at least 115 gates and 10 flops in each region
     - 744 in 24 groups; every point within 32 um of each kind; at least
       138 gates and 12 flops in each region
     - none
     - ``make check-spares``

Release 1.0 places 46,543 cells, 7% under the plan's estimate of
50,000, and the 833 ps grade 48,853. The estimate was met by the first layouts only because hold repair
then added 8,027 cells, most of them on scan links that the chain order ran
across clock branches. The chains are now stitched after the clock tree (see
the run record Hold cells), and the plan's section Die size gives the final
size.
