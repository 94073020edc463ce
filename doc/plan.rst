Projector engine plan
=====================

The projector engine is one of the sixteen matched forward projector and
backprojector engines of the CT reconstruction accelerator. It holds an
8 by 8 by 32 voxel brick of the volume in eight 1R1W SRAM banks and takes
ray segments from the ray generator. In forward mode it returns the exact
bilinear line sum of each segment. In backprojection it adds the segment's
value back into the same voxels with the same weights, so the backprojector
is the exact transpose of the projector up to the rounding of each product.
Two lanes, each with a stepper, four multipliers and an adder tree, run in
lockstep at one step per lane per cycle. The block is hardened flat on ASAP7
as ``projector`` at 943 ps, with about 50,000 cells. The 1.2 GHz grade runs
the same RTL at 833 ps in the same outline.

This plan and the interface specification are what the RTL and the
testbench are written from. The ports, the descriptor and sum formats, the
register map, the ordering rules and the behaviour under reset are given
only in the interface specification.

Arithmetic
----------

Positions are signed 16.16 (65536 is one voxel). The stepper sign-extends
the descriptor's 8.16 entry point and 2.16 increments, and a ray moves one
plane per step (``u += du``, ``v += dv``, ``w += 1``). After 16 steps a
position is within 160 voxels of the origin, so 32 bits are ample.

The weights come from the top 12 fraction bits. With ``fu = u[15:4]``,
``gu = 4096 - fu`` and the same for ``v``:

* ``w00 = (gu*gv) >> 12`` for voxel ``(iu, iv)``
* ``w10 = (fu*gv) >> 12`` for ``(iu+1, iv)``
* ``w01 = (gu*fv) >> 12`` for ``(iu, iv+1)``
* ``w11 = (fu*fv) >> 12`` for ``(iu+1, iv+1)``

where ``iu = u >>> 16`` and ``iv = v >>> 16``. Each weight is unsigned and at
most 4096 (13 bits). Truncation only lowers them, so the four weights of a
step add up to at most 4096. Both modes use exactly these weights.

Forward mode multiplies each voxel (signed 32 bits) by its weight and sums
without rounding. One step contributes at most 4096 times 2^31, which is
2^43 in magnitude, and 16 steps at most 2^47, so a segment sum fits a signed
48-bit number. The accumulator is 56 bits wide because the sum word carries
a 56-bit sum below its 8-bit tag, which leaves 8 bits of margin.

Backprojection multiplies the segment value by each weight and rounds half
up, ``r = (value*weight + 2048) >>> 12``. The product of a signed 32-bit
value and a weight of at most 4096 rounds to a number in the signed 32-bit
range, so ``r`` needs no clamp. The voxel becomes ``voxel + r``, saturated at
-2^31 and 2^31 - 1.

Clipping is done per voxel and per plane:

* a footprint voxel with ``u`` or ``v`` outside 0 to 7 is neither read nor
  written, and contributes nothing to a sum
* a segment has ``min(count, 16 - w0)`` steps, so steps past plane 15 are
  dropped and a count above 16 is clipped the same way

The test ``iu`` in -1 to 7 (and the same for ``iv``) tells whether any voxel
of the footprint lies inside.

Brick and banks
---------------

Each lane holds an 8 (u) by 8 (v) by 16 (w) brick. Lane 0 holds planes 0 to
15 of the engine brick and lane 1 planes 16 to 31, each numbered 0 to 15
within the lane. A ray that crosses the engine brick is sent as one segment
to each lane.

A bank is one ``fakeregfile_128x64`` macro with 128 words of 64 bits, one
read port, one write port and a bit write mask. A word holds the voxels of
planes ``2p`` (bits 31:0) and ``2p+1`` (bits 63:32) at one ``(u, v)``. The
word address follows the row-times-width rule of the reference document
"Hardware extensions for embedded image processors", section 4.2.3 (address
generators), with the plane pair as the outer row, then ``v``, then ``u``:

``addr = ((w >> 1)*4 + (v >> 1))*4 + (u >> 1)``

The bank is chosen by the parity of ``u`` and ``v``,
``bank = 2*(v & 1) + (u & 1)``. The four voxels of a footprint always differ
in the parity of ``u``, of ``v`` or of both, so they lie in four different
banks and a step reads one word of each bank. Lane 0 uses banks 0 to 3 and
lane 1 banks 4 to 7.

A backprojection write changes one half of the word through the mask. The
W register therefore holds only the 32-bit result, the half select and the
address. The result drives both halves of the write data and the half select
drives the mask.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 16 10 54

   * - Unit
     - Module
     - Per
     - Contents
   * - descriptor input
     - ``ray_input``
     - engine
     - two-entry skid buffer on ``ray_*`` (the input register), lane
       steering, mode barrier, one queue per lane
   * - context file
     - ``ray_context``
     - lane
     - ``CONTEXTS`` ray contexts (position, increments, plane, steps left,
       value or tag, mode, 56-bit accumulator)
   * - stepper and weight unit
     - ``ray_stepper``
     - lane
     - round-robin issue, position update, footprint, bank addresses, half
       selects, four weights
   * - bank pipeline
     - ``bank_pipe``
     - bank
     - A0 address register, hazard compare and forward selection, read data
       register, write register
   * - multiplier
     - ``mul32x13``
     - 4 per lane
     - two-stage signed 32 by unsigned 13 bit multiplier
   * - adder tree
     - ``sum_tree``
     - lane
     - four products into the context's accumulator, clear on the first step
       and read-out on the last
   * - stall control
     - ``stall_ctrl``
     - engine
     - one stall for both lanes from the distance-six compares and the sum
       FIFO's room flag
   * - sum output
     - ``sum_output``
     - engine
     - sum FIFO and output register on ``sum_*``
   * - brick port
     - ``brick_port``
     - engine
     - load, unload, abort and discard on ``brick_in_*`` and ``brick_out_*``
   * - register port
     - ``cfg_port``
     - engine
     - ``cfg_*`` handshake, crossing to ``clk``, register file
   * - wrappers
     - ``bank_ram``, ``clock_gate``, ``sync_2ff``
     -
     - SRAM macro with gated read and write clocks, ICG cell, two-flop
       synchronizer

Sizes shared by several modules (``CONTEXTS``, ``LANE_QUEUE_DEPTH``,
``SUM_FIFO_DEPTH``, ``SUM_FIFO_HEADROOM``) are parameters of
``projector_pkg``.

Pipeline
--------

Each lane issues at most one step per cycle. A step passes nine stages.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - I
     - pick the next active context in round-robin order and read it
   * - S
     - position update (written back to the context), integer parts and
       fractions, in-brick tests, four weights, bank addresses and half
       selects
   * - A0
     - addresses and enables registered for the banks, hazard compares,
       forward selection, stall decision (where they lie in the layout is
       under Timing budgets)
   * - R
     - SRAM read
   * - D
     - the half of the read word that the step's plane selects is registered
   * - M1, M2
     - two-stage multiply of the voxel (forward) or the value
       (backprojection) by the weight, with the rounding in M2
   * - U
     - in forward mode the adder tree adds the four products to the
       context's accumulator, in backprojection the rounded product is added
       to the voxel with saturation
   * - W
     - result, half select and address registered at the bank pins, written
       at the end of the cycle

The SRAM samples a read at the end of A0 and a write at the end of W, so the
write of a step follows its read by exactly six cycles. This read-to-write
distance is fixed, and the forwarding window is sized to it.

Each step carries its context number, its tag or value, its mode and first
and last flags down the pipeline. U clears the accumulator on a first step
and hands the sum and tag to the sum FIFO on a last step, so a context can be
refilled in the cycle after its last issue without waiting for its steps to
drain. In backprojection the value is registered once beside each multiplier,
so its broadcast to the eight multipliers is a single register-to-register
hop.

Hazards and forwarding
~~~~~~~~~~~~~~~~~~~~~~

