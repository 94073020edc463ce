Projector engine integration
============================

The projector engine is a flat hard block, ``projector``, of about 140 by
112 um on ASAP7, with eight SRAM macros inside. The accelerator places
sixteen of them. Each takes ray descriptors from the ray generator on its
west edge, exchanges bricks with the DMA on its north edge, and is
configured through the register port on its south edge. These notes give
what the chip's top level needs to place, connect and time it.

Hand-off
--------

``make handoff`` builds the views into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the layout of the block with its cells and macros merged
   * - LEF
     - the abstract, with the signal pins on M4 to M7, the power pins on M9
       and the obstructions
   * - Liberty
     - timing model of the block at SS (0.63 V, 100 C) and at FF
   * - netlist
     - the final routed Verilog netlist
   * - SPEF
     - parasitics of the routed block, one file per corner
   * - SDC
     - the block's constraints in the modes ``func`` and ``shift``

The throughput figures of the sustained workload, measured by the testbench,
are in the README's table of results.

Port timing
-----------

Each input goes to a register next to its pin and each output comes from
one. The budgets below are the delays outside the block, counted from the
mean clock arrival at the block's registers. Hold is checked with a minimum
delay of 0 on both sides.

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
     - south, west part
     - ``cfg_clk``
     - 1.8 ns
     - register master
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - south, east part
     - ``clk``, ``cfg_clk``
     - 30% of the period
     - test controller

``scan_in[15]`` and ``scan_out[15]`` belong to the ``cfg_clk`` chain and are
timed on ``cfg_clk``. The other scan ports are timed on ``clk``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Period
     - Entry
   * - ``clk``
     - 943 ps
     - southwest corner, from the chip spine
   * - ``cfg_clk``
     - 4 ns
     - south edge, west part, asynchronous to ``clk``

Inside the block, ``clk`` has an insertion delay of at most 350 ps and a skew
of at most 80 ps at the slow corner. The ray generator and the DMA launch and
capture on the same spine, and their latency must be balanced with the
block's, because the port budgets above assume the block's registers see the
clock at the same time as theirs. The measured insertion delay is reported
with the results in the README. In the mode ``shift`` both clocks run at 10 ns.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins, and
each is synchronized inside the block. The interface specification, section
Resets, gives their minimum lengths, the power-up sequence and what each reset
alone does to traffic in flight. Note that a load or unload cut by ``rst_n``
ends without ``tlast``, so the DMA must be reset with the engine.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.63 V at the slow corner,
and no separate power domain. Its power pins are the M9 straps of its
mesh, about 13 um apart, and the top level connects to them from above. M8
and M9 carry no signals.

The eight macros dominate the power. Each draws about 5.8 mW when both of its
clocks run every cycle, as in backprojection, and the sign-off adds 3 mW a
macro, so the macros account for up to about 70 mW. The sign-off power run of
the sustained workload gives the block's total.

The block is held to a static IR drop of 2% per rail, measured from its M9
pins with every pin held at the supply. In the chip the drops of the levels
add, so the limit is shared out between them. The sign-off run of the
sustained workload (78 mW at the typical corner, 0.7 V) measures 0.73% on
``VDD`` and 0.99% on ``VSS`` inside the block (see the run record Power
grid), so the top level's grid must keep its own drop to the block's pins
within 1% per rail. The macro power in these figures comes from the macros'
typical Liberty view plus the 3 mW a macro that the specification adds, so
they are estimates.

Scan
----

The block has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains 0 to 14 hold ``clk`` flops and chain 15 holds the
``cfg_clk`` flops, so no chain crosses between the clocks. ``scan_en`` selects
the scan path of every flop and is also the test enable of every clock gate,
so it must be held low in functional operation. Shift runs at 100 MHz on
both clocks. The chain order is in the implementation's reports.

Status
------

The sign-off status of the block is kept in the README and in
``signoff/pending``, where each target not yet met stands with its figure.
Views handed over before the block signs off come from the best routed
database and are not final.
