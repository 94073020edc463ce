First routed layout
===================

This run took the placed engine through the clock tree, global and detailed
routing, the final reports, the GDS merge and the hand-off views
(``make finish gds handoff``, eight threads for detailed routing).

Bank pin edges
--------------

On the first try the router dropped vias beside the banks' M4 pins whose
M4 landing reached the banks' own supply rails, because M5 tracks fall
inside the pin shapes: 236 violations. We block M5 along the bank pin edges
during detailed routing and remove the blockages before the database is
written, since they overlap the M5 straps. The router then finished with no
violation.

Port buffers
------------

A sign-off run of slack, electrical and clocks on this layout
(``signoff run signoff/projector.toml --only slack,electrical,clocks``,
18 minutes) passed slack (setup +55 ps at SS, hold +3.9 ps at FF) and
clocks (mean latency 259 ps, skew 36 ps, port-register skew 18 ps, clock
slew 28 ps), and failed one item::

    FAIL  electrical  port_buffers: 106 ports without a buffer

Placement did not buffer the ports. We added ``buffer_ports`` ahead of
timing-driven placement, which put a buffer on every switching port.

Results
-------

================================ =============== ===============
Figure                            First route      With port buffers
================================ =============== ===============
Setup WNS, slow corner            +51.1 ps         +37.0 ps
Hold WNS, slow corner             n/a              +12.2 ps
Setup WNS, fast corner            +232.5 ps        +225.1 ps
Hold WNS, fast corner             +2.1 ps          +4.1 ps
Router violations                 0                0
Clock insertion (slow)            298.7 ps         306.2 ps
Clock skew (slow)                 40.7 ps          39.1 ps
Utilization after routing         64.3%            64.8%
================================ =============== ===============

Global routing did not end clean: 184 gcells stayed overflowed after the
first pass and 58 after repair, in the band above lane 1's bank 0 (x 80 to
90 um, y 110 to 120 um) and in the channel west of that bank. Detailed
routing cleared them. Hold repair after the tree inserted about 6,800
buffers, which we took to be mostly on the direct scan links between flops;
we did not count them by path then. The run record Hold cells counts them
on a later layout (6,497 of 8,027 on scan links) and removes the cause.