Only backprojection writes the banks, and the mode barrier keeps the two modes
apart, so hazards arise only between backprojection steps. A step in A0 is
compared, per bank and per half word, with the updates ahead of it at
distances one to five (stages R to U). Where several match, the newest wins,
because it already includes the older ones. The step records the distance
``d`` of the newest match per bank and takes that update's result from the W
register when the update reaches W. The step is then in stage ``8 - d``, so
the forwarded value enters at D for distance five and at the U input for
distance one. Distance one is the back-to-back update of one voxel, and its
loop from the W register through the forward mux, the add and saturation
back to W must close in one cycle.

At distance six the update is in W and is written at the same edge at which
the step's read is sampled. A read that meets a same-cycle write to its
word, in either half, stalls the engine, because the macro's read data for a
colliding address is not defined. The compare is made again in the next
cycle.

A stall freezes both lanes from I through U, with all pipeline registers,
the context writes and refills, the clock gates of those stages and the bank
read enables. W completes its write and empties. Its valid flag clears, but
its data register keeps the value just written, because steps that matched
it still take it on their next advance. Since the steps in I to U stand
still, the distances between them never change and the forward selections
made in A0 stay valid. A bank's read data holds while its read clock is
gated, so D takes it once the stall ends. After a distance-six stall, W is
empty, so such a stall lasts one cycle. The input register and the lane
queues go on taking descriptors during a stall.

The stall has two sources, the distance-six compares of the eight banks and
the sum FIFO's room flag. The first occurs only in backprojection and the
second only in forward mode.

Refill, mode barrier and empty segments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A free context is filled from its lane queue at most once a cycle, the
lowest free slot first. A context becomes free in the cycle after its last
issue.

A descriptor whose mode differs from that of any descriptor in the input
register, the lane queues, the contexts or the pipeline of either lane, up to
and including the bank write, waits at the head of the input until both lanes
are empty. Waiting for busy contexts alone is not enough: a one-step
backprojection segment issued in cycle 0 writes in cycle 8, and a forward
segment issued in cycle 3 would read in cycle 5.

A segment with a count of zero takes a context and issues one empty step,
marked first and last, that enables no bank. In forward mode it returns a
zero sum with its tag. It counts in ``SEGMENTS`` but not in ``STEPS``.

Issue policy and contexts
-------------------------

Each lane issues round-robin over its active contexts and refills free
contexts in slot order. ``CONTEXTS`` is 2 per lane and ``LANE_QUEUE_DEPTH``
is 10. A cycle-level model of the two lanes, with the common input, the
lane queues, issue, refill, the compares and the shared stall, run on the
sustained workload, showed that two, three, four and eight contexts meet
both throughput targets, and the requirements accept two to eight. Of
these, two contexts give the routed cell count nearest the planned 50,000
(51,841 against 53,918 for four and 58,203 for eight), as the run record
Number of ray contexts shows. Those counts were taken before the scan chains
were stitched again after the clock tree, which took about 4,900 hold cells
out of the two-context layout. The other variants were not laid out again.

Sizing by the cycle model
~~~~~~~~~~~~~~~~~~~~~~~~~

With every context active and round-robin issue, context ``a`` issues at
cycle ``t`` and context ``(a + 6) mod CONTEXTS`` at ``t + 6``, so contexts
``a`` and ``b`` meet at distance six when ``(b - a)`` is congruent to 6
modulo ``CONTEXTS``.

* Two contexts: each context meets itself three steps later, which is three
  planes on and always another plane pair, so there is no stall.
* Three contexts: each meets itself two steps later, again another plane
  pair, with no stall.
* Four contexts: contexts two slots apart meet (0 with 2, 1 with 3). They
  hold different rays, and raster neighbours share voxels, so they collide
  once segments of differing lengths scramble the refill order.

The rule holds only while all slots are busy. When contexts idle or refill,
the rotation changes, and the other pairs meet too. Every meeting costs both
lanes a cycle, so the model runs both lanes with the shared stall and the
common input, and the 1.5 target applies to the combined figure. A model of
one lane doubled overstates backprojection: at a stall rate of 25% per lane,
two independent lanes give 1.6 steps per cycle but two lanes sharing their
stalls give 1.39.

The lane queues matter on slanted views. When a ray's lane 1 segment finds
its queue full, the head of the input blocks and lane 0 starves. The same
model therefore also runs a slanted view (``du`` 0, ``dv`` one voxel per
plane, 8 by 8 rays crossing plane 16), and 10 entries is the smallest depth
that keeps it above 1.9 in forward mode. The figures for each count, refill
policy and queue depth are in the run record Cycle model.

Sum FIFO
--------

The sum FIFO has 8 entries, and the engine stalls while fewer than 4 are
free. The stall must come from a register near the stall logic, so the FIFO
registers its free count at each edge, and a second register beside the
stall logic holds the room flag computed from that count. The stall in a
cycle therefore acts on a count that is two edges old. Each lane can
complete one segment a cycle, so up to two sums are pushed at each of those
two edges, and four entries of headroom keep the FIFO from overflowing. The
other four entries absorb bursts while the output drains at one sum a cycle.
Pops only add room, so ``sum_tready`` does not enter the bound.

Clocks, resets and test
-----------------------

``clk`` (943 ps, or 833 ps in the 1.2 GHz grade) runs the engine, the
streams and the register file.
``cfg_clk`` (4 ns) runs only the pin side of the register port. The clocks
are asynchronous. The request and the acknowledge cross through ``sync_2ff``,
and the address, direction and data are bundled, held stable while the
request is up.

Each reset pin is synchronized by ``sync_2ff`` in its own domain. The other
flops reset synchronously, except the register port's crossing copies and
read data named in the interface specification and the armed flag below. The
port keeps an armed flag in the ``cfg_clk`` domain. It is set whenever
``cfg_req`` is low at a ``cfg_clk`` edge, cleared when a request is taken, and
is not cleared by either reset, so it goes on sampling during the
configuration reset. It is known after power-up because both resets are held
with ``cfg_req`` low. An access passed to the compute side stays passed
through the configuration reset while ``cfg_req`` stays high, so that it is
performed once even where the compute side is in reset too, and a low
``cfg_req`` during the reset withdraws it. After the configuration reset, a
request held high that was already acknowledged is acknowledged again, with
its read data, without being performed again. The decisions on a held
request read ``cfg_req`` at the edge itself, so that a request dropped at
that edge is not answered. An access cut by ``rst_n`` is performed after
that reset on the registers as reset.
The interface specification, section Resets, gives the behaviour seen at the
ports.

Every register group with an enable is behind a ``clock_gate``, whose test
enable is ``scan_en``. The registers of stages I to U load only while the
stall is low, so the inverted stall is part of the enable of each gate in
those stages, together with the group's valid. The W data register holds
through a stall and is gated the same way. Each bank's read and write clocks
are gated by their enables, which also saves most of the macro's clock
power. At least 85% of the flops must be behind a gate. The W valid flags,
the synchronizers and a few control flags run on the free clock.

The design has full scan with 16 chains. Chains 0 to 14 hold the ``clk``
flops and chain 15 the ``cfg_clk`` flops, so no chain mixes the two domains.
The chains are stitched by location after the first placement and again
after the clock tree, when each chain takes its flops from the latest clock
leaf to the earliest, so that scan links need almost no hold cells. Both
stitches run in vertical columns, because the block is short of horizontal
tracks and not of vertical ones: the chains take the areas that the banks
separate one after the other, and inside an area they run in columns about
as wide as the core over the chain count (9.6 um), with the flops of one
clock leaf in columns of 4.32 um. The 48 spare flops are on the chains too. The
timing modes are ``func`` (``scan_en`` at 0) and ``shift`` (both clocks at
10 ns, with ``scan_en`` timed from its port at 30% of the period).

Sustained workload
------------------

The throughput targets are 1.9 steps per cycle in forward mode and 1.5 in
backprojection, on the following workload.

The engine brick is 8 (u) by 8 (v) by 32 (w) voxels. Lane 0 holds planes 0
to 15, lane 1 planes 16 to 31 (its own plane numbers 0 to 15). Coordinates
are signed 16.16 (value 65536 = one voxel).

For view ``k = 0 .. 15`` (views in order):

