Power grid for static IR drop
=============================

The sign-off IR check failed on the routed layout of the earlier netlist
(die 151.2 by 120.96 um), with each net fed over all of its M9 pin shapes
(``signoff run signoff/projector.toml --only power,ir``, 12 minutes)::

    fail drop/VDD: 7.7053 % (at most 2), 53.9 mV at clkbuf_leaf_3__12534_ (45.468, 63.99)
    fail drop/VSS: 20.988 % (at most 2), 147 mV at u_lane0.u_bank2.u_ram.u_macro (120.66, 26.592)

The limit is the specification's 2% per rail, 14 mV of the typical corner's
0.7 V. The workload's power run gave 78 mW.

Method
------

A 12-minute sign-off run per trial is too slow, so we rebuilt the grid on the
routed database that the sign-off run had exported: signal wires and the old
supply wires removed, ``flow/pdn.tcl`` run again, then ``analyze_power_grid``
with the sign-off run's instance powers, its layer resistances and the same
feed (the M9 pin shapes turned into wires and sources). Each net took about 45
seconds. With the old grid it gave 7.71% and 20.99%, the sign-off figures to
the digit.

Cause
-----

We counted the supply vias of the failing layout by layer pair:

============ ======== ========
Layer pair    VDD      VSS
============ ======== ========
M4-M5          5,025    5,572
M5-M6            637      672
M6-M7             56       56
M7-M8             56       56
M8-M9            108      130
============ ======== ========

The whole block's current, about 111 mA a net, climbed from M5 to M8
through 56 stacks a net, each a single column of six cuts. M6 and M8 both run
east to west, so wherever an M8 strap lay over an M6 strap of the other net,
the stack from M5 to M8 could not be built. Over lane 0's bank 2 no VSS stack
was built at all, although three VSS M8 straps cross it (y 16.36, 28.36 and
40.36 um): with M6 straps of the two nets 2.7 um apart, a 1.6 um M8 strap
rarely finds room for the stack's M6 landing. The bank's VSS current ran
sideways along 0.288 um M6 straps to stacks elsewhere. The average drop was
34 mV on VDD, so the whole grid was short, not just one spot.

The banks made it worse. Each draws about 3.4 mW, 4.9 mA, through its M4
rails, about 17 uA/um2 against 4.5 for the logic. The core M5 straps ran
over the banks at their 5.4 um pitch, which leaves one or two straps of each
net on an 8.36 um bank. On bank 2, the VSS strap at x 116.39 um misses the
M4 rails, which begin 0.048 um inside the edge, so the bank had one
0.12 um VSS strap (3.9 ohm/um) for 4.9 mA.

Fix
---

* M7 straps, 0.544 um wide at a 10.8 um pitch, between M6 and M8. Each
  layer from M5 to M9 now runs across the one below, and every crossing has
  its own via array (M6-M7 and M7-M8 with a 0.078 um cut pitch, M8-M9
  0.114 um). The six-row stacks, and their tall M6 pads, are gone.
* A bank grid: M5 straps 0.12 um at a 2.0 um pitch (four of each net over a
  bank, each joined to every rail of its net) and M7 straps 0.544 um at
  4.0 um (two of each net), joined to the core M6 straps and the M8 mesh.
* The bank grid holds the core straps off only the pin edges. With the halo
  on all four sides, the core M5 straps stopped 2.5 um short of the banks'
  north and south edges, and the rail of the row just outside the halo lost
  its M5 straps along the bank row: 13 mV at (113.2, 75.3) in the trial.
* M6 offset 1.5 um (was 1.0). The first routed layout with the new grid
  left 56 V6 cut-spacing violations at y 43.74 um on lane 0's north bank
  edges: an M6 strap lay across the edge and took partial via arrays from
  both a bank M7 strap and a core M7 strap. The M6 and M8 offsets now keep
  every strap clear of those edges on this die. The M8 offset stays at
  3.0 um.

The bank placement did not change.

Trials on the failing layout, with its power:

================================================= ======= =======
Grid                                               VDD     VSS
================================================= ======= =======
as failed (M5, M6, stacks to M8)                   7.71%   20.99%
M7 straps 0.288 um, every crossing joined          2.37%   1.65%
bank grid and M7 straps 0.544 um                   1.87%   0.67%
core straps run on to the banks' north and south   1.00%   0.67%
M6 offset 1.5 um (final)                           0.97%   0.69%
================================================= ======= =======

Results
-------

Since the failing run the netlist changed to two ray contexts, and the die
shrank to 148.176 by 118.530 um. We rebuilt it with the new grid
(``make finish gds``, from the floorplan) and signed it off
(``signoff run`` of a copy of ``signoff/projector.toml`` pointed at that
build, ``--only power,ir,drc,routing``, 13 minutes)::

    PASS  drc          3 of 3 items passed, 487 s
            note: the deck ran on 36 of the die's 180 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 600 s
    PASS  power        4 of 4 items passed, 622 s
    PASS  ir           2 of 2 items passed, 768 s
    pass drop/VDD 0.725 % (at most 2), 5.07 mV at u_lane1.u_bank3.u_ram.u_macro (137.996, 91.92)
    pass drop/VSS 0.98571 % (at most 2), 6.9 mV at clkbuf_leaf_69_clk_trunk5501 (91.854, 84.24)

The new netlist also draws 78.04 mW. To compare like with like, the old grid
on the new netlist's routed layout, solved with this run's powers as in the
trials, drops 7.88% on VDD and 22.41% on VSS. Timing and routing are compared
with the same netlist built by the same flow with the old grid.

====================================== ================ ================
Figure                                  Old grid          New grid
====================================== ================ ================
IR drop VDD (sign-off)                  7.71% (earlier    0.725%, 5.07 mV
                                        netlist)
IR drop VSS (sign-off)                  20.99% (earlier   0.986%, 6.9 mV
                                        netlist)
IR drop VDD, VSS (trial, new netlist)   7.88%, 22.41%     see sign-off
Setup WNS, slow corner (finish)         +66.78 ps         +50.72 ps
Hold WNS, slow corner (finish)          +17.04 ps         +16.26 ps
Setup WNS, fast corner (finish)         +237.98 ps        +243.21 ps
Hold WNS, fast corner (finish)          +7.45 ps          +6.64 ps
Global route M7 resource                422,960           364,712
Global route M7 use                     28.5%             27.6%
Global route overflow                   12 tracks         8 tracks
Router violations (route, ECO)          0, 0              0, 0
Signal wire length (detailed route)     552,111 um        538,191 um
Sign-off DRC (judged rules)             not run here      0
====================================== ================ ================

Timing stays met at both corners, with no negative slack; the slow-corner
setup margin moved by 16 ps between two placements of the same netlist.

Not checked
-----------

* The sign-off deck ran on 36 of the die's 180 windows, and once more on 36
  drawn with ``--seed 2`` (``--only drc``, also clean); we did not check how
  far the two draws overlap. The router's checks cover the whole die, but
  only the sampled windows saw the deck's V5 to V7 spacing and M6 width
  rules.
* Current density: ASAP7 gives no limits, and we did not read the current
  files.
* The bank power is the Liberty view's, as the sign-off notes; a real
  memory's current and its own grid are unknown.
* The feed is ideal over every M9 strap. Bumps or pads at the top, as the
  sources of a later run, will add drop in the top's grid and in M9.
* The offsets that keep M6 and M8 off the banks' north and south edges hold
  for this die. A new die size or bank row needs them checked again: the
  router reports a conflict as V6 or V7 cut spacing at a bank edge.
* The hand-off views, equivalence and the full sign-off were not run on this
  layout.
