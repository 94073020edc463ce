Whole sign-off runs
===================

First whole run
---------------

The first whole run (``signoff run signoff/projector.toml``) on the routed
layout with two contexts failed two checks and passed the other 27::

    FAIL  ir           0 of 2 items passed, 1101 s
            fail drop/VDD: 8.0416 % (at most 2), 56.3 mV at _49168_ (2.592, 62.91)
            fail drop/VSS: 22.496 % (at most 2), 157 mV at _70444_ (124.038, 11.88)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for projector: run once with --record, and commit it

The grid was rebuilt (see the run record Power grid), and the next whole run
wrote ``runs/signoff.csv`` with ``--record``.

Run from a clean checkout
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
1d80637 with an empty build folder and an empty home folder. It rebuilt the
layout from the RTL through the GDS, the hand-off views and the picture in
about 7 minutes, ran the whole sign-off, then the project's own checks. It
took 24 minutes in all. The verdict and the figures::

    PASS  slack        36 of 36 items passed, 328 s
    PASS  ir           2 of 2 items passed, 1031 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS projector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================= ===================================
Figure                                    Value
========================================= ===================================
setup slack, func, SS                     +56.6 ps
hold slack, func, FF and SS               +5.8 ps and +14.0 ps
setup slack, shift, SS                    +6.50 ns
clock latency, skew, port-register skew   263 ps, 34 ps, 15 ps
clock slew at the registers, typical      33 ps
IR drop, VDD and VSS                      0.73% (5.1 mV), 0.99% (6.9 mV)
power of the workload, typical corner     78.0 mW, 51.8 mW of it in the banks
placed cells, synthesized cells           51,324 and 38,526
die, utilization after routing            148.176 by 118.530 um, 64.4%
lines, branches covered                   98.7%, 98.3%
mutants caught, general and control       29 of 30, 19 of 20
router violations, deck markers judged    0, 0
========================================= ===================================

The project's own checks then passed on the same layout: the negative cases
were each rejected, the size (38,509 cells against 75,000), the gated flops
(10,905 of 11,163, 97.7%), the SLVT share (4.1%), the four-state reset check
on the RTL and the synthesized netlist, the scan shift through all 16 chains
of the final netlist, the clock tree (insertion 304.1 ps, skew 35.9 ps at
the slow corner) and the floorplan check of the floorplan and the placed
layout.

Two mutants survived, within the bar: a compute reset that leaves the
input's skid register set, and a configuration reset whose replayed
acknowledge comes one cycle early. The testbench then got a directed case
for each (a reset with the skid register and the head both holding a
descriptor, behind sum back-pressure and behind the mode barrier, and 240
configuration resets of two cycles swept over a held read whose data
differs from the read before). Both still survive, and we read both as
equivalent within the interface: the first shows only with a compute reset
of a single clk cycle, which the interface forbids (at least eight cfg_clk
cycles), and the second only moves the acknowledge one cycle earlier, when
the read data register already holds the access's data. With a one-cycle
reset pulse, outside the interface, the design as written also let one sum
out after the reset; that case is not tested. The same round of tests
raised coverage to 99.0% of lines and 99.2% of branches (``--only
design,bench,coverage,mutants``).

Not judged here: antenna rules (the kit has none), and the bank macros,
which have a typical-only timing view and no layout, so every path and power
figure that touches them is an estimate. The DRC deck ran on 36 of the die's
180 windows.