* ``du = trunc(((2*k - 15) * 65536) / 15)`` (integer division rounding toward
  zero, from -65536 to +65536)
* ``dv = trunc(((15 - 2*((5*k) mod 16)) * 65536) / 15)``

For ray ``r = 0 .. 63`` inside a view (raster order, u fastest),
``iu = r mod 8`` and ``iv = r div 8``.

* The reference engine plane is ``c = (5*r + 3*k) mod 32``.
* The reference point at plane ``c`` is
  ``u_c = iu*65536 + ((r*40503 + k*9973) mod 65536) - 32768`` and
  ``v_c = iv*65536 + ((r*30011 + k*7919) mod 65536) - 32768``.
* The ray runs through all engine planes ``0 .. 31``. Its position at engine
  plane ``p`` is ``u_c + (p - c)*du``, ``v_c + (p - c)*dv``.
* For each lane ``L`` (0 then 1), the lane's planes are ``16L .. 16L+15``.
  Take the ray's steps in those planes and keep only the first to the last
  step whose bilinear footprint ``(floor(u), floor(v)) .. (+1, +1)`` has at
  least one voxel inside 0..7 in both u and v (``floor(u)`` in -1..7 and
  ``floor(v)`` in -1..7). If none remain, no segment is sent for that lane.
  Otherwise one descriptor is sent: ``u0``, ``v0`` = the position at the
  first kept step (must fit signed 8.16), ``du``, ``dv``,
  ``w0`` = first kept plane - 16L, ``count`` = number of kept steps,
  ``lane`` = L, ``mode``, ``value``.
* Descriptors go in the order view, ray, lane.
* Forward mode: value bits 7:0 = tag = ``(64*k + r) mod 256`` (upper bits of
  the value field zero). Backprojection: value = the signed 32-bit number
  ``((r*2654435761 + k*40503) mod 2^32)`` arithmetically shifted right by 12
  (keeps products far from saturation).
* Steps = sum of the descriptors' counts (all are already inside the
  planes). Forward figure = steps / cycles from the first accepted descriptor
  to the last sum. Backprojection figure = steps / cycles from the first
  accepted descriptor to the engine being idle (last bank write).

The workload has 1,405 segments and 11,552 steps, 5,778 in lane 0 and 5,774
in lane 1, so its lane balance alone limits it to 1.999 steps per cycle. The
reference plane spreads over all 32 planes because rays entering in planes
0 to 7 mostly leave the brick before plane 16, which leaves lane 1 nearly
idle and caps any engine near 1.17.

The testbench loads a brick, then drives the descriptors with ``ray_tvalid``
always high and ``sum_tready`` always high. A cycle count runs from the edge
at which the first descriptor is taken to the edge at which the last sum is
taken (forward) or at which the last bank write is made (backprojection),
both edges included. ``STATUS.IDLE`` marks the end in backprojection. The
testbench checks every sum and the final brick against the reference model
and prints ``FIGURE forward_steps_per_cycle`` and ``FIGURE
backprojection_steps_per_cycle``. The backprojection run also gives the
switching activity for the power analysis.

Power budget
~~~~~~~~~~~~

The sign-off's ``power`` check runs the workload on the final netlist and
reports its power at the typical corner, with the banks' share as the
``fakeregfile_128x64`` view and the ``[power]`` settings give it. At 943 ps
release 1.0 drew 25.89 mW outside the banks, 24.41 pJ a cycle. At 833 ps the
same energy is 24.41 / 0.833 = 29.3 mW. The banks drew 55.3 mW in the 1.1
report on the same workload, and their share does not depend on the layout,
so the grade's budget is

``power_mw <= 29.3 + 55.3 = 84.6``

which the sign-off configuration holds as a goal. Release 1.1 drew 86.58 mW,
31.27 mW outside the banks (26.05 pJ a cycle).

Floorplan
---------

::

                   north: brick_in_* (west half), brick_out_* (east half)
    +---------------------------------------------------------------------------+
    |       port buffers, brick registers                                       |
    |       +---------------+---------------+ +---++---+      +---++---+      b|
    |  ray  | lane 1        | lane 1        | | 4 || 5 | chan | 6 || 7 | chan r|
    |  and  | contexts,     | multipliers,  | |   ||   |      |   ||   |      i|
    |  sum  | stepper       | trees, U      | +---++---+      +---++---+      c|
    | ports +---------------+---------------+--------------------------------+ k|
    |       | stall control, register file, brick sequencer (centre line)    |  |
    |       +---------------+---------------+--------------------------------+ b|
    |       | lane 0        | lane 0        | +---++---+      +---++---+      u|
    |       | contexts,     | multipliers,  | | 0 || 1 | chan | 2 || 3 | chan s|
    |       | stepper       | trees, U      | |   ||   |      |   ||   |       |
    |       +---------------+---------------+ +---++---+      +---++---+       |
    |       port buffers                                                        |
    +---------------------------------------------------------------------------+
     clk: southwest corner   cfg_*: south, west part   scan_*: south, east part

Data flows from west to east and back. Descriptors enter on the west edge,
the contexts and steppers sit beside the input, the multipliers, trees and U
stages lie between them and the banks, and the banks sit at the east end of
each lane. Sums return to the west edge.

Die size
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Quantity
     - Estimate
     - Final layout
   * - standard cells
     - about 50,000 placed (about 7,800 flops), about 5,900 um2 at about
       0.12 um2 each
     - 46,543 placed (11,163 flops), 38,509 synthesized, 7,922 um2
   * - macros
     - 8 of 8.36 by 33.6 um (281 um2), 2,250 um2
     - as estimated, 2,247 um2
   * - placed area
     - about 8,150 um2
     - 10,170 um2
   * - die at 52% starting utilization
     - about 15,700 um2
     - 17,563 um2 at 52.66%
   * - die at 1.25 to 1
     - about 140 by 112 um
     - 148.176 by 118.530 um

The floorplan script took the cell area from the synthesized netlist and
kept the ratio and the utilization, so the estimates were only the starting
point. The final column comes from the sign-off run of release 1.0. The chip
then fixed this outline as the block's slot, and the flow's settings now give
it directly. The 833 ps grade's netlist (38,900 cells) starts at 52.86% in
it and places 48,853 cells (run record Closure at 833 ps).

The first layouts to sign off placed about 51,300 cells against this
estimate, 8,027 of them hold cells. Once the scan chains were stitched again
after the clock tree (see the run record Hold cells), hold repair needed
about 3,200 cells, and the block places 46,543 cells, 7% under
the estimate. The
difference is the hold cells that the first chain order needed, so we take
about 46,500 placed cells as the size of this design and add no logic to
reach the old figure. The number of contexts stays at two.

RTL freeze
~~~~~~~~~~

The RTL is frozen at two contexts per lane and ten-entry lane queues. The
frozen netlist has 38,509 cells (11,163 flops), which gives this outline at
52% starting utilization and 1.25 to 1:

========================== ==========================
Quantity                   Frozen netlist
========================== ==========================
die                        148.176 by 118.530 um, 17,563 um2
core                       144.072 by 114.210 um, 16,454 um2
starting utilization       52.66%
utilization after routing  62.4%
========================== ==========================

A later change to the RTL needs a reason from a report, a review or a
failing test.

The recovery release (1.2) lifted the freeze for its power recovery alone.
One change was tried and not taken:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Change
     - Reason
     - Outcome
   * - the multiplier weight recoded into seven radix-4 digits in D, so that
       M1 adds seven rows in three carry-save levels in place of fourteen in
       five, exact up to a weight of 6143 and asserted in the RTL
     - the multiplier rows were one of the logic-depth classes of the 833 ps
       trial, closed by sizing and SLVT (run record Trial at 833 ps)
     - synthesis: 2.1% less cell area, 72 more flops; bench, coverage and
       mutants passed. On the layout the multipliers switched more (negative
       digits invert whole rows) and the workload power outside the banks
       rose from 30.29 to 30.37 mW, so the change was withdrawn

The freeze stands again from release 1.2, with the RTL of release 1.0.
Release 1.3 keeps it: its spare cells are created by the flow rather than
by a spare-cell module in the RTL (section Spare cells).

