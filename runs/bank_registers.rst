Bank registers on the routed layout
===================================

Each bank unit (``u_laneN.u_bankM``) holds two register sets that the plan
puts beside its bank. The A0 set samples the read at the end of A0
(``a0_address[6:0]``, ``a0_half``, ``a0_read``, ``a0_write`` and
``a0_brick``, 11 flops), and the W set holds the write (``w_address[6:0]``,
``w_data[63:0]``, ``w_half_mask[1:0]`` and ``w_pending``, 74 flops). The
compares of the stall read both sets. No placement region holds these
registers, so the placer decides where they go. We measured where they lie in
the final layout and timed their paths at the slow corner.

The layout is that of release 1.0 (commit eacee84), whose final DEF is
identical to the one in ``build/projector``. That DEF has the sha256
b36b2f529c85...5a89, the same as in the report of the sign-off run that
``runs/signoff_paths.rst`` was written from. ``scripts/bank_registers.tcl``
was run by the layout tool with ``RESULTS_DIR=build/projector``, 4 threads,
on ``6_final.odb`` with ``6_final.spef`` at the slow corner, set up like
``scripts/stall_path.tcl``, from a working tree at commit 3b1bacb. It took
5 seconds.

Where the registers are
-----------------------

A register's distance is taken from its centre to the nearest point of its
bank's pin edge, in x plus y. The bank rows start at x 80.736 um, and a
register counts as west of its row when its centre lies west of that. The
west columns count out of 11 A0 and 74 W registers.

=========  ============  =========  ====  ============  =========  ====
Bank       A0 centroid   A0 from    A0    W centroid    W from     W
           (um)          pins (um)  west  (um)          pins (um)  west
=========  ============  =========  ====  ============  =========  ====
lane 0, 0  (72.4, 21.5)  17.7       10    (80.8, 30.6)  10.8       48
lane 0, 1  (64.1, 28.1)  37.0       11    (38.3, 27.7)  62.8       74
lane 0, 2  (71.0, 17.7)  50.8       11    (94.0, 17.8)  28.3       8
lane 0, 3  (67.6, 25.4)  66.9       11    (41.2, 26.1)  92.6       74
lane 1, 0  (53.0, 98.4)  36.1       11    (96.6, 71.5)  26.3       10
lane 1, 1  (54.6, 99.4)  46.5       11    (41.2, 89.0)  59.9       74
lane 1, 2  (45.5, 95.5)  76.3       11    (90.5, 85.5)  32.5       10
lane 1, 3  (43.7, 95.0)  90.1       11    (73.9, 94.2)  59.9       44
=========  ============  =========  ====  ============  =========  ====

Of the 680 registers, 429 lie west of their bank row and 516 outside the
row's outline. Every A0 register lies outside the rows and 87 of the 88 lie
to the west, in a cluster per bank with an rms spread of 3 to 10 um. The W
sets of banks 0 and 2 lie nearest, 11 to 33 um from their pins on average,
with centroids at x 81 to 97 um. Lane 1's bank 0 has its W set in the band
between the rows (65 of 74 outside its row). The W sets of lane 0's banks 1
and 3 and of lane 1's bank 1 lie wholly west, with centroids at x 38 to
41 um, 60 to 93 um from their pins.

Each bank's compares sit beside its registers. The worst stall path of lane 1's
bank 3 shows the whole chain, from the compare at x 51 um through lane 0's
five-input OR and the OR2 that joins the lanes to the gate's enable logic.
Six of its cells are left out here, and the last column is the arrival in
ps::

    worst stall path from u_lane1.u_bank3: 85.0 ps slack, 638.5 ps from the clock pin, 24.8 ps on nets, 158.4 um driver to load
      u_lane1.u_bank3.a0_address[5]$_DFF_P_/QN                   SDFHx2_ASAP7_75t_L       (  49.95,  94.09)   385.8
      _43761_/Y                                                  OR4x2_ASAP7_75t_SL       (  51.41,  95.72)   563.4
      _43772_/Y                                                  OAI22x1_ASAP7_75t_SL     (  63.05,  32.25)   585.6
      _43845_/Y                                                  OR5x1_ASAP7_75t_SL       (  62.79,  31.73)   638.3
      remap8315/Y                                                OR2x4_ASAP7_75t_SL       (  61.43,  39.83)   697.2
      _44743_/Y                                                  AO21x2_ASAP7_75t_L       (  73.25,  44.41)   916.0
      u_lane0.u_context.gen_context[1].u_moving_gate.u_icg/ENA   ICGx8DC_ASAP7_75t_L      ( 120.27,  46.10)   923.8

