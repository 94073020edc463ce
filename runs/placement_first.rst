First placement of the full engine
==================================

This was the first run of synthesis, floorplan, scan swap and stitch, and
timing-driven global placement on the full RTL, with four contexts per lane
and ten-entry lane queues (``make place``, four threads).

Synthesis gave 40,383 cells and 11,861 registers, and its estimate met
943 ps with 1 ps to spare. The die came out at 151.200 by 120.960 um
(ratio 1.2500) at 52.65% utilization, and 11,991 flops became scan flops in
15 clk chains of 794 or 795 and one cfg_clk chain of 80.

Placed timing at the slow corner, ideal clocks, missed by 50.8 ps
(TNS -151.6 ps). The worst path ran from ``u_lane0.u_context.active[0]`` to
``gen_context[2].u_q[21]`` through a full-adder cell of the smallest size
(FAx1) that drove 8.7 fF of placed wire and took 199 ps. Synthesis had not
foreseen that wire. We added one setup repair (``repair_timing -setup``)
after timing-driven placement, which resized these cells in about 5 s.

========================== ============ ============
Figure                     Before        After
========================== ============ ============
WNS, slow corner            -50.8 ps      +11.0 ps
TNS                         -151.6 ps     0
SLVT share of cells         4.6%          6.6%
Utilization after placing   60%           60%
========================== ============ ============

The worst paths left were in the stepper's weight registers
(``u_lane0.u_stepper.r_odd_u`` to ``d_weight[51]``, +11.0 ps). A trial
global route in a separate session showed no overflow and 29.6% usage, with
the mouth of lane 0's bank 0 and bank 1 pin channel the tightest spot at
120%. Hold and the fast corner were not timed in this run.