Release 1.4 changes the RTL for one reason, the saturation status that the
architecture adds as a late change (Projector engine architecture, section
Late change: saturation status). Firmware must learn when a backprojection
has clamped a voxel, because a clamped brick is no longer the transpose of
the forward projection. The change is a clamp flag in each bank pipe, the clear and the
OR of the flags in the register port, and bit 3 of the ``ERRORS`` read
(section Saturation status). It is made in the metal layers of the 1.3
base, and the rest of the RTL is that of release 1.0.

Macros
~~~~~~

A bank macro (``fakeregfile_128x64``) is 8.36 um wide and 33.6 um tall, and
its signal pins lie on its west edge on M4. Each lane's four banks stand in
one row at the east end, lane 1 along the north edge and lane 0 along the
south edge. Bank 0 stands unrotated (R0), so its pins face the lane's logic
directly. Banks 1 and 2 face one channel with both pin edges, bank 1 mirrored
(MY) and bank 2 unrotated, and bank 3 is mirrored and faces a channel of the
same width along the east edge. Banks 0 and 1, and banks 2 and 3, stand back
to back. The floorplan script places the banks from these floorplan settings:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Setting
     - Value
     - Distance
   * - ``bank_row_inset``
     - 10 um
     - from a row to the lane's outer die edge
   * - ``bank_channel``
     - 12 um
     - between the pin edges of banks 1 and 2, and from bank 3's pin edge to
       the east edge of the core
   * - ``bank_back_gap``
     - 4 um
     - between two back edges (banks 0 and 1, banks 2 and 3)
   * - ``bank_east_band``
     - 6 um
     - at least, from the east end of a row to the east die edge
   * - ``macro_halo``
     - 2 um
     - keep-out around each macro, where the cell rows are cut

A row holds four macros of 8.36 um, the channel of 12 um and two gaps of
4 um, so it is 53.44 um long, and bank 3's channel takes 12 um more to the
core's east edge at 146.124 um. Its west end therefore lies at 80.684 um.
Lane 0's row starts 10 um above the south edge and lane 1's at 118.530 - 10 -
33.6 = 74.930 um. The layout tool moves each row up to the next multiple of
the M4 pitch (0.048 um), so the floorplan DEF has the rows at 10.032 and
74.976 um, and lane 1's row ends 9.954 um below the north edge.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Banks
     - x (um)
     - Orientation
     - Pin edge faces
   * - 0 and 4
     - 80.684
     - R0
     - west, the logic
   * - 1 and 5
     - 93.044
     - MY
     - east, the channel
   * - 2 and 6
     - 113.404
     - R0
     - west, the channel
   * - 3 and 7
     - 125.764
     - MY
     - east, the east channel

Banks 0 to 3 stand at y 10.032 um and banks 4 to 7 at y 74.976 um. The bands
around a row work out as follows:

* Up to release 1.1 the banks were paired 0 with 1 and 2 with 3, with bank 0
  mirrored, so its pins faced east. Every wire to bank 0 then crossed bank 0,
  and over a bank only M6 runs east and west, because the macro blocks M1 to
  M4. The global route of release 1.1 overflowed in the column of bank 0
  (run record Power recovery and clean global route). Turned to face the
  logic, bank 0 takes no wire across itself, and the column carries the
  wires of banks 1 to 3 only.
* The channel is 12 um wide, not the 17 um first planned to hold the A0, W
  and read data registers of both banks, and after the two halos it keeps
  8 um of rows (148 sites) with a tap cell at each end. No placement region
  holds those registers in the channel, so the placer decides where they go.
* The halo is 2 um, not the 1 um first planned, and matches the 2 um at which
  the bank power grid stops the core straps at a pin edge.
* A back gap of 4 um is two halos, so the keep-outs of the two banks touch
  and no row is left between them.
* The east channel in front of bank 3 also carries the registered brick bus
  that runs down the east side to lane 0. From bank 3's east edge to the die
  edge it is 14.052 um: the 12 um channel and the 2.052 um core margin.
* Between a row and its outer die edge, the 10 um hold the 2.160 um core
  margin, 21 full rows (5.67 um) and the halo. This band holds the port
  buffers and, in lane 1, the brick registers.
* The two rows stand 31.344 um apart (74.976 - 43.632), which leaves 100 full
  rows (27 um) between the halos on the centre line.

Pins and centre line
~~~~~~~~~~~~~~~~~~~~

The pin script gives each group of pins a region of its edge, and the layout
tool places them on M4 on the west edge (``pin_layer_horizontal`` in the pin
settings) and on M5 on the north and south edges (``pin_layer_vertical``).
Positions are measured from the southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 12 10 34 44

   * - Edge
     - Layer
     - Pins
     - Region
   * - west
     - M4
     - ``ray_*``, ``sum_*``
     - the whole edge
   * - north
     - M5
     - ``brick_in_*``
     - west half, 0 to 74.088 um
   * - north
     - M5
     - ``brick_out_*``
     - east half, 74.088 to 148.176 um
   * - south
     - M5
     - ``clk``
     - 0 to 8.052 um, the core margin and ``clock_corner_span`` (6 um)
   * - south
     - M5
     - ``rst_n``, ``cfg_rst_n``
     - 8.052 to 16 um (``reset_span``)
   * - south
     - M5
     - ``cfg_clk`` and the other ``cfg_*``
     - 16 um to 45% of the width (66.68 um)
   * - south
     - M5
     - ``scan_*``
     - 55% of the width (81.50 um) to the east corner
   * - east
     -
     - none
     -

Up to release 1.6 the pin placer put each group into its region on every
build. Both ends belong to a region, as the pin placer reads it, so the
midpoint of the north edge is open to both brick groups. No M5 track lies on
it (the tracks are at 0.012 um plus multiples of 0.048 um), so no pin is
placed there. The regions stay in the slot targets of the checks
(``scripts/slot_targets.tcl``), and from release 1.7 every pin stands where
the released abstract of its slot has it (section Pin freeze).

In the final DEF of commit 83461c7 every pin lies in
its region, with ``clk`` at 7.98 um. The floorplan meant the stall control
to sit on the centre line between the lanes, so that the stall reaches both
lanes with equal wire. In the layout of release 1.0 the OR gate that joins
the two lanes' compares lies 19 um south of it, at (61.4, 39.8) um (run
record Bank registers).

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner from the chip spine. A trunk of three
BUFx16f buffers, whose nets keep double spacing, takes it to the centre of
the die (74.088, 59.265 um), and a balanced tree feeds both lanes from
there, with the macros' clock pins on the same tree as the registers. Clock
nets route on M4 to M7 (``clock_layer_bottom`` in the routing settings).
Insertion delay is at most 350 ps and skew at most 80 ps at the slow corner.
The ray generator and the DMA launch and capture on the same spine with
balanced latency, so the port registers are kept near the mean arrival.
``cfg_clk`` has a small separate tree at the southwest.

Spare cells
~~~~~~~~~~~

A block that has gone to the chip takes a late change in the metal layers
only, so that its base layers (cells, their places, taps and fill) are
reused. The change can only use cells that are already placed, so the base
layers carry spare cells for it.

We size the spares for two kinds of change. A small fix of about 20 gates
and 2 flops must find its spares near any point of the core, and a larger
one of about 40 gates and 4 flops must find them inside the region that it
touches (a lane's steppers and weights, its multipliers and adder trees, its
bank pipes, or the register and stream ports). One group therefore holds a
small change, and the grid puts at least two groups in every region:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Kind
     - Per group
     - Use
   * - INVx2
     - 4
     - inversion, a buffer pair, the select inverter of a mux
   * - NAND2x1, NOR2x1
     - 3 each
     - two-input gates of both senses
   * - AND2x2, OR2x2
     - 2 each
     - the same without an inverter
   * - AO22x1
     - 2
     - a 2:1 mux with an inverter on the select (the library has no mux)
   * - AO21x1, OA21x2, OA22x2
     - 1 each
     - and-or and or-and terms
   * - XOR2x1
     - 1
     - a parity or compare bit
   * - BUFx4, BUFx8
     - 1 each
     - a long wire, such as one across a lane
   * - HB2xp67
     - 1
     - a hold fix
   * - SDFHx1
     - 2
     - flip-flops, on the scan chains
   * - ICGx1
     - 1
     - the flops' clock gate, enable tied high
   * - TIEHIx1
     - 1
     - the gate's enable and the flops' D inputs (from release 1.7.1)
   * - TIELOx1
     - 4
     - the gate inputs (at most 12 inputs each)

