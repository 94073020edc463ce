Hand-off views read at a top level
==================================

``scripts/toplevel_check.tcl`` (``make check-toplevel``) reads the
hand-off LEF and one Liberty view a session into a wrapper netlist that
holds the block and nothing else, and times it as the chip's top level
will. The clocks are 943 ps (``clk``) and 4 ns (``cfg_clk``), with the
block's uncertainty (28 ps setup, 8 ps hold) and the output loads of its
constraints. The outside registers are modelled by a virtual clock for each
clock, whose source latency is the block's mean insertion delay as the view
gives it (the midpoint of the view's clock-tree arcs), so that the port
budgets count from the mean register arrival as the block's own constraints
do. The real clocks stay propagated, because the view's arcs already hold
the tree inside the block.

The run on the views of commit 83461c7 passed at both corners::

    toplevel: 568 pins of the LEF checked against the netlist and the regions of flow/pins.tcl
    toplevel: clk insertion at SS 256.2 ps, between 231.9 and 280.5 ps
    toplevel: cfg_clk insertion at SS 62.8 ps, between 56.1 and 69.6 ps
    PASS toplevel: 562 ports timed at SS, 8 listed without a check
    toplevel: clk insertion at FF 156.0 ps, between 140.2 and 171.8 ps
    toplevel: cfg_clk insertion at FF 38.8 ps, between 34.1 and 43.4 ps
    PASS toplevel: 562 ports timed at FF, 8 listed without a check

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Interface
     - Clock
     - Budget
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
   * - descriptors
     - ``clk``
     - 375 ps
     - 180.1
     - 26.2
     - 20.6
   * - sums
     - ``clk``
     - 375 ps
     - 93.2
     - 71.0
     - 30.6
   * - brick load
     - ``clk``
     - 470 ps
     - 102.8
     - 53.7
     - 25.5
   * - brick unload
     - ``clk``
     - 470 ps
     - 106.1
     - 51.6
     - 27.3
   * - register port
     - ``cfg_clk``
     - 1.8 ns
     - 1969.8
     - 27.2
     - 7.8
   * - scan chain 15
     - ``cfg_clk``
     - 1.2 ns
     - 2641.3
     - 19.4
     - 4.6
   * - scan chains 0 to 14
     - ``clk``
     - 283 ps
     - 371.7
     - 42.1
     - 18.9
   * - compute reset
     - ``clk``
     - 943 ps bound
     - 871.9
     - none
     - none
   * - configuration reset
     - ``cfg_clk``
     - 943 ps bound
     - 892.7
     - none
     - none

The resets have a setup bound of one compute period less the insertion
delay and no hold check, as in the block. ``scan_en``, ``cfg_addr[1:0]`` and
``ray_tdata[95]`` have no arc in the views (``scan_en`` is held at 0 in the
functional mode they are written in, and the other three drive nothing), and
the script lists them with these reasons.

``make check-toplevel-negative`` showed the check failing on a slow view
without ``ray_tvalid``'s setup arc and on an abstract with ``ray_tdata[0]``
moved to M2::

    FAIL: ray_tvalid: no setup check against clk in projector_ss.lib
    FAIL: ray_tdata[0]: on M2, where the floorplan puts left pins on M4

Noticed
-------

* The input arcs agree with the block's own timing of the hand-off netlist
  and SPEF, apart from a constant offset: the block's constraints count from
  one register's arrival at the mean, the check from the view's midpoint
  (about 18 ps less strict on ``clk`` at SS).
* The output arcs are 12 to 31 ps shorter at SS than the block's derated
  paths (6 to 18 ps at FF), and the early arcs 8 to 25 ps longer, as if the
  arcs did not carry the full spread of the derates on the clock path. This
  was seen on the views of commit 0bb191f and the cause was not found. Every
  output meets its budget in both analyses.
* The widest input capacitance is 27 fF (``ray_tdata[83]``), almost all of
  it the wire from the pin to the port buffer.
