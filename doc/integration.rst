Projector engine integration
============================

The projector engine is a flat hard block, ``projector``, on ASAP7, with its
eight bank macros inside. The accelerator places sixteen of them. Each takes
ray descriptors from the ray generator and returns sums on its west edge,
exchanges bricks with the DMA on its north edge, and has the register port,
the clocks, the resets and the scan ports on its south edge. These notes
are for release 1.2 of the 1.2 GHz grade, which runs ``clk`` at 833 ps in the
outline of 1.0. The power goal of release 1.2 is open, with 30.13 mW outside
the banks against the target of 29.3 mW (release notes, section Release
1.2). Every figure below comes from the sign-off of the release 1.2 layout,
the work-tree run of commit 912991c whose layout the release run rebuilds,
unless it names another run. Releases 1.0 (943 ps), 1.0.1 and 1.1 keep their own notes at their
commits.

Release 1.4 is a metal-only change on the base layers of release 1.3. The
outline, the pins and their order, the power grid, the clock tree and the
scan chains are those of 1.3 (the sign-off's ``frozen`` check holds them),
and the one change at the interface is bit 3 of ``ERRORS``, ``SATURATED``
(interface specification, section Registers). The views of 1.4 are written
from the ECO layout by ``make eco-views`` into
``build/eco/saturation/handoff/``, and the committed ones are held to them.
Their figures are in the release notes, section Release 1.4, and in the view
bounds table that the release run writes; the figures below are those of
the runs they name.

Release 1.5 builds the same RTL again as a full-layer layout in the same
outline, and a top level that used the 1.4 views sees these changes:

* The ports keep their edges, their regions and the clock corner, but 526
  of the 570 pins move inside their regions (10.5 um on average, 56 um at
  most), so the LEF must be read again and the top level routed to it.
  These are the last pin moves: from release 1.7 every build places the
  pins of the 1.5 abstract (see Pin freeze (release 1.7)).
* The timing views are written again from the 1.5 layout. The reference
  arrivals of the hand-off's clock files move as below, and every arc was
  rebuilt; ``make check-view-bounds`` and ``make check-toplevel`` pass on
  the new views at 833 ps and 4 ns.
* No scan chain ends on a spare flop, so every ``scan_out`` is timed in
  both modes. The chain order is new (``4_scan_chains.txt``).

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Clock
     - Corner
     - 1.4, late and early
     - 1.5, late and early
   * - ``clk``
     - SS
     - 275.26 ps, 230.46 ps
     - 264.67 ps, 224.10 ps
   * - ``clk``
     - FF
     - 166.03 ps, 143.24 ps
     - 161.06 ps, 137.54 ps
   * - ``cfg_clk``
     - SS
     - 85.34 ps, 72.28 ps
     - 63.12 ps, 52.02 ps
   * - ``cfg_clk``
     - FF
     - 51.77 ps, 44.39 ps
     - 38.80 ps, 32.51 ps

Tall slot (release 1.6)
-----------------------

Release 1.6 is the same netlist laid out for the tall slot of the next
accelerator floorplan, where the DMA sits beside the east edge, the ray
generator below the south edge and the clock spine at the southwest corner.
A top level takes one slot's views only: both describe cell ``projector``,
of different sizes and with pins on other edges.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Wide slot (main line, 1.5)
     - Tall slot (1.6)
   * - outline
     - 148.176 by 118.530 um
     - 118.530 by 148.230 um
   * - views
     - ``handoff/``
     - ``handoff/tall/``
   * - sign-off report
     - ``build/signoff/projector/report.json``
     - ``build/signoff/projector-tall/report.json``
   * - ``clk``
     - south edge, within 8.052 um of the southwest corner
     - the same
   * - ``ray_*``, ``sum_*`` (375 ps)
     - west edge
     - south edge, 8.052 to 59.265 um from the west
   * - ``brick_in_*``, ``brick_out_*`` (470 ps)
     - north edge, western and eastern halves
     - east edge, 37.058 to 74.115 um and 74.115 to 111.173 um from the
       south
   * - ``cfg_*`` (1.8 ns on ``cfg_clk``)
     - south edge, 16.0 to 66.7 um from the west
     - west edge, 0 to 66.704 um from the south
   * - ``rst_n``, ``cfg_rst_n``
     - south edge, 8.052 to 16.0 um
     - west edge, 66.704 to 81.527 um
   * - ``scan_*``
     - south edge, eastern part
     - west edge, 81.527 to 148.230 um
   * - ``clk`` reference arrival, late and early, SS
     - 264.67 ps, 224.10 ps
     - 273.56 ps, 232.39 ps
   * - ``clk`` reference arrival, late and early, FF
     - 161.06 ps, 137.54 ps
     - 167.22 ps, 144.14 ps
   * - ``cfg_clk`` reference arrival, late and early, SS
     - 63.12 ps, 52.02 ps
     - 79.15 ps, 66.74 ps

Pin layers, the supply pins on M9, the power grid's layers and pitches, the
modes and the port budgets are those of the main line. The top-level check
(``make SLOT=tall check-toplevel``) reads the tall views at 833 ps and 4 ns
and asserts the tall slot's size; given the main line's LEF it fails. The
port slacks on the tall views are in the run record Release 1.6. The
arrivals above are those of the committed views of each slot.

Pin freeze (release 1.7)
------------------------

From release 1.7 the pins of both slots are frozen. Each slot's pin contract
is its released abstract, kept unchanged in the repository, and the map made
from it:

.. list-table::
   :header-rows: 1
   :widths: 12 38 24 26

   * - Slot
     - Pin reference
     - Released in
     - Map
   * - wide
     - ``pins/reference/wide/projector.lef``
     - release 1.5, commit 5031079
     - ``pins/wide.map``
   * - tall
     - ``pins/reference/tall/projector.lef``
     - release 1.6, commit fb8c069
     - ``pins/tall.map``

``scripts/pin_map.py`` writes the map from the reference, one row for each
of the 568 signal ports with its layer and its rectangle in die
coordinates, and ``make check-pin-map`` requires the committed map to equal
a fresh one. ``VDD`` and ``VSS`` have no row, because their pins are the M9
straps of the power grid. Every build places every signal pin exactly as
its row says, as a fixed pin at the floorplan, and no later step moves one.
The floorplan check holds every built signal pin to the reference to the
database unit at the floorplan, after placement and on the final layout.

The views in ``handoff/`` and ``handoff/tall/`` are still written again by
every build, because the timing views and the clock files follow the
layout. Their signal pins are held to the reference by ``make
check-view-pins``, so a top level routed to its slot's released abstract
keeps its route across builds. It must still read the new timing views and
clock files of each build.

A pin change is a change of the contract, never a side effect of a build.
It takes a new reference abstract and a new map, committed on purpose, new
views, and a new top-level route to the new pins.

The top-level check (``make check-toplevel``, ``make SLOT=tall
check-toplevel``) reads each slot's views at 833 ps and 4 ns and times
every port at SS and FF. The worst slack of each interface on the layouts
of release 1.7.2 (final DEF sha256 2b0454b2... in the wide slot and
9070d028... in the tall slot), in the wide slot::

    ===================  ============================================================================  =======  =============  ============  ============
    Interface            Ports                                                                         Clock    Setup SS (ps)  Hold SS (ps)  Hold FF (ps)
    ===================  ============================================================================  =======  =============  ============  ============
    descriptors          ray_tdata[127:96], ray_tdata[94:0], ray_tready, ray_tvalid                    clk      18.1           25.6          8.0
    sums                 sum_tdata[63:0], sum_tready, sum_tvalid                                       clk      34.8           42.0          16.3
    brick load           brick_in_tdata[127:0], brick_in_tlast, brick_in_tready, brick_in_tvalid       clk      11.7           16.4          1.0
    brick unload         brick_out_tdata[127:0], brick_out_tlast, brick_out_tready, brick_out_tvalid   clk      20.9           46.7          15.8
    register port        cfg_ack, cfg_addr[5:2], cfg_rdata[31:0], cfg_req, cfg_wdata[31:0], cfg_write  cfg_clk  1922.3         36.0          12.9
    scan chain 15        scan_in[15], scan_out[15]                                                     cfg_clk  2655.5         31.8          11.0
    scan chains 0 to 14  scan_in[14:0], scan_out[14:0]                                                 clk      234.8          8.5           1.8
    compute reset        rst_n                                                                         clk      682.2          none          none
    configuration reset  cfg_rst_n                                                                     cfg_clk  766.5          none          none
    ===================  ============================================================================  =======  =============  ============  ============

and in the tall slot::

    ===================  ============================================================================  =======  =============  ============  ============
    Interface            Ports                                                                         Clock    Setup SS (ps)  Hold SS (ps)  Hold FF (ps)
    ===================  ============================================================================  =======  =============  ============  ============
    descriptors          ray_tdata[127:96], ray_tdata[94:0], ray_tready, ray_tvalid                    clk      36.2           31.8          6.9
    sums                 sum_tdata[63:0], sum_tready, sum_tvalid                                       clk      62.5           24.3          8.5
    brick load           brick_in_tdata[127:0], brick_in_tlast, brick_in_tready, brick_in_tvalid       clk      48.2           50.2          16.3
    brick unload         brick_out_tdata[127:0], brick_out_tlast, brick_out_tready, brick_out_tvalid   clk      31.7           35.1          15.3
    register port        cfg_ack, cfg_addr[5:2], cfg_rdata[31:0], cfg_req, cfg_wdata[31:0], cfg_write  cfg_clk  1910.8         41.4          13.3
    scan chain 15        scan_in[15], scan_out[15]                                                     cfg_clk  2634.8         44.2          17.4
    scan chains 0 to 14  scan_in[14:0], scan_out[14:0]                                                 clk      237.8          18.4          7.4
    compute reset        rst_n                                                                         clk      694.4          none          none
    configuration reset  cfg_rst_n                                                                     cfg_clk  778.1          none          none
    ===================  ============================================================================  =======  =============  ============  ============

The views carry the hand-off's guard, and the input setup entries 2 ps more
than it, so these are the figures that a top level built with the views
should see. The smallest are the wide slot's brick load inputs, +1.0 ps of
hold at FF and +11.7 ps of setup at SS, and its scan inputs, +1.8 ps of hold
at FF.

Hand-off of release 1.7.2
-------------------------

Release 1.7.2 keeps the pins: the signal pins of both abstracts are those
of the pin references to the database unit (``make check-view-pins``), and
the LEF files in ``handoff/`` and ``handoff/tall/`` are unchanged. Both
slots are laid out again, so a top level takes the new timing views and
clock files of each slot:

* The register port's handshake across the two resets is repaired
  (interface specification, section Resets). ``cfg_req`` now also reaches
  the port's handshake flags through a few gates; its budget is unchanged.
* Each unused spare group's clock gate has its enable on a tie-high cell,
  so the spare flops are clocked in every mode and the scan links into and
  out of them are timed in the functional mode too. Using a spare flop
  means cutting the enable and the D input from the tie and driving them.
* The views' late output arcs take 1 ps more than the guard of 1 ps, since
  the timing-model writer's late arcs fell up to 1.12 ps below the block's
  own paths on the outputs with the longest port wires. The view bounds
  check passes with at least 0.81 ps of margin in both slots.

Hand-off
--------

``make handoff`` writes every view from the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - File
     - Kept in
     - Contents
   * - ``projector.gds``
     - ``build/handoff/``
     - the layout, merged with the kit's cells
   * - ``projector.lef``
     - ``handoff/``
     - the abstract, with signal pins on M4 and M5, power pins on M9 and
       M1 to M9 obstructed over the whole outline
   * - ``projector_ss.lib``
     - ``handoff/``
     - timing model at SS, 0.63 V, 100 C, with the block's derates
   * - ``projector_ff.lib``
     - ``handoff/``
     - timing model at FF, 0.77 V, 0 C, with the block's derates
   * - ``projector_ss_clocks.txt``
     - ``handoff/``
     - the arrival at SS, late and early, at the register from which the
       port budgets count, for each clock
   * - ``projector_ff_clocks.txt``
     - ``handoff/``
     - the same at FF
   * - ``projector.v``
     - ``build/handoff/``
     - the final routed netlist
   * - ``projector.spef``
     - ``build/handoff/``
     - parasitics of the routed block, for every corner
   * - ``projector_func.sdc``
     - ``build/handoff/``
     - the block's constraints in the mode ``func``
   * - ``projector_shift.sdc``
     - ``build/handoff/``
     - the block's constraints in the mode ``shift``

The LEF, the two Liberty views and the two clock files are committed under
``handoff/``, marked as generated by ``make handoff``, and sign-off's rebuilt
check holds them equal to the views that a rebuild gives. The abstract gives
``clk`` and ``cfg_clk`` as USE CLOCK. ASAP7 has one set of extraction rules, so
sign-off times its slow, typical and fast corners on one extraction, and one
SPEF serves every corner.

Outline and placement
---------------------

The die is 148.176 by 118.530 um (17,563 um2), with its origin at the
southwest corner. This is the DIEAREA of the final DEF and the SIZE of the
LEF. The block is laid out in R0 and is placed that way. The LEF states no
SYMMETRY, and we allow no flip or rotation. The port edges follow the
neighbours in any case.

We ask for a keep-out of 2 um around the block in which the top level places
no cells. No requirement states one. It is the halo that our own floorplan
keeps around the banks, whose pins are also on M4, and the router reached
every bank pin across it. Top-level wires enter the ring on M4 at the west
edge and on M5 at the north and south edges to reach the pins. The power
mesh needs no room outside the outline, because the block's M9 straps end
2.151 um inside the north and south edges and at least 4.252 um inside the
west and east edges.

Pins
----

Every signal pin is a shape 0.024 um wide that reaches 0.084 um into the
block from its edge. Positions are the pin centres along the edge, measured
from the southwest corner, as the wide slot's pin map (``pins/wide.map``)
gives them. Every build places them there (see Pin freeze (release 1.7)),
and the tall slot's are in ``pins/tall.map``.

.. list-table::
   :header-rows: 1
   :widths: 10 9 37 10 34

   * - Edge
     - Layer
     - Pins
     - Count
     - Position (um)
   * - west
     - M4
     - ``ray_tdata[127:0]``, ``ray_tvalid``, ``ray_tready``
     - 130
     - y 0.78 to 106.86
   * - west
     - M4
     - ``sum_tdata[63:0]``, ``sum_tvalid``, ``sum_tready``
     - 66
     - y 14.32 to 44.17
   * - north
     - M5
     - ``brick_in_*``
     - 131
     - x 61.55 to 74.03
   * - north
     - M5
     - ``brick_out_*``
     - 131
     - x 74.12 to 146.70
   * - south
     - M5
     - ``clk``
     - 1
     - x 7.98
   * - south
     - M5
     - ``rst_n``, ``cfg_rst_n``
     - 2
     - x 15.85 and 15.95
   * - south
     - M5
     - ``cfg_clk``, ``cfg_req``, ``cfg_write``, ``cfg_addr[5:0]``,
       ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
     - 74
     - x 16.04 to 40.62
   * - south
     - M5
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - x 81.52 to 140.56
   * - east
     -
     - none
     - 0
     -

That makes 196 pins on M4 at the west edge, 262 on M5 at the north edge and
110 on M5 at the south edge, 568 in all.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and no separate power domain.
Its power pins are the M9 straps of its mesh, and the top level connects to
them from above. M8 and M9 carry no signals.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 12 12 10 32

   * - Net
     - Layer
     - Direction
     - Width
     - Pitch
     - Straps
     - First strap from the west
   * - ``VDD``
     - M9
     - vertical
     - 1.6 um
     - 6 um
     - 24
     - x 7.252 to 8.852 um
   * - ``VSS``
     - M9
     - vertical
     - 1.6 um
     - 6 um
     - 24
     - x 4.252 to 5.852 um

Width is ``mesh_width`` and pitch ``mesh_m9_pitch`` of the power settings.
From release 1.3 the grid generator lays the M9 straps of both nets, which
alternate 3 um apart centre to centre, 1.4 um of space between neighbours:
VSS at x 5.052, 11.052 um and so on, VDD at x 8.052, 14.052 um and so on.
Every strap runs from y 2.151 to 116.379 um and is a pin of its net. In
release 1.2 the VSS straps came from the mesh at 12 um and from straps that
the finish stage added 3 um either side of them.

The block is held to a static IR drop of 2% per rail, measured from its M9
pins with every pin held at the supply. In the chip the drops of the levels
add, so the limit is shared between them. The sign-off measures 1.76%
(12.3 mV) on ``VDD`` and 1.83% (12.8 mV) on ``VSS`` inside the block, at the
sustained workload's 84.2 mW at the typical corner (0.7 V), of which 55.2 mW
is in the banks. The block thus takes 1.83% of the 2% on the worse rail, and
the top level's grid must keep its own drop to the block's pins within 0.17%
per rail (2% less the worse rail's share), as in release 1.2 and far less
than the 0.56% that release 1.1 left to the top level.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 24 16 16 30

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Source
   * - ``clk``
     - south edge, x 7.98 um
     - 833 ps
     - 10 ns
     - the chip spine
   * - ``cfg_clk``
     - south edge, x 23.72 um
     - 4 ns
     - 10 ns
     - asynchronous to ``clk``

The mean arrival of each clock at the block's registers, counted from its
pin, is the insertion delay that the top level balances against its spine.
The sign-off's clock check reads it at each corner, and the project's clock
tree check gives the insertion and skew of ``clk`` at the slow corner, taken
on the late arrival at every sink (README, Targets and results). Both change
with every layout.

The port budgets count from the arrival at one register of the block, the
one nearest the mean arrival, late for the launch of a setup path and the
capture of a hold path and early for the others. The clock files of the
hand-off (``handoff/projector_ss_clocks.txt`` and
``handoff/projector_ff_clocks.txt``, and the same names under
``handoff/tall/``) give these arrivals from the clock pin, with the
register's clock pin. Those of release 1.7.2 are:

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 16 16 16

   * - Clock
     - Corner
     - Wide, late
     - Wide, early
     - Tall, late
     - Tall, early
   * - ``clk``
     - SS
     - 270.54 ps
     - 228.66 ps
     - 258.88 ps
     - 221.51 ps
   * - ``clk``
     - FF
     - 166.90 ps
     - 141.80 ps
     - 160.91 ps
     - 136.60 ps
   * - ``cfg_clk``
     - SS
     - 83.32 ps
     - 70.01 ps
     - 66.04 ps
     - 54.39 ps
   * - ``cfg_clk``
     - FF
     - 50.84 ps
     - 43.42 ps
     - 41.43 ps
     - 34.58 ps

The ray generator and the DMA launch and capture on the same spine. The top
level must balance its spine so that their registers see ``clk`` when the
block's reference register does. The Liberty views give the port arcs from
the ``clk`` pin with the block's tree inside, and a top-level timing run with
them includes that delay. A top level that counts its neighbours' delays from
these arrivals times the ports as strictly as the block's own sign-off.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. Each
passes a two-flop synchronizer in its own domain and takes effect two cycles
of its clock after the pin falls, and ends two cycles after it rises.
The sequence is:

* At power-up both resets are asserted together for at least eight
  ``cfg_clk`` cycles with ``cfg_req`` low.
* Later, ``rst_n`` is asserted for at least eight ``cfg_clk`` cycles and
  ``cfg_rst_n`` for at least two.
* The DMA must be reset with the engine, because a load or unload cut by
  ``rst_n`` ends without ``tlast``.

The interface specification, section Resets, gives what each reset alone
does to traffic in flight. The constraints bound the wire from each reset
pin to its synchronizer by one compute period and check no hold on it.

Scan and test mode
------------------

The block has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains 0 to 14 hold the ``clk`` flops and chain 15 the
``cfg_clk`` flops, and no chain crosses between the clocks. The chains are
stitched again after the clock tree. Each chain takes its flops from the areas
that the banks separate, one area after the other, and orders them from its
latest clock leaf to its earliest. The order is written to
``build/projector/4_scan_chains.txt`` beside the final database (one line a
flop: chain, position from ``scan_in``, instance). From release 1.3 both
stitches run in vertical columns, and the chains hold the 48 spare flops,
which shift like the others because ``scan_en`` opens their clock gates.
The scan shift check found 15 chains of 742 or 743 flops and one of 80.

A metal-only change on these base layers can use the spare cells: 24 groups
of 23 gates, two scan flops and their clock gate, named ``spare_c<column>r<row>_<kind>_<index>``
(the plan, section Spare cells). Using a spare flop means connecting its D
and its group's clock gate enable (tied high until then, from release
1.7.1); the flop is already a clocked sink of the tree and on a chain, so
the tree and the chain order stay as they are. The ECO stage and its configuration are described in the release
notes, section Release 1.3; its base is each slot's current layout, held to
``eco/base_layers.sha256`` and ``eco/tall/base_layers.sha256``.

``scan_en`` must be held low in functional operation, because it selects the
scan input of every flop and is also the test enable of every clock gate. In
shift, ``scan_en`` is high and both clocks run at 10 ns. In the mode
``shift``, ``scan_en`` is timed as a port with 30% of the 10 ns period (3 ns)
as its outside budget, like ``scan_in`` and ``scan_out``. ``scan_in[15]`` and
``scan_out[15]`` are timed on ``cfg_clk`` and the other scan ports on
``clk``.

Port timing
-----------

Each input goes to a register next to its pin and each output comes from
one. ``cfg_req`` also reaches the register port's handshake flags through a
few gates. The budgets below are the delays outside the block, counted from the
clock arrival at the block's reference register (see Clocks). Hold is checked with a minimum
delay of 0 on both sides. The constraints drive every input from a BUFx4
cell and load every output with 5 fF, and the north edge's outputs with
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 16 30

   * - Ports
     - Edge
     - Clock
     - Outside delay
     - Neighbour
   * - ``ray_*``, ``sum_*``
     - west
     - ``clk``
     - 375 ps
     - ray generator, adjacent
   * - ``brick_in_*``, ``brick_out_*``
     - north
     - ``clk``
     - 470 ps
     - DMA, one block away
   * - ``cfg_*``
     - south
     - ``cfg_clk``
     - 1.8 ns
     - register master
   * - ``scan_*``
     - south
     - ``clk``, ``cfg_clk``
     - 30% of the period
     - test controller

Port timing from the hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table comes from the project's top-level read of the 1.2 views (``make
check-toplevel`` in the work-tree run of commit 912991c, see the run record
Hand-off views read at a top level), with the budgets above counted from the
clock files' arrivals. It times every port in the functional mode that the
views are written in, the scan ports at 30% of the functional periods. A reset
has a setup bound of one compute period less the latest arrival of the tree
and no hold check.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 18

   * - Interface
     - Clock
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
   * - descriptors
     - ``clk``
     - 114.0
     - 8.4
     - 3.8
   * - sums
     - ``clk``
     - 86.0
     - 26.6
     - 9.1
   * - brick load
     - ``clk``
     - 74.0
     - 43.1
     - 13.4
   * - brick unload
     - ``clk``
     - 37.0
     - 38.4
     - 17.4
   * - register port
     - ``cfg_clk``
     - 1925.7
     - 19.6
     - 6.6
   * - scan chain 15
     - ``cfg_clk``
     - 2642.8
     - 28.3
     - 10.3
   * - scan chains 0 to 14
     - ``clk``
     - 221.0
     - 21.8
     - 5.6
   * - compute reset
     - ``clk``
     - 645.0
     - none
     - none
   * - configuration reset
     - ``cfg_clk``
     - 772.3
     - none
     - none