A group holds 23 gates, 2 flops, a clock gate and 5 tie cells, 31 cells in
four rows about 4 um wide. The grid has 6 columns and 4 rows over the core,
at pitches of 24.0 and 28.6 um, so 24 groups hold 744 cells, 1.54% of the
48,336 placed cells. A group whose grid point falls on a bank or its halo
moves along its row to the nearest clear place, so column 3 stands west of
bank 0 (x 73 to 77 um), column 4 in the channel between banks 1 and 2 and
column 5 in the channel east of bank 3. The groups at 44 and 73 um stand at
the two edges of the band between the bank rows.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 22 22

   * - Kind
     - Count
     - Area (um2)
     - Leakage at TT (uW)
     - Farthest point (um)
   * - INVx2
     - 96
     - 5.60
     - 0.097
     - 29.9
   * - NAND2x1
     - 72
     - 6.30
     - 0.061
     - 29.8
   * - NOR2x1
     - 72
     - 6.30
     - 0.058
     - 29.9
   * - AND2x2
     - 48
     - 4.20
     - 0.070
     - 30.5
   * - OR2x2
     - 48
     - 4.20
     - 0.071
     - 30.1
   * - AO22x1
     - 48
     - 6.30
     - 0.051
     - 30.5
   * - OA22x2
     - 24
     - 3.50
     - 0.044
     - 30.8
   * - AO21x1
     - 24
     - 2.10
     - 0.028
     - 30.6
   * - OA21x2
     - 24
     - 2.45
     - 0.040
     - 30.6
   * - XOR2x1
     - 24
     - 4.20
     - 0.054
     - 30.5
   * - BUFx4
     - 24
     - 2.45
     - 0.056
     - 30.3
   * - BUFx8
     - 24
     - 4.20
     - 0.113
     - 31.3
   * - HB2xp67
     - 24
     - 1.75
     - 0.009
     - 30.3
   * - SDFHx1
     - 48
     - 17.50
     - 0.125
     - 30.0
   * - ICGx1
     - 24
     - 6.30
     - 0.074
     - 29.7
   * - TIELOx1
     - 120
     - 5.25
     - 0.000
     - 29.9
   * - all
     - 744, 1.54% of 48,336
     - 82.58, 1.02% of 8,083
     - 0.952, 0.08% of 1.14 mW
     - 31.3

The figures are those of ``make check-spares`` on the base layout (the
work-tree run of 9e6b058). Leakage is the state average of the LVT typical
library, the sign-off's power corner, and the last column is the largest
distance from a point of the core to a spare of that kind.

``make check-spares`` gives the table for each kind. The spares take 0.50%
of the core, which would take the floorplan's starting utilization from
52.76% to 53.26%, inside the band of 52 +/- 2% that the floorplan check
allows. The bound is
32 um, measured as a wire runs (Manhattan) from any point of the core
outside the banks and their halos to the centre of the nearest spare of
each kind. The worst points, 31.3 um from a BUFx8, lie on the north and
south edges under the columns of banks 0 and 1, where no group can stand.
Inner points lie within about 26 um, so the bound is set by the bank
columns: without group c3r0, beside bank 0 of lane 0, the worst point is
36.4 um away, and without an inner group such as c1r1 the bound still
holds.

The spares are created by the flow after the first global placement, not
instantiated in the RTL. The RTL then stays that of release 1.0, the
locked testbench and its coverage see no cell they cannot exercise, and
the groups go where the floorplan has room rather than where synthesis put
a module. The flow's rules for them:

* Spare gates have every input on a tie net of their group and their
  outputs open. They are dont_touch and FIRM from creation, so no repair,
  legalization, buffer removal or ECO sizes, buffers, moves or removes
  them; the tree stage's removal of dead buffers skips spare cells.
* Spare flops are sinks of the tree behind their group's clock gate, whose
  test enable is ``scan_en`` and whose enable is tied high, so they are
  clocked in every mode and using one later changes no cell, place or sink
  of the clock tree. Their D inputs are tied high with the enable. Up to
  release 1.7 the enable was tied low, which stopped the spares' clock in
  the functional mode. They are stitched into the chains with the other flops, so the
  chain rules hold and shift tests them. They and their gate stay free of
  dont_touch until the tree is built, since the tree builder will not
  connect a dont_touch sink, and are dont_touch from the end of the tree
  stage. Delay cells on their links are counted as their own hold-cell
  class (29 cells).
* ``make check-spares`` compares every spare between the placement and the
  final layout: master, place, orientation and the source of each input.
  A flop's scan input and the clock gate's clock pin are set by the tree
  stage and are checked for their kind of source only.

Up to release 1.7, with the enable tied low, two sign-off checks left the
spare flops open. The equivalence left the next state of those whose output
feeds a functional flop's scan input undecided (15 in release 1.3, 19 in
1.5, 16 and 13 in the two slots of 1.7), and the timing gave them no clock,
so the scan inputs after them read as unconstrained in both modes. In the
functional mode that was the design's miss, since ``scan_en`` at 0 and an
enable tied low keep the gate's latch closed. From release 1.7.1 the enable
is tied high: the timing clocks the spares in both modes, the equivalence
decides them (their next state is the tied D), and neither check has a
pending row.

