Hand-off views read at a top level
==================================

Two checks read the hand-off as a top level would. ``make check-toplevel``
(``scripts/toplevel_check.tcl``) reads the abstract and one Liberty view a
session into a wrapper netlist that holds the block and nothing else, and
times every port against its budget at 943 ps (``clk``) and 4 ns
(``cfg_clk``). ``make check-view-bounds`` (``scripts/view_bounds.tcl`` and
``scripts/view_bounds.py``) times each port twice at each corner, in the
routed block with its extracted parasitics and in the wrapper with the view,
with the same clocks, loads, case analysis and derates and every port delay
at zero, and requires each late arc of the view to be at least, and each
early arc at most, the block's path. For an input the two arcs are the setup
and the hold requirement at the pin, which the view must hold at least as
high as the block. The figures below are from the views of commit be32d9c,
whose layout is that of release 1.0.

Output arcs and the derates
---------------------------

The views of release 1.0 gave clock-to-output arcs 12 to 31 ps shorter at SS
than the block's derated paths, and early arcs 8 to 25 ps longer. We wrote
the views a second time from a copy of the constraints without the
``set_timing_derate`` lines and timed the block without derates the same
way, with a scratch script that is not part of the project. Without derates
every arc matched the block within 0.9 ps. With derates the input checks
matched exactly, and the clocked output arcs and the clock tree paths were
identical to those of the view written without derates. The timing-model
writer therefore carries the derates into the check arcs but writes the
output arcs and the tree from underated delays, so the gap is the 5% of the
whole clock-plus-data path.

The hand-off step now keeps the writer's view in the build's
``views_raw`` folder and writes the committed view through
``flow/view_derate.py``. It multiplies the late output arcs and the latest
tree path by the late derate of ``sdc/derates.sdc`` (1.05) and the early
ones by the early derate (0.95), and widens every arc, checks included, by
1 ps for the interpolation between table points. Every path from a clock to
an output runs through cells and nets only, with the same derate on both, so
the scaled arc equals the block's derated path. The early arc of each pair is
the one that carries an ``sdf_cond``, and the script fails if its values
exceed the late one's.

The smallest margin of each group, in ps, with the writer's own view before
the slash and the hand-off view after it (negative is optimistic):

.. list-table::
   :header-rows: 1

   * - Outputs and trees
     - Late, SS
     - Early, SS
     - Late, FF
     - Early, FF
   * - brick load
     - -29.4 / +1.5
     - -23.2 / +1.2
     - -17.3 / +1.3
     - -13.0 / +1.1
   * - brick unload
     - -29.4 / +1.0
     - -25.1 / +1.0
     - -17.6 / +1.0
     - -14.6 / +1.0
   * - cfg_clk tree
     - -3.5 / +1.0
     - -2.8 / +1.0
     - -2.2 / +1.0
     - -1.7 / +1.0
   * - clk tree
     - -14.0 / +1.0
     - -11.6 / +1.0
     - -8.6 / +1.0
     - -7.0 / +1.0
   * - descriptors
     - -29.9 / +1.9
     - -21.4 / +1.0
     - -17.6 / +1.5
     - -12.0 / +1.1
   * - register port
     - -13.0 / +1.1
     - -9.3 / +1.0
     - -7.3 / +1.1
     - -5.1 / +1.0
   * - scan chain 15
     - -9.7 / +0.9
     - -8.9 / +1.1
     - -5.3 / +1.0
     - -5.0 / +1.0
   * - scan chains 0 to 14
     - -25.6 / +1.1
     - -24.2 / +1.1
     - -14.3 / +0.9
     - -13.7 / +1.0
   * - sums
     - -29.3 / +1.0
     - -23.6 / +1.0
     - -16.8 / +1.0
     - -13.3 / +1.0