The timing-model writer leaves the derates out of the clocked output arcs and
the clock tree paths, which made the views of release 1.0 up to 30 ps
optimistic on outputs (corrected in release 1.0.1). The hand-off now scales
those arcs by the derates (1.05 late, 0.95 early) and widens every arc by
1 ps, so the views carry the block's on-chip variation. The writer's setup
tables also rise more slowly with the data slew than the block's own paths.
The hand-off therefore raises every setup entry of an input by a tenth of the
entry's data slew, at most 12 ps. The top level should put no further derate
on the block's cell.

``make check-view-bounds`` times each port in the routed block and in the view
with the same constraints, at SS and FF, at two input slews and at two output
loads. The slew is set on every input, the clocks included. We took 15 ps as
the sharp edge, which is what the constraints' BUFx4 gave into a lightly
loaded port at SS in the layout of release 1.1 (13 to 16 ps), and 100 ps as
the slow edge, which is what the same cell gave there into the most heavily
loaded port (``ray_tdata[109]``, 96 ps). The loads are those of the
constraints (1x, 5 fF and 10 fF on the north edge) and four times them (4x).
Neither slew, and on most pins no load, is a point of the views' tables, so
the check covers the top level's interpolation between points as well.

A late arc must be at least, and an early arc at most, the block's own
path. For an input both arcs are the setup and hold requirements at the
pin, which the view must hold at least as high as the block. The margin is
the view minus the block for a late arc and for an input, and the block
minus the view for the early arc of an output or of a clock tree, so a
negative margin is a failure.

