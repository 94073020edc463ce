Scan enable
===========

Both modes used to hold ``scan_en`` by case analysis, ``func`` at 0 and
``shift`` at 1, so neither timed the network from the port to the SE pin of
every scan flop and the test enable of every clock gate, nor the capture
edge that follows the last shift. ``sdc/shift.sdc`` now leaves ``scan_en``
free, and the port is timed like the other scan inputs, with 30% of the
10 ns period (3 ns) outside the block and a minimum delay of 0, counted from
the mean clock arrival at the registers. ``func`` still holds it at 0, and
the hand-off constraints of each mode say the same.

The network is the buffer tree that repair builds behind the port buffer,
because the layout stages leave ``scan_en`` free and time it at the
functional period. Its worst paths in the mode ``shift`` of the sign-off run of commit 83461c7, from
the sign-off's own endpoint table (``timing/shift/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Check
     - Slack
     - Endpoint
   * - setup at SS
     - +6.480 ns
     - ``u_ray_input.g_queue[0].g_entry[5].u_gate.u_icg/SE``
   * - hold at SS
     - +33.5 ps
     - ``u_lane0.gen_stage[1].gen_value_from_s.value_q[11]$_DFF_P_/SE``
   * - setup at FF
     - +6.685 ns
     - ``u_ray_input.u_head_gate.u_icg/SE``
   * - hold at FF
     - +23.2 ps
     - ``u_lane0.gen_stage[3].gen_value.value_q[28]$_DFF_P_/SE``

The check covers 11,365 endpoints (the SE pins of the 11,163 scan flops
and the test enables of the 202 clock gates) at each corner. The worst
setup of the whole mode is on this network, and 98 of the 100 worst setup
endpoints of ``shift`` in the run record Worst timing paths are SE pins.

With the case analysis gone, each reset pin also meets the scan mux in front
of its synchronizer's first stage in ``shift``, which the crossing check
wanted listed. The resets now have a second ``[[crossing]]`` entry for that
mode (scheme ``reset``).