Saturation status (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds bit 3 of ``ERRORS``, ``SATURATED``, as a metal-only
change on the base layers of release 1.3, made with its spares. Its
function, latency and resets are in the interface specification (section
Registers).

Each bank pipe holds a clamp flag beside its W register. The flag is set
when W takes an update whose 33-bit total lies outside the signed 32-bit
range (``w_load``, no brick write, and the two top bits of the total
differ), so it follows the update that W takes. A forward step or a brick
beat leaves the adder's operands as the last update set them, and a brick
write into W would otherwise see that stale total. The flag stays set until
a write of 1 to bit 3 or the reset, and a set wins over a clear in the same
cycle. Bit 3 of the ``ERRORS`` read is the OR of the eight flags. The only
load that the change adds to the U-stage loop is the tap on the overflow.

The flags are sticky themselves, and the register port holds no bit of its
own, for two reasons:

* Each spare flop sits behind its group's clock gate, whose enable the
  change drives. Flops that share a gate must share a functional enable,
  so each flag takes a group of its own: its gate opens for the bank's
  clamped write, the reset or a clear. The second flop of each of those
  eight groups counts as used. This section said at release 1.4 that the
  library has no tie-high cell. It has one (TIEHIx1, in the LVT LEF and
  Liberty), and from release 1.7.1 it holds the enables of the unused
  spare gates.
* In trials of the sign-off's logic checks on the patched netlist, a
  sticky bit in the register port, set from the eight new flags, was left
  without a partner in both the comparison with synthesis and the one with
  the RTL, while a new register whose inputs came from registers that keep
  their names was paired (run record Saturation status, trials A to H). The
  RTL was restructured as above on that report. The reset enters the
  flags' gates from the reset synchronizer's own output, because with a
  net of the reset tree there the flags were left without a partner too.

The flag loads its clamped-write term under an enable of ``rst``, that
term or the clear, so the reset only opens the gate. No W load comes while
the reset is asserted, since the stages before W are reset in its first
cycle, and the flag then loads 0.

The change in the metal layers is ``eco/saturation.patch`` of release 1.4
(commit 6f1b852), which the metal-only ECO stage applies to the 1.3 base
rebuilt from its commit (section Spare cells and the run record). It names
every spare that it uses and every base net that it taps;
``scripts/patch_taps.py`` lists them by kind, group and distance.

Next full-layer spin (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 lays the 833 ps grade out again from the 1.4 RTL, as the next
tape-out of the block would, so that the clamp flags and their OR live in
the base layers and all 744 spares are free again. The RTL and the
testbench are those of 1.4. The outline stays the block's slot, 148.176 by
118.530 um at 52% starting utilization and 1.25 to 1, because the
requirements fix the starting utilization; no area is recovered by
shrinking the die (design review, G1 and G2).

Every target that 1.4 meets is held, and the spin closes what the 1.3 base
left open:

* The final netlist, with its clock tree and hold cells, is proved equal to
  the RTL by the project's equivalence run (run record Equivalence of the
  final netlist). On a full-layer build that run stands in for the open
  ``equiv`` row, and it is the only formal proof of the steppers' weight
  registers, which the sign-off's ``rtl`` check leaves to random runs.
* The functional hold cells go back to at most 764, 1.2's count at the same
  period, by fixing their cause and not the margins (run record Hold cells
  in release 1.5).
* No scan chain ends on a spare flop, so every scan output is timed, and
  the open ``constrained`` row covers only the scan inputs after unused
  spare flops.
* The new base is ready for metal-only changes as 1.3 was: the spare kinds
  and counts of 1.3, every point within 32 um of each kind, a clean first
  route and headroom probe, a new ``eco/base_layers.sha256`` and the
  rehearsal patch through the ECO stage.

Release 1.4 stays buildable from its commit, with its base from 1.3.

Derivative for a tall slot (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next accelerator floorplan places the engines in tall slots, with the
DMA beside each slot's east edge, the ray generator below its south edge and
the clock spine at its southwest corner. Release 1.6 lays the netlist of
release 1.5 out for that slot. The function, the RTL and the synthesized
netlist are those of 1.5 (``make check-same-netlist`` compares the
derivative's own synthesis with the main line's, byte for byte), and the
main line keeps its outline, settings and final layout.

The flow takes the slot as a variant (``make SLOT=tall``). Every setting
that follows the slot sits in the slot's file (``flow/slots/wide.tcl`` and
``flow/slots/tall.tcl``): outline, bank sites, the brick port's placement
region, pin regions (pin maps from release 1.7), grid offsets and the spare
grid. Each slot builds in
its own folder and has its own views, ECO base and sign-off configuration
(``flow/slots/SLOT.mk``). The floorplan and top-level checks hold each
slot to targets written into the checks (``scripts/slot_targets.tcl``),
never to the settings that the pin placer reads.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Quantity
     - Wide slot (main line)
     - Tall slot (derivative)
   * - die
     - 148.176 by 118.530 um (2,744 sites by 439 rows), 17,563 um2
     - 118.530 by 148.230 um (2,195 sites by 549 rows), 17,570 um2
   * - width over height
     - 1.2501
     - 0.7996
   * - core
     - 144.072 by 114.210 um, 16,454 um2
     - 114.426 by 143.910 um, 16,467 um2
   * - cells and banks at the floorplan
     - 52.45% of the core
     - 52.41% of the core

The tall die keeps the wide slot's area to the row: 2,195 sites give the
wide slot's height as a width, and 549 rows of 0.270 um give 148.230 um,
the nearest row count to 1.25 times the width. Its area stays under the
goal of 17,600 um2, and the core margins (38 sites, 8 rows) are those of
the wide slot.

Pins and banks
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Edge
     - Span (um from the southwest corner)
   * - ``clk``
     - south
     - 0 to 8.052
   * - ``ray_*``, ``sum_*``
     - south
     - 8.052 to 59.265 (western half)
   * - ``brick_in_*``
     - east
     - 37.058 to 74.115
   * - ``brick_out_*``
     - east
     - 74.115 to 111.173
   * - ``cfg_*`` but ``cfg_rst_n``
     - west
     - 0 to 66.704
   * - ``rst_n``, ``cfg_rst_n``
     - west
     - 66.704 to 81.527
   * - ``scan_*``
     - west
     - 81.527 to 148.230

The checks hold the descriptors and sums to the south edge east of the
clock corner, the brick loads to the southern half of the east edge and the
unloads to its northern half; the pin regions above lie inside those.

The banks keep their orientation, since a macro is not turned against the
routing directions. Each lane's four banks stand in a row of 73.4 um at the
east end of its outer edge, with the wide slot's pairing, channels and
insets: lane 0 along the south edge (y 10.03 um), lane 1 along the north
edge (y 104.60 um), banks 1 and 3 mirrored, and a 12 um channel between
bank 3 and the east edge. A taller arrangement does not fit: two rows of
two banks take 81 um above the inset, more than the 74 um half height.

Placement
^^^^^^^^^

The first floorplan put lane 0 in the southern half and lane 1 in the
northern half, with the stall logic on the centre line and the ray input
queues and the sum FIFO between the south edge and the centre line. The
placer did not keep it. With the descriptor and sum pins along the whole
south edge, it put lane 1's contexts beside the queues in the south and
pushed lane 0's multipliers into the north, 60 to 100 um from their banks;
the worst setup path after placement was -205 ps, through a carry chain of
lane 0 bank 3's multiplier spread over 27 um between adjacent cells. The
queues (2,564 registers), the sum FIFO (520) and the brick port (1,170)
are as large as a lane, so the southern half cannot hold them and lane 0
together.

We tried to hold the lanes to their halves and measured each try at
placement (half-perimeter wire after legalization, worst setup slack):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Tall floorplan
     - Wire (mm)
     - Setup (ps)
   * - south edge whole, brick pins over the halves of the east edge
     - 462 to 508
     - -205 to -38
   * - lane registers held to their halves
     - placement stops: the other cells need 101.9% of the rows left
     - not reached
   * - lane registers held for the first placement only
     - 474 to 508
     - -7 to +42
   * - descriptors and sums on the western half, brick pins beside the centre
     - 451
     - +44
   * - wide slot, for comparison
     - 434
     - +43

A region closes its rows to every other cell, the tree's and the repairs'
buffers among them, so regions that hold a lane's 3,234 registers leave no
room for the lane's own logic or its clock tree. The derivative therefore
has no lane region. It takes the last floorplan of the table: the
descriptor and sum pins on the western half of the south edge, beside the
clock corner, so that the queues and the FIFO take the southwest and leave
the southeast to lane 0's banks, and the brick pins on the two quarters of
the east edge beside the centre line, where the brick port's control
region stands (20 um along the centre line at the east edge, 20 rows). The
placer still mixes the lanes' contexts and multipliers over the western
part of the die, as it does in the wide slot; timing, wire and routing,
not the picture, decide.

Descriptor take
^^^^^^^^^^^^^^^

A context takes a queued descriptor in the cycle of the stall decision
(``desc_take`` from the stall into the queue's count and read pointer), and
the netlist is the main line's, so no register is added for the tall
slot's distances. The crossing has an ordinary stage's budget: about 700 ps
of logic and wire at the slow corner, like the other paths from the A0
registers. ``make stall-path`` times each lane's queue endpoints on the
final layout; the figures of both slots are in the run record Release 1.6.
A miss would stay in as a pending row with its figure and cause.

Power grid, clock and spares
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid keeps the main line's layers, widths and pitches (M1 and M2 rails,
M5 to M7 straps, the M8 and M9 mesh with the pins on M9, the banks' own
straps). The M6 and M8 offsets stay at 1.5 and 3 um from the core: with
the tall slot's bank rows (y 10.032 to 43.632 and 104.640 to 138.240 um)
the nearest M6 strap edge stays 0.34 um and the nearest M8 strap edge
0.28 um clear of a bank's north or south edge (both at the top of lane 1's
row), so no strap crosses an edge. The sign-off's drc, grid and ir checks judge the
result (run record Release 1.6).

The clock enters at the southwest corner, on the south edge, and the trunk
of three BUFx16f reaches the die centre (59.3, 74.1 um) as in the wide
slot. The balanced tree below it feeds both lanes and the banks' gates.
Its leaf clusters hold 32 registers within 50 um, against 24 within 40 um
in the wide slot: with the wide slot's clusters more of the registers that
talk to each other sat on branches that share only the trunk, and the
functional hold cells rose to 958, over the bound of 764 (run record Hold
cells in release 1.6).

