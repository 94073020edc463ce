Hold cells
==========

The layout that first signed off (commit 1d80637) carried 8,027 hold cells,
about a sixth of its 51,324 placed cells. We counted them by the class of
path they sit on with ``scripts/hold_cells.tcl`` (``make hold-cells``) on the
layout built from commit 0bb191f, which has the same RTL, constraints and
flow. A chain of hold cells is a scan link when it runs from a flop's output
to scan inputs only, a bank input when it loads a bank pin, a port input when
it starts at an input port or its buffer, and functional otherwise.

Cause
-----

Of the 8,027 cells, 6,497 sat on scan links. The chains were stitched by
location after the first placement, before the clock tree existed, so many
links ran from a flop on one gated branch to a flop on another whose clock
arrived 20 to 35 ps later. The worst scan-link paths at the fast corner
read::

    147.8 ^ u_lane1.u_bank1.ahead_address[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    178.7 v u_lane1.u_bank1.ahead_address[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    191.8 v hold9838/Y (HB1xp67_ASAP7_75t_L)
    182.3 ^ u_ray_input.g_queue[1].g_entry[4].stored[71]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0   clock uncertainty
    -13.1   clock reconvergence pessimism
      5.2   library hold time

Common-path pessimism removal was on. The chains are mostly SDFHx1, whose
scan input needs about 5 ps of hold at FF (not the -2 ps of an SDFHx2) and
whose clock-to-QN is 29 to 31 ps. With the 8 ps uncertainty and the repair's
5 ps margin, a link needs delay once its capture clock, late-derated, comes
more than about 11 ps after its launch clock, early-derated, past the common
point. Between two gated branches the 5% derates on the part of the tree
that the two flops do not share already give about half of that.

The other classes had causes of their own, which remain:

* Bank inputs: the bank macro asks for 50 ps of hold on every input pin at
  every corner.
* Port inputs: the minimum input delay is 0, counted from the mean clock
  arrival at the registers, so a port register clocked after the mean needs
  delay on its input.
* Functional: paths between gated branches whose clocks arrive up to about
  30 ps apart (the skew at SS is 35.8 ps against the 80 ps limit).

Fix
---

* After the clock tree, the chains are stitched again
  (``restitch_scan_chains`` in ``flow/scan.tcl``, called from
  ``flow/cts.tcl``). Each chain keeps to one region of the block, in bands a
  third of the die tall, and takes its flops leaf by leaf (a leaf is the net
  on the flops' clock pins) from the latest mean arrival to the earliest.
  A first version ordered every leaf strictly by arrival. That sent each
  chain back and forth across its region and added 59 mm of wire on the
  flops' outputs, which toggle with the data, so leaves within 5 ps of each
  other are now taken in snake order.
* The route and ECO stages repair hold with the HB delay cells, as the clock
  tree stage does, in place of BUFx2 and BUFx4.
* The ECO moves a chain that pads a net ahead of one inverter or buffer
  whose output splits into a short and a long branch to behind that gate,
  onto the loads with at least 150 ps of setup slack (``flow/hold_branches.tcl``).
  This took the two BUFx4 (74 ps) off the start of the stall path, and seven
  chains like it off the bank write data and window registers.
* We tried a tighter bound on the tree's skew (20 ps in place of 40 ps). It
  raised the hold cells of the clock tree stage from 1,424 to 1,687, and was
  dropped there.

Results
-------

The sign-off figures of the first column come from the clean-checkout run of
1d80637, and the hold cells from the layout of 0bb191f. The other columns are
sign-off runs of the working tree at the commits named, and hold-cell counts
of the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Stitched before the tree (1d80637)
     - Strict leaf order (d9133c7)
     - Final (83461c7)
   * - hold cells
     - 8,027
     - 2,959
     - 3,161
   * - on scan links
     - 6,497
     - 735
     - 1,104
   * - on bank inputs
     - 428
     - 567
     - 585
   * - on port inputs
     - 563
     - 645
     - 501
   * - functional
     - 539
     - 1,012
     - 971
   * - area of the hold cells
     - 531 um2
     - 192 um2
     - 203 um2
   * - placed cells
     - 51,324
     - 46,427
     - 46,543
   * - cell area
     - 8,257 um2
     - 7,946 um2
     - 7,922 um2
   * - wire length
     - 538,881 um
     - 597,759 um
     - 562,952 um
   * - workload power, typical corner
     - 78.04 mW
     - 78.36 mW
     - 77.7 mW
   * - hold WNS at FF and at SS
     - +5.8 and +14.0 ps
     - +7.3 and +23.7 ps
     - +6.6 and +23.9 ps
   * - setup WNS at SS
     - +56.6 ps
     - +65.8 ps
     - +53.1 ps

The remaining scan-link cells sit where a link crosses from one leaf to
another within a 5 ps step, so that the derates on the unshared part of the
tree need a single HB1 cell (13 ps). At the fast corner, 14 of the 11,147
links capture more than 10 ps after they launch, and none more than 20 ps
(``make hold-cells``)::

    scan links in build/projector/4_scan_chains.txt: 11147
      capture clock later than launch by more than 0 ps: 5573
      capture clock later than launch by more than 10 ps: 14
      capture clock later than launch by more than 20 ps: 0

The worst of them at the fast corner::

    Startpoint: u_ray_input.g_queue[1].g_entry[9].stored[55]$_DFF_P_
    Endpoint: u_lane1.u_bank1.m1_operand[15]$_DFF_P_
       1.7  141.8 ^ u_ray_input.g_queue[1].g_entry[9].stored[55]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      29.6  171.4 v u_ray_input.g_queue[1].g_entry[9].stored[55]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      13.0  184.4 v hold7979/Y (HB1xp67_ASAP7_75t_L)
       0.0  184.4 v u_lane1.u_bank1.m1_operand[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
       0.8  168.9 ^ u_lane1.u_bank1.m1_operand[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       8.0  176.9   clock uncertainty
     -13.7  163.2   clock reconvergence pessimism
       5.3  168.4   library hold time
             16.0   slack (MET)

Not done: the hold cells on bank and port inputs are what the bank's hold
requirement and the port budgets ask for, and no change to either was tried.
The functional class would shrink with a tree that balances gated branches
more closely, which the tree builder did not reach.

Release 1.2
-----------

The recovery release counts the hold cells of three layouts with the same
script: 1.0 (eacee84, rebuilt, DEF identical to the release), 1.1 (a06953a)
and 1.2 (912991c). The repair margins (5 ps) and the delay cells (HB1 to
HB4) are those of 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - 1.0 at 943 ps
     - 1.1 at 833 ps
     - 1.2 at 833 ps
   * - hold cells
     - 3,161
     - 3,549
     - 3,153
   * - on scan links
     - 1,104
     - 1,515
     - 1,269
   * - on bank inputs
     - 585
     - 595
     - 572
   * - on port inputs
     - 501
     - 570
     - 548
   * - functional
     - 971
     - 869
     - 764
   * - links whose capture clock comes more than 10 ps after launch
     - 14
     - 77
     - 9

The causes of the changes:

* Scan links. In 1.1 the tree spread wider (skew 62.3 ps against 35.8 ps),
  and 77 links captured more than 10 ps after launch against 14, which added
  about 400 cells. In 1.2 the chains are stitched area by area as the banks
  separate them, so a chain's leaves lie closer together. Nine links capture
  more than 10 ps late, and the class fell by 246 cells, still 165 above
  1.0's because the leaf order and the 5 ps step are unchanged.
* Bank inputs. The bank asks for 50 ps of hold on every input at every
  corner, whatever the layout. With bank 0 facing the logic its write data
  arrives over shorter wires, and the class stays near 580.
* Port inputs. These follow the registers' clock arrival against the mean.
  The region at the north edge added brick-port cells in 1.1, and 1.2 keeps
  the region.
* Functional. The gated branches of 1.2's tree arrive closer together on the
  paths that need hold, so fewer cells pad them.

The stitch was judged as R1 of the design review asks: shift-mode hold at FF,
wire and power (run record Power recovery and clean global route). The
shift-mode hold at FF of the sign-off was +7.7 ps in 1.2 against
+8.7 ps in 1.1, and the scan links' x length fell from 103.2 mm in 1.1 to 70.6 mm
(608 links jumped a bank at the height of a row in 1.1, 66 in 1.2).

Release 1.3
-----------

Release 1.3 adds 48 spare flops to the chains and stitches both orders in
vertical columns (run record Spare cells and routing headroom). The spare
flops' links form a class of their own. Counted by ``make hold-cells`` on
the final database of the work-tree run of 9e6b058:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - 1.2
     - 1.3
   * - scan links
     - 1,269
     - 1,025
   * - spare-flop scan links
     - none
     - 29, in 23 chains
   * - bank inputs
     - 572
     - 721
   * - port inputs
     - 548
     - 483
   * - functional
     - 764
     - 1,290
   * - all
     - 3,153
     - 3,548

The scan links fell by 244 cells: a column of 9.6 um holds fewer clock
leaves than the band of 1.2, so fewer links run between leaves. The spare
flops' links need about one delay cell a link where the next flop's branch
arrives later. The functional class rose by 526. Its worst paths at FF run
between registers of one lane behind different clock gates, the capture
branch about 30 ps after the launch branch (the worst is
``u_lane1.u_stepper.s_context`` to ``u_lane1.gen_stage[1].step_q[3]``, +18.8
ps with its cell). The tree is rebuilt on the new placement by the same
settings, and the repair margins and delay cells are those of 1.2; the tree
was not tuned to take them back. The shift-mode hold at FF of the sign-off
is +7.6 ps, against +7.7 ps in 1.2.