Without the slew term the views did not bound the setup of slewed inputs. In
the views of release 1.1 the setup arcs of 42 inputs at SS and 47 at FF fell
below the block by up to 0.5 ps at 15 ps, and those of 77 inputs at either
corner by up to 8.0 ps at 100 ps. The worst was ``ray_tdata[109]``, whose pin
has 26.6 fF. The shortfall grew by about 0.1 ps for each ps of data slew and
levelled off near 11 ps, alike at SS and FF, while the hold arcs, the output
arcs and the clock tree paths bounded the block. With the term every arc
bounds the block at every condition. Note that the top level interpolates the
term between the tables' points (80 ps and 160 ps), which gives 9 ps at 100
ps. In the 1.1 views ``ray_tdata[109]`` kept no more than the 1 ps guard
there. In the 1.2 views the setup of every input keeps at least 1.7 ps at 100
ps (``ray_tdata[52]`` at SS). On the inputs whose setup tables follow the
block, the term adds up to 12 ps of pessimism at slow edges.

The load on the outputs does not change the input checks, so an input's
smallest margin occurs at both loads. The smallest margin of each group, in
ps, with its port and the slew and load at which it occurs, comes from
``make check-view-bounds`` on the 1.2 views in the work-tree run of commit
912991c. The 272 interface arcs bound the block at SS and FF and at all four
slews and loads, the smallest by 0.13 ps (the late arc of
``brick_out_tdata[81]`` at SS, 15 ps at 1x).

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Late (ps)
     - Slew and load
     - Early (ps)
     - Slew and load
   * - brick load, inputs
     - SS
     - +1.7 (``brick_in_tdata[20]``)
     - 15 ps at 1x and 4x
     - +0.9 (``brick_in_tdata[114]``)
     - 15 ps at 1x and 4x
   * - brick load, inputs
     - FF
     - +1.6 (``brick_in_tdata[20]``)
     - 15 ps at 1x and 4x
     - +0.9 (``brick_in_tdata[55]``)
     - 15 ps at 1x and 4x
   * - brick load, outputs
     - SS
     - +1.2 (``brick_in_tready``)
     - 15 ps at 1x
     - +1.1 (``brick_in_tready``)
     - 15 ps at 1x and 4x
   * - brick load, outputs
     - FF
     - +1.1 (``brick_in_tready``)
     - 15 ps at 1x
     - +1.1 (``brick_in_tready``)
     - 100 ps at 4x
   * - brick unload, inputs
     - SS
     - +2.3 (``brick_out_tready``)
     - 15 ps at 1x and 4x
     - +1.0 (``brick_out_tready``)
     - 100 ps at 1x and 4x
   * - brick unload, inputs
     - FF
     - +2.3 (``brick_out_tready``)
     - 15 ps at 1x and 4x
     - +1.0 (``brick_out_tready``)
     - 15 ps at 1x and 4x, 100 ps at 1x and 4x
   * - brick unload, outputs
     - SS
     - +0.1 (``brick_out_tdata[81]``)
     - 15 ps at 1x
     - +1.0 (``brick_out_tdata[73]``)
     - 100 ps at 1x and 4x
   * - brick unload, outputs
     - FF
     - +0.7 (``brick_out_tdata[81]``)
     - 15 ps at 1x
     - +1.0 (``brick_out_tdata[4]``)
     - 100 ps at 4x
   * - cfg_clk tree
     - SS
     - +1.0 (``tree cfg_clk``)
     - 15 ps at 1x and 4x
     - +1.0 (``tree cfg_clk``)
     - 100 ps at 1x and 4x
   * - cfg_clk tree
     - FF
     - +0.9 (``tree cfg_clk``)
     - 15 ps at 1x and 4x
     - +1.0 (``tree cfg_clk``)
     - 100 ps at 1x and 4x
   * - clk tree
     - SS
     - +1.0 (``tree clk``)
     - 15 ps at 1x and 4x
     - +1.0 (``tree clk``)
     - 15 ps at 1x and 4x, 100 ps at 1x and 4x
   * - clk tree
     - FF
     - +1.0 (``tree clk``)
     - 15 ps at 1x and 4x
     - +1.0 (``tree clk``)
     - 100 ps at 1x and 4x
   * - compute reset, inputs
     - SS
     - +1.1 (``rst_n``)
     - 15 ps at 1x and 4x
     - no arc
     -
   * - compute reset, inputs
     - FF
     - +1.1 (``rst_n``)
     - 15 ps at 1x and 4x
     - no arc
     -
   * - configuration reset, inputs
     - SS
     - +2.5 (``cfg_rst_n``)
     - 15 ps at 1x and 4x
     - no arc
     -
   * - configuration reset, inputs
     - FF
     - +2.5 (``cfg_rst_n``)
     - 15 ps at 1x and 4x
     - no arc
     -
   * - descriptors, inputs
     - SS
     - +1.0 (``ray_tdata[35]``)
     - 15 ps at 1x and 4x
     - +1.0 (``ray_tdata[70]``)
     - 15 ps at 1x and 4x
   * - descriptors, inputs
     - FF
     - +1.0 (``ray_tdata[74]``)
     - 15 ps at 1x and 4x
     - +0.9 (``ray_tdata[46]``)
     - 15 ps at 1x and 4x
   * - descriptors, outputs
     - SS
     - +1.2 (``ray_tready``)
     - 15 ps at 1x
     - +1.1 (``ray_tready``)
     - 100 ps at 4x
   * - descriptors, outputs
     - FF
     - +1.1 (``ray_tready``)
     - 15 ps at 4x
     - +1.1 (``ray_tready``)
     - 100 ps at 1x
   * - register port, inputs
     - SS
     - +2.5 (``cfg_wdata[9]``)
     - 15 ps at 1x and 4x
     - +1.0 (``cfg_addr[2]``)
     - 15 ps at 1x and 4x
   * - register port, inputs
     - FF
     - +2.5 (``cfg_wdata[9]``)
     - 15 ps at 1x and 4x
     - +0.9 (``cfg_wdata[30]``)
     - 15 ps at 1x and 4x
   * - register port, outputs
     - SS
     - +1.0 (``cfg_rdata[6]``)
     - 100 ps at 1x
     - +1.0 (``cfg_rdata[13]``)
     - 15 ps at 1x
   * - register port, outputs
     - FF
     - +1.0 (``cfg_ack``)
     - 15 ps at 1x
     - +1.0 (``cfg_rdata[21]``)
     - 100 ps at 1x
   * - scan chain 15, inputs
     - SS
     - +1.6 (``scan_in[15]``)
     - 15 ps at 1x and 4x
     - +0.9 (``scan_in[15]``)
     - 15 ps at 1x and 4x
   * - scan chain 15, inputs
     - FF
     - +1.5 (``scan_in[15]``)
     - 15 ps at 1x and 4x
     - +1.0 (``scan_in[15]``)
     - 15 ps at 1x and 4x
   * - scan chain 15, outputs
     - SS
     - +1.0 (``scan_out[15]``)
     - 100 ps at 1x
     - +1.1 (``scan_out[15]``)
     - 15 ps at 4x
   * - scan chain 15, outputs
     - FF
     - +1.0 (``scan_out[15]``)
     - 15 ps at 4x
     - +1.0 (``scan_out[15]``)
     - 100 ps at 4x
   * - scan chains 0 to 14, inputs
     - SS
     - +1.0 (``scan_in[1]``)
     - 15 ps at 1x and 4x
     - +0.9 (``scan_in[0]``)
     - 15 ps at 1x and 4x
   * - scan chains 0 to 14, inputs
     - FF
     - +1.0 (``scan_in[3]``)
     - 15 ps at 1x and 4x
     - +0.9 (``scan_in[10]``)
     - 15 ps at 1x and 4x
   * - scan chains 0 to 14, outputs
     - SS
     - +0.5 (``scan_out[10]``)
     - 15 ps at 1x
     - +1.0 (``scan_out[5]``)
     - 100 ps at 1x
   * - scan chains 0 to 14, outputs
     - FF
     - +0.9 (``scan_out[12]``)
     - 15 ps at 1x
     - +1.0 (``scan_out[7]``)
     - 100 ps at 1x
   * - sums, inputs
     - SS
     - +1.1 (``sum_tready``)
     - 15 ps at 1x and 4x
     - +1.1 (``sum_tready``)
     - 15 ps at 1x and 4x
   * - sums, inputs
     - FF
     - +1.1 (``sum_tready``)
     - 15 ps at 1x and 4x
     - +1.0 (``sum_tready``)
     - 15 ps at 1x and 4x
   * - sums, outputs
     - SS
     - +0.5 (``sum_tdata[32]``)
     - 15 ps at 1x
     - +1.0 (``sum_tdata[60]``)
     - 100 ps at 1x
   * - sums, outputs
     - FF
     - +0.8 (``sum_tdata[41]``)
     - 15 ps at 1x
     - +1.0 (``sum_tdata[7]``)
     - 100 ps at 4x