The spare kinds and counts are those of 1.5. With the wide slot's grid of
6 columns by 4 rows, a point of the tall core's south edge (about 94, 2.2
um) is 32.4 um from every kind. The tall grid has 4 columns by 6 rows, at
pitches of 28.6 and 24.0 um, so the groups stand 14.3 um from the core's
east and west edges and 12.0 um from its south and north edges. The worst
point is 28.7 um from a spare of its kind (``make check-spares``).

Pin freeze (release 1.7)
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's top level has placed the engines and routed to the pins of the
released views, those of release 1.5 in the wide slot and of release 1.6 in
the tall slot. From release 1.7 the pins are frozen: every build of a slot
places every signal pin exactly where that slot's released abstract has it,
and no step of the flow moves one. Function and netlist stay those of 1.5
and 1.6, and both slots are laid out, closed and signed off again.

* The released abstracts stay unchanged in ``pins/reference/wide/`` and
  ``pins/reference/tall/`` as the pin reference of each slot. They are never
  renewed, while the views in ``handoff/`` and ``handoff/tall/`` are renewed
  by every build.
* ``scripts/pin_map.py`` writes one map a slot from its reference
  (``pins/wide.map``, ``pins/tall.map``): each of the 568 signal ports with
  its layer and rectangle in the die's coordinates. ``VDD`` and ``VSS`` are
  made by the power grid and have no row. ``make pin-map`` writes a map
  again, and ``make check-pin-map`` compares the committed map with a fresh
  one.
* The floorplan places every signal pin from the map as a fixed pin, before
  anything else is placed (``flow/pins.tcl``), and stops on a port without a
  row or a row without a port. The pin placer no longer runs, and the first
  global placement sees the pins. The map is an input of the floorplan
  stage's key.
* The floorplan check (item ``pin_reference``, at the floorplan, after
  placement and on the final layout) and ``make check-view-pins`` hold the
  built pins and the built abstract's pins to the reference, to the database
  unit. Neither compares a layout with the map that placed its pins or with
  a view that the build renews.
* The sha256 of the synthesized netlist, that of 1.5 and 1.6, is committed
  (``flow/synth_netlist.sha256``), and ``make check-same-netlist`` compares
  each slot's synthesis with it.

Because the pin placer chose the pins on the placements of 1.5 and 1.6, the
1.7 placements start from the pins that the old placements ended with. The
layouts still change, and so does every figure that follows placement and
the clock tree. The narrow figures of the tall slot (760 of at most 764
functional hold cells, 84.59 mW against the power goal of 84.6 mW) are bars
like every other target.

The first layouts on the frozen pins needed 1,077 (wide) and 945 (tall)
functional hold cells. The hold repair of each stage had also padded ends
that met the margin narrowly, and every later stage kept those cells (run
record Hold cells in release 1.7). The three hold repairs now pad only the
ends that miss the margin of 5 ps, and ask 10 ps more at the input ports,
because the top level reads their hold through the views. The tall slot then
drew 84.92 mW; its leaf clusters (24 registers within 50 um), scan arrival
bins of 10 ps and a return of SLVT cells with 40 ps of setup slack to LVT
bring it to 84.38 mW (run record Power in release 1.7).

The rebuilt layouts are new ECO bases with new hash files, and the
metal-only ECO stage is rehearsed again on each. The sign-off's ``[frozen]``
table compares the clock tree's cells, places and sinks and the layers V7 to
M9, while clock nets route on M4 to M7, so the ECO stage itself stops when
the wires of any clock net changed.

Release 1.7.1 keeps the netlist and the pins and lays both slots out again
with the spare enables on tie-high cells. The first global placement of the
wide slot leaves the fixed pins out again, as before 1.7, because drawn to
them it gathered the descriptor queues and the sum FIFO in two columns north
of their pins, which crowded the routing there and deepened the clock tree,
and its SLVT cells with 40 ps of setup slack go back to LVT as the tall
slot's do (run record Wide slot of release 1.7 against release 1.5). The
tall slot keeps the pins in its first placement, since without them it drew
84.84 mW. Its sum outputs leave the FIFO about 90 um north of their pins, so
its global placements cap the cells' density at 58% along their path (x 33
to 49 um, up to y 90 um), which clears the headroom probe at + 0.05 (run
record Tall slot of release 1.7.1). While the ECO stage routes a patch, the
clock nets' wires are held fixed.

Power grid
----------

The grid has M1 and M2 rails under the cell rows, straps that alternate in
direction from M5 to M9, and a finer grid over each bank. The M9 straps are
the block's power pins. Signals route on M2 to M7, within the M1 to M7 that
the requirements allow, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Layer
     - Width (um)
     - Pitch (um)
     - Direction
     - Joined to
   * - M1, M2
     - 0.018
     - rows
     - horizontal
     - each other, and to M5 by a V2-V3-V4 stack at each M5 crossing
   * - M5
     - 0.120
     - 5.4
     - vertical
     - M6 at every crossing
   * - M6
     - 0.160
     - 5.4
     - horizontal
     - M7 at every crossing
   * - M7
     - 0.544
     - 10.8
     - vertical
     - M8 at every crossing
   * - M8
     - 1.6
     - 12
     - horizontal
     - M9 at every crossing
   * - M9 (pins)
     - 1.6
     - 6
     - vertical
     -
   * - bank M5
     - 0.120
     - 2.0
     - vertical
     - the bank's M4 rails, and the bank M6
   * - bank M6
     - 0.160
     - 10.8
     - horizontal
     - the bank M5 and M7
   * - bank M7
     - 0.544
     - 4.0
     - vertical
     - the bank M6 and M8

Pitches are those of one net; VDD and VSS straps alternate at half the
pitch.

The limit is the specification's 2% per rail at the typical corner, 14 mV
of 0.7 V on VDD and on VSS, with each net fed over its M9 pins. The
workload's power run gives 78 mW, 111 mA. Each bank draws about 3.4 mW,
4.9 mA, through its M4 rails: about 17 uA/um2 over its 8.36 by 33.6 um,
against about 4.5 uA/um2 for the logic. We take the sign-off sheet
resistances, 0.46 ohm per square on M5, 0.38 on M6 and 0.40 on M7 to M9, and
11.8, 8.2, 8.2 and 6.3 ohm a cut for V5 to V8.

A strap of resistance ``r`` per um that serves a band of width ``p`` at
current density ``J``, fed at both ends of a span ``L``, drops

``dV = J * p * r * L^2 / 8``

at the middle of the span. For the logic this gives under 0.1 mV on M8
(span 6 um between M9 straps), 0.7 mV on M7 (span 12 um between M8
straps), 0.9 mV on M6 (span 10.8 um between M7 straps) and 0.3 mV on M5
(span 5.4 um). The via arrays add about 0.8 mV at each M5-M6 crossing (two
cuts) and under 0.1 mV at M6-M7 (28 cuts) and M7-M8 (147 cuts); the stack
from the rails to M5 adds about 0.3 mV. The sum is about 3 mV, which leaves
room for the clock tree's local peaks.

A bank's current takes its own path. Four M5 straps of each net cross its 44
rails of that net, so the V4 cuts drop about 0.2 mV, the M5 straps 2 mV
between the bank's M6 straps, the M5-M6 vias about 2.4 mV, M6 about 1.8 mV to
the nearest of the bank's two M7 straps of the net, and M7 about 1 mV
between the M8 straps: about 7 to 8 mV in all.

Over a bank only M6 runs east and west, because the macro blocks M1 to M4, so
every M6 strap there is taken from the lanes' wires to banks 1 to 3. The bank
grid therefore has M6 straps of its own at twice the core's pitch, which stops
the core's M6 at the bank, and the M6 straps are 0.160 um wide rather than
0.288. Over a bank the straps then take 6 tracks in 33.6 um rather than about
60, and the global route of release 1.2 ends without overflow (run record
Power recovery and clean global route). With these straps alone the sign-off
read 14.02 mV (2.003%) on VSS at lane 0's bank 0, much of it on the M8 spans
between the M9 straps. Release 1.2 therefore added VSS straps on M9 after
routing, by a script of its own. From release 1.3 the grid generator lays
the M9 straps of both rails at 6 um, half the M8 pitch, so the grid is
defined in one place and VDD gets the same short M8 spans. M9 and V8 carry
no signal, so the change reaches no placement or route through the
router's resources. The sign-off reads 12.3 mV (1.76%) on VDD and 12.8 mV
(1.83%) on VSS (work-tree run of 9e6b058).

