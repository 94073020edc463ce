Stall path on the routed layout
===============================

The stall is the one signal that has to cross the whole block within a
cycle: it is decided from the distance-six compares beside the banks at the
east end and reaches every frozen stage's clock gate, the context gates at
the west end included. We timed it on the final database of the
clean-checkout build behind the whole sign-off run, at the slow corner with
its extracted parasitics (``scripts/stall_path.tcl``, run by the layout tool
with ``RESULTS_DIR=build/projector``), over the 154 clock-gate enables in the
lanes.

The worst path runs from lane 1's bank 1 write-address register to the gate
of a lane 0 context at the far side of the block::

    Startpoint: u_lane1.u_bank1.w_address[0]$_DFF_P_
    Endpoint: u_lane0.u_context.gen_context[1].u_moving_gate.u_icg
      285.4 ^ u_lane1.u_bank1.w_address[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
      365.0 v u_lane1.u_bank1.w_address[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
      404.3 v hold6119/Y (BUFx4_ASAP7_75t_L)
      435.1 v hold6120/Y (BUFx4_ASAP7_75t_L)
      686.6 v _43847_/Y (OR2x6_ASAP7_75t_SL)      (fanout 13)
      735.0 v rebuffer3384/Y (INVx6_ASAP7_75t_L)  (fanout 13)
      902.8 ^ u_lane0.u_context.gen_context[1].u_moving_gate.u_icg/ENA
     1010.1   data required time
      107.3   slack (MET)

From the clock pin of the compare register to the gate's enable the path
takes 617 ps, against the plan's budget of about 620 ps for logic and wire.
It meets with 107 ps to spare because the gates at the west end are clocked
about 25 ps later than the bank registers and the gate's own setup is
counted in the required time. Two hold buffers (70 ps) sit on the write
address at the start of the path. They come from hold repair on the same
register's other, short paths, and they are the first thing to take back if
this path ever binds.

Only the slow corner was timed here. The path is also covered by the
sign-off's ``slack`` check at every corner, which passed.