Lane 1's other banks reach the OR2 through their own OR3 (``_43846_`` at
58.46, 95.98). The OR tree and the enable logic therefore lie at x 58 to
73 um, 7 to 22 um west of the bank rows, and the OR2 that joins the lanes
lies at y 39.8 um, 19 um south of the centre line. In the netlist, lane 1's
bank 3 compare feeds lane 0's OR5 (through ``_43772_``), so that path runs
down to lane 0 at y 32 um before it reaches the OR2.

What it costs
-------------

Worst setup paths at SS, in ps. The data time runs from the launching clock
pin, and the bank pins are the address, data, mask and write enable. The read
enable (``ren_in``) carries the stall and is listed apart.

=========  ===  =============  ======  =======  ===============  ===========
Bank       Set  To bank pins,  To      Into     Stall, slack     Stall
                slack (data)   ren_in  the set  (data, nets)     length (um)
=========  ===  =============  ======  =======  ===============  ===========
lane 0, 0  A0   498.9 (320.1)  214.3   205.9    107.5 (610, 3%)  133.3
lane 0, 0  W    483.3 (336.3)  207.8   50.5     101.0 (622, 3%)  110.4
lane 0, 1  A0   546.5 (275.8)  253.3   268.5    135.4 (588, 2%)  84.0
lane 0, 1  W    496.0 (332.9)  228.9   50.2     111.0 (620, 2%)  87.1
lane 0, 2  A0   557.6 (260.4)  229.9   175.6    117.1 (605, 3%)  116.0
lane 0, 2  W    405.1 (408.7)  242.2   81.9     129.4 (591, 4%)  121.0
lane 0, 3  A0   531.8 (286.3)  276.5   193.0    126.9 (595, 3%)  102.6
lane 0, 3  W    408.2 (426.4)  274.4   66.7     131.9 (605, 3%)  95.3
lane 1, 0  A0   538.1 (280.2)  190.2   192.3    111.4 (614, 3%)  144.3
lane 1, 0  W    452.7 (361.1)  192.7   72.7     120.1 (601, 3%)  149.8
lane 1, 1  A0   549.6 (273.9)  158.1   189.6    121.7 (602, 4%)  158.5
lane 1, 1  W    412.4 (409.4)  157.4   90.0     134.9 (587, 3%)  156.3
lane 1, 2  A0   503.5 (317.8)  186.3   192.2    108.5 (615, 3%)  146.2
lane 1, 2  W    365.3 (459.4)  187.4   81.8     115.8 (605, 3%)  150.4
lane 1, 3  A0   530.8 (290.5)  130.8   191.2    85.0 (639, 4%)   158.4
lane 1, 3  W    473.3 (344.3)  153.2   88.4     101.2 (621, 4%)  165.3
=========  ===  =============  ======  =======  ===============  ===========

The distance costs the bank pins little. Their worst paths take 260 to
459 ps, against the plan's 670 ps, and keep at least 365 ps of slack. For
six of the eight W sets the worst is the half select fanning out to the 64
mask pins.

The stall paths take 587 to 639 ps from the launching clock pin, about the
plan's 620 ps, and meet with 85.0 to 135.4 ps. Every bank's worst stall path
ends at the same gate, that of lane 0's context 1, at x 120 um. Summed from
each driver pin to the next load pin in x plus y, the paths cover 84 to
165 um, but the net delays between those pins add up to only 14 to 25 ps
(2 to 4%). The rest is cell delay, which includes the load of those long nets
and which this split does not separate. The stall also sets the worst paths
into the A0 set, through the enables of ``a0_read`` and ``a0_write``, which
keep their value during a stall (175.6 to 268.5 ps).

The tightest paths of the bank units end at the W data registers. They
come from the U-stage loop (``u_base_from_w``, ``u_base`` or ``w_data``
itself, through the add and saturation to ``w_data``) and have 50.2 to
90.0 ps. Of the sign-off's 100 worst endpoints, 23 are ``w_data`` registers
(15 of the 17 in lane 0's bank 0). None of the 100 ends at an A0 register,
a bank pin or a lane's clock-gate enable, and none starts at an A0 or W
register. A move of the W registers toward the banks must therefore take
that loop along.

Not checked
-----------

Only setup at the slow corner was timed, by the layout tool's own timer. It
reads 7 to 9 ps less slack than the sign-off on the two paths compared
(stall 85.0 against 92.0 ps, ``u_lane0.u_bank0.w_data[56]`` 50.5 against
58.9 ps). Hold and the fast corner were not looked at. The release run's own
DEF is not on this machine, so its identity with the one read rests on the
record Whole sign-off runs and the hash above. The netlist is flat, so the
compares and the OR tree were found only along the worst stall path of each
bank, and the tree's other branches were not located. The bank's view is
typical only, so the figures at its pins are estimates. No placement with the
registers held beside the banks was tried.