Three details of the layout matter:

* Every crossing of two adjacent layers has its own via array. No via
  stacks through a layer that runs the same way as its landing strap, as the
  M5-to-M8 stacks through M6 once did, where an M6 strap of the other net
  blocked most of them.
* The bank grid keeps the core straps 2 um from a bank's pin edges only. At
  the north and south edges the core straps run on to the bank, or the rows
  just outside its halo lose their M5 straps.
* The M6 and M8 offsets keep those straps clear of the banks' north and
  south edges. A strap across an edge takes partial via arrays from both the
  bank's M7 straps and the core's, and those broke the V6 spacing. A change
  of die size or bank placement needs the offsets checked again.

The M6-M7 and M7-M8 arrays use a cut pitch of 0.078 um, and M8-M9 one of
0.114 um, which keep the cuts at the spacing rules. The M7 straps take about
14% of the router's M7 resource; signals used about 28% of what is left.

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) the budget of one stage is:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item (ps)
     - Ordinary stage, 943
     - Stall path, 943
     - Ordinary stage, 833
     - Stall path, 833
   * - clock period
     - 943
     - 943
     - 833
     - 833
   * - setup uncertainty
     - -28
     - -28
     - -28
     - -28
   * - clock to output of the launching flop
     - -75
     - -75
     - -75
     - -75
   * - setup of the flop, or of the clock gate's enable
     - -15
     - -50
     - -15
     - -50
   * - skew between tree branches, with the clock derate
     - -80
     - -80
     - -80
     - -80
   * - clock at the gate ahead of its registers
     -
     - -55
     -
     - -55
   * - left for logic and wire before derate
     - 745
     - 655
     - 635
     - 545
   * - after the 5% late derate
     - about 710
     - about 620
     - about 605
     - about 520

The flop and gate figures are those of the LVT library at the slow corner for
moderate slews and loads. An ordinary stage therefore has about 700 ps of
logic and wire at 943 ps and about 600 ps at 833 ps. The stall path starts at
the A0 and W registers of every bank and ends at the enables of all frozen
clock gates and the bank read enables in both lanes. It has about 620 ps, or
about 520 ps at 833 ps. The tightest loops are the stall and the U stage
(32-bit add, saturation and forward mux).

The flow holds neither the A0 and W registers nor the compares beside the
banks, and in the layout of release 1.0 most of them lie west of the bank
rows (run record Bank registers). All 88 A0 registers lie outside the rows,
87 of them to the west, 18 to 90 um from their bank's pins on average. Of the
592 W registers 342 lie west of the rows, and those of three banks lie 60 to
93 um from their pins. Each bank's compares sit beside its registers, and the
OR tree and the enable logic lie at x 58 to 73 um, up to 22 um west of the
rows.

The bank paths have room for this. From the A0 and W registers to the
macro's address, data and mask pins the worst paths take 260 to 459 ps, with
at least 365 ps of slack. The stall paths take 587 to 639 ps, about the
budget, and meet with 85 to 135 ps. Their nets cover 84 to 165 um but add
only 14 to 25 ps between pins, so most of the time is in the cells of the
compares, the OR tree and the enables, and part of that is the load of those
nets. The tightest paths of the bank units are the U-stage loop into the W
data registers (50 to 90 ps), so W can move toward the banks only together
with that loop. Holding the A0 and W registers and the compares beside the
banks is left to the next layout job.

The SRAM view is typical only (218 ps clock to output, 50 ps setup), and we
derate it by 10% (240 ps and 55 ps). The R stage then leaves about 550 ps
from the macro pins to the D register, and the A0 and W registers have about
670 ps to the macro pins. Any figure that rests on this view, including
the macro paths of the sign-off timing, is an estimate.

The ports are budgeted from the mean clock arrival at the block's registers,
so what remains inside is the period less the outside delay, the
uncertainty, the port register's setup or clock to output and the derate.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 21 21

   * - Interface
     - Clock
     - Outside
     - Inside, inputs
     - Inside, outputs
   * - ``ray_*``, ``sum_*`` (west)
     - ``clk``
     - 375 ps
     - about 500 ps
     - about 440 ps
   * - ``brick_in_*``, ``brick_out_*`` (north)
     - ``clk``
     - 470 ps
     - about 410 ps
     - about 350 ps
   * - ``cfg_*`` (south)
     - ``cfg_clk``
     - 1.8 ns
     - about 2.0 ns
     - about 2.0 ns
   * - ``scan_*`` (south)
     - both
     - 30% of the period
     -
     -

Each input goes to a register near its pin and each output comes from one,
so a port register's offset from the mean arrival comes out of these
figures. ``cfg_req`` also reaches the register port's handshake flags
through a few gates, well inside its 4 ns period.

Verification plan
-----------------

A reference model of the arithmetic, the bank layout and the brick streams
gives the expected sums and bricks. The self-checking testbench is written
from this plan and the interface specification and runs the following.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - the sustained workload in both modes, all sums and the final brick,
       and the two throughput figures
   * - ``slanted``
     - a slanted view (``du`` 0, ``dv`` one voxel per plane) repeated back
       to back, and its forward figure
   * - ``hazards``
     - backprojection segments that meet at every distance from one to six,
       stalls while forwards are pending, back-to-back updates of one voxel
   * - ``ordering``
     - modes alternating on overlapping footprints, a one-step
       backprojection followed 0 to 6 cycles later by a forward segment
       through the same voxel, and LOAD and UNLOAD taken with descriptors
       queued
   * - ``random`` (two seeds)
     - random descriptors in both modes with random stream handshakes,
       including zero counts and segments clipped at plane 15
   * - ``transpose``
     - backprojection is the transpose of forward projection, up to the
       rounding of each product, on a random brick
   * - ``extremes``
     - voxels and values at the signed 32-bit limits, saturation, full
       16-step sums at the accumulator's largest magnitude, coordinates at
       the edges of the 8.16 and 2.16 ranges
   * - ``brick``
     - load and unload layout, framing errors, LOAD and UNLOAD with all
       contexts busy and the queues full, aborts at any beat with a beat
       offered, a second abort, back-to-back commands
   * - ``registers``
     - every register and command, reserved addresses, counters, sticky
       errors, ``HALT``
   * - ``resets``
     - each reset alone in mid-traffic and at every phase of a register
       access, a request held across a reset, and an access in the first
       cycle after each reset ends
   * - ``saturation``
     - ``ERRORS.SATURATED``: a clamp at each limit in each lane alone,
       updates landing exactly on a limit, forward steps and a brick load
       of limit values after a backprojection whose last update clamped in
       every bank (one ending on a distance-one step), stickiness, writes
       of 1, 0 and 0x7, ``rst_n`` and ``cfg_rst_n``, and a sweep that puts
       one clamp 0 to 15 cycles before a read and a clear at a fixed edge

The project's own scripts cover what the sign-off command does not measure:

* thirteen mutants of the saturation status, each of which must fail a
  bench run (``make check-mutants``)
* a scan shift simulation through all chains of the final netlist
* a four-state simulation in which no control output is unknown after reset
* the share of gated flops (at least 85%) on the synthesized and final
  netlists
* the share of SLVT cells (at most 28%)
* clock insertion delay (at most 350 ps) and skew (at most 80 ps)
* floorplan checks on the placed design: utilization, aspect ratio,
  keep-outs, pin sides, macro orientation, scan chains and routing layers
* the same checks except utilization on the final layout, because the chains
  are stitched again after the clock tree and hold cells then sit on the links
  (every chain one domain, the chains of a domain within 2 flops of each other)
