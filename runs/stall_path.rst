Stall path on the routed layout
===============================

The stall is the one signal that has to cross the whole block within a
cycle: it is decided from the distance-six compares of the banks and reaches
every frozen stage's clock gate in both lanes. In the layout of release 1.0
the compares lie west of the bank rows, and the worst stall path of every
bank ends at the same context gate at x 120 um (run record Bank registers). We timed it on the final database of each layout, at
the slow corner with its extracted parasitics (``scripts/stall_path.tcl``, run by the layout tool
with ``RESULTS_DIR=build/projector``), over the 154 clock-gate enables in the
lanes.

On the layout of commit 1d80637 the worst path ran from lane 1's bank 1
write-address register to the gate of a lane 0 context at the far side of
the block, with 107.3 ps of slack.
Two hold buffers (70 ps) sat on the write address at the start of the path.
Hold repair had put them at the register's output, ahead of the one
inverter that feeds both the bank's address pin, which needs 50 ps of hold,
and the distance compares.

The ECO now moves such a chain behind the inverter and onto the bank pin
alone (``flow/hold_branches.tcl``, see the run record Hold cells). On the
final layout of commit 83461c7 the worst path starts at lane 1's bank 3
A0 address and has no hold cell on it::

    Startpoint: u_lane1.u_bank3.a0_address[5]$_DFF_P_
    Endpoint: u_lane0.u_context.gen_context[1].u_moving_gate.u_icg
      285.3 ^ u_lane1.u_bank3.a0_address[5]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
      385.8 ^ u_lane1.u_bank3.a0_address[5]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
      452.3 v _43755_/Y (INVx1_ASAP7_75t_SL)
      638.3 v _43845_/Y (OR5x1_ASAP7_75t_SL)
      916.0 ^ _44743_/Y (AO21x2_ASAP7_75t_L)
      923.8 ^ u_lane0.u_context.gen_context[1].u_moving_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
     1008.7   data required time
       85.0   slack (MET)

From the clock pin of the compare register to the gate's enable the path
takes 639 ps, against the plan's budget of about 620 ps for logic and wire.
It meets with 85 ps to spare because the context gate is clocked
later than the bank registers and the gate's own setup is counted in the
required time. Of the 3,161 hold cells of this layout, 4 sit on paths with
less than 100 ps of setup slack (the worst 75.4 ps), none of them on the
stall.

Only the slow corner was timed here. The path is also covered by the
sign-off's ``slack`` check at every corner, which passed.
