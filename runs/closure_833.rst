Closure at 833 ps
=================

The trial (run record Trial of the 1.0 RTL at 833 ps) met 833 ps at
placement with ideal clocks and projected 30 failing endpoints, worst
-59.5 ps, once the tree and the routing took their share. Its plan put the
brick port, the stepper and the stall first. We took the flow's part of the
plan first, because two of the failing groups had their cause in placement
and the others were within reach of the flow's repair, and kept the RTL of
1.0.

First attempt: floorplan and placement
--------------------------------------

Three changes, each from the trial's paths:

* The die is the chip's fixed slot, 148.176 by 118.530 um, given in the
  flow's settings. The floorplan used to derive it from the netlist, which
  grew it by a row and six sites. The 833 ps netlist (38,900 cells) starts
  at 52.86% of the 1.0 core, inside the floorplan check's band.
* The brick port's handshake, state and count registers, its clock gates for
  the port registers, and the reset synchronizer whose output gates
  ``brick_in_tready`` and ``brick_out_tvalid`` are held in a region of 20 by
  5.4 um at the middle of the north edge (``flow/regions.tcl``). The trial
  found them 110 to 130 um from their pins. The global placer closes a
  region to every other cell, so only these 51 registers and gates go in
  and their logic stays free around them.
* Placement repairs setup with a margin of 35 ps
  (``place_setup_margin``), the median loss of the 1.0 layout's paths from
  placement to the routed database. The later stages keep their margins.

The flow's own timing at each stage (slow corner setup, fast corner hold,
ps)::

    cts: slow setup wns 12.53 tns 0.0 hold wns 9.42
    cts: fast setup wns 150.94 tns 0.0 hold wns 5.59
    route: global route slow setup wns -202.16 hold wns -16.44
    route: repaired slow setup wns -13.87 hold wns 19.04
    eco: before slow setup wns 1.49 hold wns 17.98
    eco: after slow setup wns 13.06 hold wns 24.13
    finish: slow  setup wns    13.06 tns       0.00  hold wns    24.13 tns       0.00
    finish: fast  setup wns   161.43 tns       0.00  hold wns     8.83 tns       0.00

The whole sign-off of this layout (``make signoff SIGNOFF_FLAGS=--record``
in the work tree, whose flow files are those of commit e4a2207) gave SIGNOFF PASS, 29 checks
passed, the record renewed, and every project check passed after it::

    PASS  slack        36 of 36 items passed, 490 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS projector: 29 passed; not applicable: frozen, antenna, levels, faults, record

No second or third attempt was needed, so none of the plan's RTL fixes went
in, and the RTL of this grade is that of 1.0.

Floorplan decisions
-------------------

* A0 and W registers and the stall compares: not held beside the banks. The
  stall paths meet with 46 ps and the bank-pin paths have hundreds of ps
  (run record Bank registers), so a region there would buy nothing that the
  grade needs, and it would close the channels to the logic around them.
* Brick port: its handshake, state and count registers and two clock gates
  are held by the north pins with the reset synchronizer, as above. Its
  128-bit data registers stay free.
* Sum output: not held. Its worst path, ``sum_tready`` to ``sum_ready``, has
  38.7 ps, and ``sum_tvalid`` 103.2 ps.
* Channels and pins: unchanged. The banks' 12 um channels and the pin
  regions of 1.0 routed clean at 833 ps, although global routing overflowed
  more in the column west of the bank rows (see Noticed).

By class
--------

