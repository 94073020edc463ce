Register port across both resets
================================

Release 1.7.2 repairs two faults in the configuration side of the register
port (``cfg_port``). Both gave firmware a wrong answer from legal input, and
both lay in the handshake state machine on ``cfg_clk``. This record gives
the cases, the cause, the repair and the runs that judged it.

Cases
-----

The testbench's ``resets`` run gained two sweeps (interface specification,
section Resets):

* A write of 1 to ``CONTROL`` is raised while ``rst_n`` is asserted and
  held across a configuration reset inside the compute reset, at six
  offsets of the configuration reset. ``CONTROL`` must read 1 afterwards.
* A read of ``STATUS`` is acknowledged just before a configuration reset,
  and the master drops its request at one of ten cycles after the reset.
  ``cfg_ack`` must not rise while ``cfg_req`` is low, and the next read of
  ``ID`` must return ``0x50520102``.

On the RTL of release 1.7.1 the run failed (``make sim TEST=resets``)::

    ERROR: tb/projector_tb.sv:199: CONTROL written during a compute reset and held across a configuration reset (delay 0): register 04 reads 00000000, expected 00000001
    ...
    ERROR: tb/projector_tb.sv:199: cfg_ack rose with no access open
    BENCH FAIL: 6 errors

Five of the six offsets lost the write, and one drop cycle raised
``cfg_ack`` for a request that was already low.

Cause
-----

* The configuration reset cleared ``port_state`` and ``transfer_request``
  whether or not the compute side had taken the access. With ``cfg_rst_n``
  alone the running compute side captures the request within the
  ``cfg_clk`` cycle that ``transfer_request`` stays high, which hid the
  fault. With ``rst_n`` also asserted the compute side never captured it.
  ``armed`` had been cleared when the request was taken, so after the
  reset the held request was answered from the read data register as a
  replay, with the previous read's data, and a write was lost.
* The replay decision read ``request_sample``, which is ``cfg_req`` as
  sampled at the edge before. At the first edge at which ``cfg_req`` was
  low the port still answered it, and ``armed`` learned of the low request
  one edge late for the same reason, so the next request could be taken
  as the replay.

Repair
------

* During the configuration reset the port keeps an access that it has
  passed and that is not yet acknowledged (``PORT_REQUEST`` with
  ``transfer_request`` high) while ``cfg_req`` stays high, and completes it
  after the reset when the compute side's acknowledge comes back. A low
  ``cfg_req`` during the reset withdraws it. At power-up ``cfg_req`` is held
  low through both resets, so the state is known after them.
* The replay decision and ``armed`` read ``cfg_req`` at the edge itself.
  ``cfg_req`` thus also reaches the handshake flags through a few gates,
  inside its 4 ns period.
* Two assertions follow the new rules: ``transfer_request`` falls only on
  an acknowledge, or on a withdrawal during the reset, and ``cfg_ack``
  rises only where ``cfg_req`` was high at the edge before. On the
  ``resets`` run, each assertion failed with the old behaviour put back in
  a copy of the RTL (the old replay decision, and no access kept across
  the reset), and both pass on the repaired RTL.

A master that drops its request during the configuration reset while the
compute side is in reset and has not taken the access loses that access.
The design cannot tell that case from power-up, where ``cfg_req`` is low
and the state is unknown, so the interface specification states it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - RTL of 1.7.1
     - RTL of 1.7.2
   * - ``make sim TEST=resets``
     - BENCH FAIL, 6 errors
     - BENCH PASS
   * - sign-off ``bench`` (12 runs)
     - not run with the new testbench
     - 16 of 16 items, pending row removed
   * - sign-off ``mutants``
     - 2 of 2 items (release 1.7.1, earlier testbench)
     - 2 of 2 items, the same two survivors
   * - ``make -f tests/mutants.mk check-mutants``
     - 13 of 13 killed (release 1.7.1, earlier testbench)
     - 13 of 13 killed, five patches moved by 13 lines
   * - synthesized netlist
     - sha256 314588d3..., 39,057 cells
     - sha256 6b3ffb22..., 38,914 cells

The sign-off figures of the RTL of 1.7.2 come from ``make bench``
(``--only lock,design,bench,coverage,mutants``) and from the whole sign-off
of each slot (run record Release 1.7.2). The surviving mutants are those of
run record Whole sign-off runs: a compute reset that leaves the input's skid
register set, and ``reset_last`` stuck at 0 in the replay decision, which
moves the replayed acknowledge one cycle earlier, when the read data
register already holds the access's data. With the repair the replay
answers only a request that was acknowledged before the reset, so the
second survivor stays equivalent within the interface.

The new netlist differs throughout, not only in the port: the synthesis
reorders and renames its cells, so both slots are laid out again (run
records Tall slot of release 1.7.2 and Release 1.7.2).
