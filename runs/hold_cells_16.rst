Hold cells in release 1.6
=========================

The derivative's first full layout, with the main line's tree settings, needed 958 functional
hold cells against the bound of 764 (3,577 in all). The main line needs 612 in the wide slot.
The runs below are work-tree runs of the tall slot from the same placement (the layout of
commit a6798ec), each through the tree, route, ECO and finish stages, counted by ``make
hold-cells``.

Cause
-----

The class grew with the chain ends whose launch and capture registers share no more of the tree
than the trunk. We walked the clock net up from both registers of the worst hold path at FF into
every functional chain end and counted the buffers that the two share:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Ends sharing only the trunk
     - Ends sharing more
     - Functional hold cells
   * - wide slot, release 1.5
     - 227
     - 119
     - 612
   * - tall slot, 24 registers a leaf
     - 287
     - 208
     - 958
   * - tall slot, 32 registers a leaf within 40 um
     - 102
     - 209
     - 579
   * - tall slot, 32 registers a leaf within 50 um (release)
     - 246
     - 126
     - 760

Below the trunk the tree groups the registers into leaf clusters by place. In the tall slot the
lanes' stages are spread over the western part of the die (plan, section Derivative for a tall
slot), so registers that talk to each other over a short path fall into clusters on different
top branches more often than in the wide slot. Such a pair sees the derates and slews of the
whole unshared tree and little common path pessimism removed, the path between them meets the
margin only narrowly, and the repair pads it at each stage (run record Hold cells in release 1.5).

Two other causes were ruled out. With the route stage's hold repair left out, the ECO stage's
repair on extracted parasitics still put in 883 functional cells, so the estimates of the global
route are not the cause here. A tighter skew target for the tree builder (20 ps) left an overflow
of one track at the first global route, which the route stage refuses.

Fix
---

The leaf clusters are a setting of the slot: 24 registers within 40 um in the wide slot, 32
within 50 um in the tall one. The margins, the delay cells and the repair steps are unchanged.
Each try below ran through the finish stage and, for the candidates, through the headroom probe:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Leaf clusters (registers, diameter)
     - Ends sharing only the trunk
     - Functional
     - All hold cells
     - Setup SS (ps)
     - Hold FF (ps)
   * - 16, 30 um
     - 548
     - 1,030
     - 3,717
     - +15.0
     - +7.5
   * - 24, 40 um (wide slot's)
     - 287
     - 958
     - 3,577
     - +16.2
     - +7.3
   * - 24, 60 um
     - 464
     - 1,041
     - 3,316
     - +24.2
     - +7.7
   * - 32, 40 um
     - 102
     - 579
     - 3,028
     - +19.5
     - +8.0
   * - 32, 50 um (release)
     - 246
     - 760
     - 3,256
     - +32.7
     - +7.5
   * - 40, 50 um
     - 220
     - 791
     - 3,011
     - +23.9
     - +5.6
   * - 48, 60 um
     - 182
     - 776
     - 3,248
     - +23.6
     - +8.8

Slacks are the flow's own at the finish stage. The try with the fewest cells, 32 registers
within 40 um, failed the headroom probe at the flow's adjustments + 0.05 (1 track, at 33.1,
73.0 um, with 2.0% of the die above 100% against 0.1% for the others): its stitch after the tree
left 205.9 mm of scan wire against 171.7 mm at 50 um, and its clock wire was 46.0 mm against
35.4 mm (``make wire-classes``). 40 registers within 50 um failed the probe too (5 tracks).
Of the tries that pass the probe, 32 within 50 um is the only one under the bound, and it is
the release's setting. The count follows the ends that share only the
trunk rather than the cluster size alone, and the runs scatter around that trend, so the figure
is a property of this placement and tree, not a margin: a change of placement needs the count
read again. ``make check-hold-cells`` holds the derivative to 764 like the main line.