Throughput
----------

The testbench's ``workload`` run in the sign-off measured these figures on
the sustained workload, which the plan defines in its section Sustained
workload.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mode
     - Required (steps per cycle)
     - Measured (steps per cycle)
   * - forward projection
     - 1.9
     - 1.994
   * - backprojection
     - 1.5
     - 1.979

Limits of the hand-off
----------------------

* The banks have a typical-only timing view, which the constraints derate by
  10%. Every path through a bank, in the Liberty views too, is therefore an
  estimate.
* The macro power, and the banks' share of the power and IR drop figures,
  are estimates, because they come from the banks' typical Liberty view plus
  the 3 mW a macro that the requirements add.
* The bank macros have no layout of their own. Their cells in the GDS are
  empty, and the DRC and LVS decks treat them as black boxes.
* The sign-off DRC ran on sampled windows of the die, 36 of 180 (see the run
  record Whole sign-off runs).
* The Liberty views carry the block's derates by a scaling of the writer's
  arcs, with a guard of 1 ps (3 ps on setup entries from release 1.7), and
  raise the input setup with the data slew.
  They bound the block at 15 ps and 100 ps input slew and at the
  constraints' loads and four times them. The smallest margin is 0.13 ps, on
  the late arc of ``brick_out_tdata[81]`` at SS with a 15 ps edge, which is
  less than the guard. Other slews and loads are not part of the check.