The whole table of the hand-off views, with the port of the smallest margin
and its view and block values in ps (written by ``make check-view-bounds``
to ``build/projector/toplevel/view_bounds/table.rst``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Late, SS (ps)
     - Early, SS (ps)
     - Late, FF (ps)
     - Early, FF (ps)
   * - brick load, inputs
     - +1.0 (``brick_in_tdata[62]`` -95.9 / -96.9)
     - +1.0 (``brick_in_tdata[11]`` 159.0 / 158.0)
     - +1.0 (``brick_in_tdata[100]`` -58.6 / -59.6)
     - +1.0 (``brick_in_tdata[3]`` 115.3 / 114.3)
   * - brick load, outputs
     - +1.5 (``brick_in_tready`` 629.3 / 627.8)
     - +1.2 (``brick_in_tready`` 443.6 / 444.8)
     - +1.3 (``brick_in_tready`` 369.5 / 368.3)
     - +1.1 (``brick_in_tready`` 247.7 / 248.8)
   * - brick unload, inputs
     - +1.0 (``brick_out_tready`` 67.3 / 66.3)
     - +1.0 (``brick_out_tready`` 197.6 / 196.6)
     - +1.0 (``brick_out_tready`` 26.8 / 25.8)
     - +1.0 (``brick_out_tready`` 121.7 / 120.7)
   * - brick unload, outputs
     - +1.0 (``brick_out_tdata[121]`` 405.9 / 404.9)
     - +1.0 (``brick_out_tdata[87]`` 450.1 / 451.2)
     - +1.0 (``brick_out_tdata[23]`` 238.1 / 237.1)
     - +1.0 (``brick_out_tdata[116]`` 225.9 / 226.9)
   * - cfg_clk tree
     - +1.0 (``tree cfg_clk`` 74.1 / 73.1)
     - +1.0 (``tree cfg_clk`` 52.3 / 53.3)
     - +1.0 (``tree cfg_clk`` 46.6 / 45.6)
     - +1.0 (``tree cfg_clk`` 31.4 / 32.4)
   * - clk tree
     - +1.0 (``tree clk`` 295.5 / 294.5)
     - +1.0 (``tree clk`` 219.3 / 220.3)
     - +1.0 (``tree clk`` 181.4 / 180.4)
     - +1.0 (``tree clk`` 132.1 / 133.1)
   * - compute reset, inputs
     - +1.0 (``rst_n`` -184.1 / -185.0)
     - no arc
     - +1.0 (``rst_n`` -114.8 / -115.8)
     - no arc
   * - configuration reset, inputs
     - +1.0 (``cfg_rst_n`` -11.6 / -12.5)
     - no arc
     - +1.0 (``cfg_rst_n`` -8.8 / -9.8)
     - no arc
   * - descriptors, inputs
     - +1.0 (``ray_tdata[7]`` -109.2 / -110.2)
     - +1.0 (``ray_tdata[72]`` 204.4 / 203.4)
     - +1.0 (``ray_tdata[109]`` -51.8 / -52.8)
     - +1.0 (``ray_tdata[5]`` 123.2 / 122.2)
   * - descriptors, outputs
     - +1.9 (``ray_tready`` 647.9 / 646.0)
     - +1.0 (``ray_tready`` 406.5 / 407.6)
     - +1.5 (``ray_tready`` 382.1 / 380.6)
     - +1.1 (``ray_tready`` 229.5 / 230.6)
   * - register port, inputs
     - +1.0 (``cfg_wdata[11]`` 19.8 / 18.8)
     - +1.0 (``cfg_wdata[16]`` 15.3 / 14.3)
     - +1.0 (``cfg_wdata[18]`` 10.2 / 9.2)
     - +1.0 (``cfg_addr[3]`` 13.2 / 12.3)
   * - register port, outputs
     - +1.1 (``cfg_rdata[24]`` 262.9 / 261.8)
     - +1.0 (``cfg_rdata[6]`` 149.8 / 150.9)
     - +1.1 (``cfg_ack`` 155.4 / 154.3)
     - +1.0 (``cfg_rdata[3]`` 85.2 / 86.2)
   * - scan chain 15, inputs
     - +1.0 (``scan_in[15]`` 8.7 / 7.7)
     - +1.0 (``scan_in[15]`` 36.5 / 35.5)
     - +1.0 (``scan_in[15]`` -0.3 / -1.3)
     - +1.0 (``scan_in[15]`` 27.2 / 26.2)
   * - scan chain 15, outputs
     - +0.9 (``scan_out[15]`` 204.2 / 203.3)
     - +1.1 (``scan_out[15]`` 171.2 / 172.4)
     - +1.0 (``scan_out[15]`` 113.1 / 112.1)
     - +1.0 (``scan_out[15]`` 94.9 / 95.9)
   * - scan chains 0 to 14, inputs
     - +1.0 (``scan_in[0]`` -62.3 / -63.3)
     - +1.0 (``scan_in[12]`` 196.9 / 195.9)
     - +1.0 (``scan_in[5]`` -66.4 / -67.4)
     - +1.0 (``scan_in[3]`` 130.1 / 129.1)
   * - scan chains 0 to 14, outputs
     - +1.1 (``scan_out[6]`` 482.0 / 481.0)
     - +1.1 (``scan_out[12]`` 430.0 / 431.1)
     - +0.9 (``scan_out[6]`` 267.2 / 266.3)
     - +1.0 (``scan_out[2]`` 208.5 / 209.5)
   * - sums, inputs
     - +1.0 (``sum_tready`` 191.6 / 190.6)
     - +1.0 (``sum_tready`` 178.2 / 177.2)
     - +1.0 (``sum_tready`` 81.4 / 80.4)
     - +1.0 (``sum_tready`` 118.4 / 117.4)
   * - sums, outputs
     - +1.0 (``sum_tdata[50]`` 415.7 / 414.6)
     - +1.0 (``sum_tdata[37]`` 395.6 / 396.6)
     - +1.0 (``sum_tdata[60]`` 257.5 / 256.5)
     - +1.0 (``sum_tdata[20]`` 203.9 / 204.9)

The check passed::

    PASS view bounds: 68 interface arcs at SS and FF bound the block, the smallest by 0.93 ps

``make check-view-bounds-negative`` runs the same check on the writer's own
views, which must fail::

    FAIL: ray_tready: late arc at SS 616.11 ps, 29.85 ps below the block's 645.96 ps
    FAIL: ray_tready: early arc at SS 429.00 ps, 21.45 ps above the block's 407.55 ps
    FAIL: tree clk: late arc at SS 280.51 ps, 14.03 ps below the block's 294.54 ps
    FAIL: tree clk: early arc at SS 231.86 ps, 11.59 ps above the block's 220.27 ps
    FAIL view bounds: 1556 arcs do not bound the block

The views carry the block's on-chip variation. A top level should put no
further derate on the block's cell. If its global derate reaches the block,
the output arcs are derated twice, which is pessimistic.

Budgets from the block's reference
----------------------------------

The block's constraints count each port budget from the clock arrival at
one register, the one nearest the mean arrival of the tree, late for the
launch of a setup path and the capture of a hold path and early for the
others. The top-level check of release 1.0 counted from the midpoint of the
view's tree instead, which was 18 ps kinder on ``clk`` at SS. The hand-off
now gives the reference register's late and early arrival from the clock pin
in ``projector_ss_clocks.txt`` and ``projector_ff_clocks.txt`` (under
``[[rebuilt]]``), written in each corner's session with the rule of the
block's constraints. The check puts them on the neighbours' virtual clocks
as late and early source latency and fails when they lie outside the view's
tree::

    toplevel: clk at SS from 274.6 ps late and 234.8 ps early, within the view's tree of 219.3 to 295.5 ps
    toplevel: cfg_clk at SS from 69.3 ps late and 57.0 ps early, within the view's tree of 52.3 to 74.1 ps
    toplevel: clk at FF from 165.4 ps late and 143.3 ps early, within the view's tree of 132.1 to 181.4 ps
    toplevel: cfg_clk at FF from 43.3 ps late and 36.0 ps early, within the view's tree of 31.4 to 46.6 ps

The reset bound now takes off the latest arrival of the tree rather than the
midpoint. The check gets no credit for the common clock path between the
reference register and the port's register, which the block's sign-off
removes, so it is the stricter of the two. Both corners passed::

    PASS toplevel: 562 ports timed at SS, 8 listed without a check
    PASS toplevel: 562 ports timed at FF, 8 listed without a check

    ===================  ============================================================================  =======  =============  ============  ============
    Interface            Ports                                                                         Clock    Setup SS (ps)  Hold SS (ps)  Hold FF (ps)
    ===================  ============================================================================  =======  =============  ============  ============
    descriptors          ray_tdata[127:96], ray_tdata[94:0], ray_tready, ray_tvalid                    clk      126.9          3.8           7.0
    sums                 sum_tdata[63:0], sum_tready, sum_tvalid                                       clk      73.8           48.6          17.0
    brick load           brick_in_tdata[127:0], brick_in_tlast, brick_in_tready, brick_in_tvalid       clk      50.4           31.3          11.9
    brick unload         brick_out_tdata[127:0], brick_out_tlast, brick_out_tready, brick_out_tvalid   clk      53.9           29.2          13.6
    register port        cfg_ack, cfg_addr[5:2], cfg_rdata[31:0], cfg_req, cfg_wdata[31:0], cfg_write  cfg_clk  1949.7         20.4          4.0
    scan chain 15        scan_in[15], scan_out[15]                                                     cfg_clk  2624.8         12.5          0.8
    scan chains 0 to 14  scan_in[14:0], scan_out[14:0]                                                 clk      323.5          19.7          5.3
    compute reset        rst_n                                                                         clk      831.5          none          none
    configuration reset  cfg_rst_n                                                                     cfg_clk  880.5          none          none
    ===================  ============================================================================  =======  =============  ============  ============

Against release 1.0 the outputs lost the 12 to 31 ps of the underated arcs
and the inputs 18 ps of reference on setup. Sums fell from 93.2 to 73.8 ps
and brick load from 102.8 to 50.4 ps of setup at SS. The smallest hold slack
is 0.8 ps on ``scan_in[15]`` at FF (4.6 ps in release 1.0), where the hold
requirement carries the 1 ps guard and the reference's early arrival at FF
lies 2.8 ps before the old midpoint. Every interface still meets its budget.

A register chosen by the same rule in the sign-off's own session can differ,
because that session drives the clock pin from a BUFx4 and extracts the
layout itself. Near the mean, registers differ by up to about 4 ps in late
or early arrival for the same midpoint, so the check counts from the same
reference only to that extent.

The views of the 833 ps grade
-----------------------------

The same checks ran on the views of the 833 ps layout (run record Closure
at 833 ps), with the top-level read at 833 ps and 4 ns. Both passed, the
bounds with a smallest margin of 0.69 ps and the writer's own views again
rejected (1,536 arcs)::

    PASS view bounds: 68 interface arcs at SS and FF bound the block, the smallest by 0.69 ps
    PASS toplevel: 562 ports timed at SS, 8 listed without a check
    PASS toplevel: 562 ports timed at FF, 8 listed without a check

    ===================  ============================================================================  =======  =============  ============  ============
    Interface            Ports                                                                         Clock    Setup SS (ps)  Hold SS (ps)  Hold FF (ps)
    ===================  ============================================================================  =======  =============  ============  ============
    descriptors          ray_tdata[127:96], ray_tdata[94:0], ray_tready, ray_tvalid                    clk      81.0           13.4          13.4
    sums                 sum_tdata[63:0], sum_tready, sum_tvalid                                       clk      52.3           63.4          26.1
    brick load           brick_in_tdata[127:0], brick_in_tlast, brick_in_tready, brick_in_tvalid       clk      81.2           29.4          13.0
    brick unload         brick_out_tdata[127:0], brick_out_tlast, brick_out_tready, brick_out_tvalid   clk      42.6           36.5          21.0
    register port        cfg_ack, cfg_addr[5:2], cfg_rdata[31:0], cfg_req, cfg_wdata[31:0], cfg_write  cfg_clk  1927.7         31.3          9.8
    scan chain 15        scan_in[15], scan_out[15]                                                     cfg_clk  2619.1         34.7          12.5
    scan chains 0 to 14  scan_in[14:0], scan_out[14:0]                                                 clk      216.2          19.9          6.5
    compute reset        rst_n                                                                         clk      655.0          none          none
    configuration reset  cfg_rst_n                                                                     cfg_clk  768.4          none          none
    ===================  ============================================================================  =======  =============  ============  ============

The ports keep their absolute budgets, so each port path has 110 ps less
than at 943 ps. The setup figures fell by 11 to 46 ps only, because the
repair at 833 ps worked on these paths too, and brick load rose by 30.8 ps
(50.4 to 81.2 ps), since its handshake registers now sit by the north pins.
The integration notes give both tables of this grade.

Clock pins
----------

The abstract gave ``clk`` and ``cfg_clk`` as USE SIGNAL. The hand-off now
marks the ports of every clock of the constraints as clock terminals before
it writes the abstract, which gives USE CLOCK for both. The top-level check
takes each pin's USE from the LEF before it reads the Liberty view, which
would mark the clock pins on its own, and fails on a clock of
``sdc/clocks.sdc`` whose pin is not USE CLOCK.

Negative cases
--------------

``make check-toplevel-negative`` showed the check failing on a slow view
without ``ray_tvalid``'s setup arc, an abstract with ``ray_tdata[0]`` moved to
M2 and an abstract with ``clk`` as a signal pin::

    FAIL: ray_tvalid: no setup check against clk in projector_ss.lib
    FAIL: ray_tdata[0]: on M2, where the floorplan puts left pins on M4
    FAIL: clk: USE SIGNAL in the LEF, where a clock pin must be USE CLOCK

Noticed
-------

* ``scan_en``, ``cfg_addr[1:0]`` and ``ray_tdata[95]`` have no arc in the
  views (``scan_en`` is held at 0 in the functional mode that they are
  written in, and the other three drive nothing), and the check lists them
  with these reasons.
* The views' ``minimum_period`` (904.8 ps on ``clk`` and 424.7 ps on
  ``cfg_clk`` at SS) is the writer's and was not
  compared with the block.
* The widest input capacitance is 27 fF (``ray_tdata[83]``), almost all of it
  the wire from the pin to the port buffer.
* The bounds were checked at zero input slew and at the loads of the
  constraints. Between table points the 1 ps guard covers the interpolation
  seen here (up to 0.1 ps), and elsewhere it was not measured.