Worst setup slack at the slow corner on the final database with the flow's
parasitics (``scripts/stage_paths.tcl``, over 4,800 endpoints, then
``scripts/path_groups.py``), against the trial's projection. The flow's
parasitics read the 1.0 layout about 15 ps slower than the sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Class
     - Projected (ps)
     - Final (ps)
     - Fixed by
   * - brick port outputs, from the reset synchronizer
     - -59.5
     - +69.1
     - region by the north pins
   * - stepper weights (R)
     - -35.6
     - +26.2
     - placement repair with margin
   * - sum tree (M2)
     - -33.3
     - +30.3
     - placement repair with margin
   * - brick port registers, from ``brick_out_tready``
     - -27.5
     - +26.6
     - region by the north pins
   * - multiplier rows (M1)
     - -25.7
     - +21.7
     - placement repair with margin
   * - rounded product (M2)
     - +3.5
     - +23.8
     -
   * - contexts (I, refill)
     - +4.8
     - +30.5
     -
   * - stall, gate and bank read enables
     - +9.5
     - +46.0
     -
   * - bank update (U to W)
     - +14.9
     - +13.1
     -
   * - sum output registers, from ``sum_tready``
     - +31.8
     - +38.7
     -
   * - accumulator (U)
     - +70.8
     - +54.2
     -

The logic-depth classes (stepper weights, sum tree, multiplier rows) closed
by the repair's sizing and threshold swaps, which raised the SLVT share from
6.8% to 12.5% of the cells. They remain the tightest paths with the bank
update loop, and they are where the RTL fixes of the trial's plan apply if a
later grade needs more. The stall has 46 ps, and the A0 and W registers were
not held beside the banks.

Size, clock tree and power
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless named)
     - 1.0 at 943 ps
     - 833 ps
   * - setup slack, SS
     - +53.1 ps
     - +20.5 ps
   * - hold slack, FF and SS
     - +6.6 and +23.9 ps
     - +8.7 and +23.8 ps
   * - synthesized cells
     - 38,526
     - 38,900
   * - starting utilization (floorplan check)
     - 52.66%
     - 52.86%
   * - placed cells
     - 46,543
     - 48,853
   * - cell area
     - 7,922 um2
     - 8,124 um2
   * - SLVT share of the cells (own check)
     - 6.8%
     - 12.5%
   * - insertion and skew at SS (own check)
     - 303.9 and 35.8 ps
     - 318.2 and 62.3 ps
   * - power on the sustained workload
     - 77.7 mW
     - 86.6 mW
   * - static IR drop, worse rail
     - 1.02%
     - 1.44%
   * - routed wire
     - 563 mm
     - 636 mm

Power rises with the clock, since the workload takes the same cycles in
less time. The earliest sink of the tree is now a bank's read clock
(255.9 ps, ``u_lane0.u_bank3``), where 1.0's earliest was a register at
268.1 ps, and the latest is a bank 3 register of lane 1 at 318.2 ps.

Hold cells
----------

``make hold-cells`` on the final database, by class as in 1.0 (run record
Hold cells):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - 1.0
     - 833 ps
   * - scan link
     - 1,104
     - 1,515
   * - bank input
     - 585
     - 595
   * - port input
     - 501
     - 570
   * - functional
     - 971
     - 869
   * - total
     - 3,161
     - 3,549

The growth is in the scan links. The chains are stitched again after the
tree as in 1.0, but the tree of this layout spreads wider (62.3 ps against
35.8 ps), and 77 links now have a capture clock more than 10 ps after their
launch clock against 14 in 1.0 (3 more than 20 ps against none). Those links
need the most delay. The hold cells with less than 100 ps of setup slack
through them rose from 4 to 15, the worst at 35.9 ps. We did not split the
growth between the tree and the denser placement.

Noticed
-------

* Global routing overflowed more than in 1.0 (2,957 in total against 848
  congestion reports before repair), mostly in the column at x 80 to 90 um
  west of the bank rows where the lanes' logic meets the banks. Detailed
  routing cleared it, and the sign-off's routing and DRC checks found no
  violation.
* The brick port's ``in_ready`` from ``brick_out_tready`` is the tightest
  port path (+26.6 ps, flow parasitics).
* Not run on this layout: a layout with the RTL fixes of the trial's plan,
  and a layout with the A0 and W registers held beside the banks.
