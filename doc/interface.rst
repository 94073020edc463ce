Projector engine interface
==========================

The projector engine is driven on four streams and a register port. Ray
descriptors and segment sums use AXI4-Stream on the west edge, the brick
load and unload streams use AXI4-Stream on the north edge, and the register
port is a four-phase request and acknowledge handshake on the south edge.
Every stream and the register file are in the ``clk`` domain. The register
port's pins are in the ``cfg_clk`` domain.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - compute clock, 943 ps (833 ps in the 1.2 GHz grade)
   * - ``rst_n``
     - in
     -
     - compute reset, active low, asynchronous at the pin
   * - ``cfg_clk``
     - in
     -
     - configuration clock, 4 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     -
     - configuration reset, active low, asynchronous at the pin
   * - ``ray_tdata[127:0]``, ``ray_tvalid``
     - in
     - ``clk``
     - ray descriptors
   * - ``ray_tready``
     - out
     - ``clk``
     -
   * - ``sum_tdata[63:0]``, ``sum_tvalid``
     - out
     - ``clk``
     - forward segment sums
   * - ``sum_tready``
     - in
     - ``clk``
     -
   * - ``brick_in_tdata[127:0]``, ``brick_in_tvalid``, ``brick_in_tlast``
     - in
     - ``clk``
     - brick load beats
   * - ``brick_in_tready``
     - out
     - ``clk``
     -
   * - ``brick_out_tdata[127:0]``, ``brick_out_tvalid``, ``brick_out_tlast``
     - out
     - ``clk``
     - brick unload beats
   * - ``brick_out_tready``
     - in
     - ``clk``
     -
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - register request, byte address
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - register acknowledge and read data
   * - ``scan_en``
     - in
     - both
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - both
     - 16 scan chains

Every output of the ``clk`` domain comes from a register, except that the
valid and ready outputs are also forced low while the synchronized compute
reset is asserted (see Resets). ``cfg_ack`` and ``cfg_rdata`` come from
``cfg_clk`` registers and are forced low while the synchronized
configuration reset is asserted.

Ray descriptors
---------------

A descriptor is one 128-bit beat on ``ray_*``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``u0``
     - entry u coordinate, signed 8.16
   * - 47:24
     - ``v0``
     - entry v coordinate, signed 8.16
   * - 65:48
     - ``du``
     - u increment per plane, signed 2.16
   * - 83:66
     - ``dv``
     - v increment per plane, signed 2.16
   * - 87:84
     - ``w0``
     - first plane of the lane brick, 0 to 15
   * - 92:88
     - ``count``
     - step count, 0 to 16
   * - 93
     - ``lane``
     - lane that owns the segment
   * - 94
     - ``mode``
     - 0 forward projection, 1 backprojection
   * - 95
     -
     - reserved, ignored
   * - 127:96
     - ``value``
     - backprojection value, signed 32-bit; in forward mode bits 103:96 are the tag
       and bits 127:104 are ignored

The engine sign-extends ``u0``, ``v0``, ``du`` and ``dv`` to signed 16.16.
Step ``k`` of a segment lies at ``u = u0 + k*du``, ``v = v0 + k*dv`` on plane
``w0 + k``. The segment has ``min(count, 16 - w0)`` steps, so steps past
plane 15 are dropped and a count above 16 is clipped the same way. The
bilinear footprint of a step is the voxels ``(iu, iv)``, ``(iu+1, iv)``,
``(iu, iv+1)`` and ``(iu+1, iv+1)`` of plane ``w``, where ``iu`` and ``iv``
are the integer parts (``u >>> 16``). A footprint voxel with a coordinate
outside 0 to 7 contributes nothing and is not written. Its weights are

* ``fu = u[15:4]``, ``fv = v[15:4]``, ``gu = 4096 - fu``, ``gv = 4096 - fv``
* ``w00 = (gu*gv) >> 12`` for ``(iu, iv)``, ``w10 = (fu*gv) >> 12`` for
  ``(iu+1, iv)``, ``w01 = (gu*fv) >> 12`` for ``(iu, iv+1)`` and
  ``w11 = (fu*fv) >> 12`` for ``(iu+1, iv+1)``

Forward mode returns the exact sum over the steps of ``weight * voxel`` for
every footprint voxel inside the brick. Backprojection adds
``(value * weight + 2048) >>> 12`` to each footprint voxel inside the brick
and saturates the voxel at the signed 32-bit limits. A count of zero returns
a zero sum in forward mode and writes nothing in backprojection.

Segment sums
------------

Each forward descriptor returns one beat on ``sum_*``:
``sum_tdata[55:0]`` is the signed sum and ``sum_tdata[63:56]`` the tag.
Sums leave in completion order, which is not the order in which the
descriptors were accepted. When both lanes complete a segment in the same
cycle, lane 0's sum leaves first. A sum is never lost under back-pressure:
the engine stalls while the sum FIFO has fewer than four free entries.
Backprojection returns nothing on ``sum_*``.

Brick layout and streams
------------------------

Lane 0 holds planes 0 to 15 of the engine brick and lane 1 planes 16 to 31,
each as planes 0 to 15 of its own. A voxel ``(u, v, w)`` of a lane lies in
bank ``2*(v & 1) + (u & 1)`` of that lane (banks 0 to 3 for lane 0, 4 to 7
for lane 1) at word ``((w >> 1)*4 + (v >> 1))*4 + (u >> 1)``, in bits 31:0
for an even plane and 63:32 for an odd plane.

A brick is 512 beats. Beat ``((lane*8 + p)*8 + v)*4 + up`` carries, in bits
63:0, the word of bank ``2*(v & 1)`` that holds ``u = 2*up`` on planes
``2p`` and ``2p+1``, and in bits 127:64 the word of bank ``2*(v & 1) + 1``
that holds ``u = 2*up + 1``. So u pairs run fastest, then v, then plane
pairs, lane 0 first. ``tlast`` is set on beat 511 and on no other beat.

A load is started by the LOAD command and an unload by the UNLOAD command.
``brick_in_tready`` is high only while a load runs or its tail is being
discarded, and ``brick_out_tvalid`` only while an unload runs.

Register port
-------------

The master places ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` and raises
``cfg_req``. The port raises ``cfg_ack`` once the access is done, with the
read data on ``cfg_rdata``. The master drops ``cfg_req`` and the port then
drops ``cfg_ack``. The master must hold address, direction and write data
stable while ``cfg_req`` is high, and must not raise ``cfg_req`` again until
``cfg_ack`` is low. ``cfg_rdata`` is valid while ``cfg_ack`` is high after a
read. An access takes at most eight ``cfg_clk`` cycles from request to
acknowledge when no reset intervenes.

Registers are 32 bits wide at byte addresses that are a multiple of four.
``cfg_addr[1:0]`` is ignored. Reserved addresses read as zero and ignore
writes, and so do read-only registers. Bits that the table does not name
read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - ``0x5052_01NN``, where ``NN`` is the number of ray contexts per lane
   * - 0x04
     - ``CONTROL``
     - RW
     - bit 0 ``HALT``: while set, no descriptor is accepted. Reset 0
   * - 0x08
     - ``COMMAND``
     - WO
     - 1 LOAD, 2 UNLOAD, 3 ABORT, 4 CLEAR_COUNTERS. Reads as zero
   * - 0x0C
     - ``STATUS``
     - RO
     - bit 0 ``IDLE``, bit 1 ``LOAD``, bit 2 ``UNLOAD``, bit 3 ``DISCARD``,
       bit 4 ``WAITING``, bit 5 ``MODE``
   * - 0x10
     - ``STEPS``
     - RO
     - steps issued by both lanes, wrapping
   * - 0x14
     - ``STALLS``
     - RO
     - cycles in which the engine stalled, wrapping
   * - 0x18
     - ``SEGMENTS``
     - RO
     - segments completed by both lanes, wrapping
   * - 0x1C
     - ``ERRORS``
     - RW1C
     - bit 0 ``BUSY_COMMAND``, bit 1 ``BAD_COMMAND``, bit 2 ``FRAMING``,
       bit 3 ``SATURATED``

Status bits (each bit follows the event that changes it within four
``clk`` cycles):

* ``IDLE``: no descriptor is held in the input, the lane queues, a context or
  any pipeline stage, the last bank write has been done, the sum FIFO and the
  sum output register are empty, and no load, unload or discard runs.
* ``LOAD`` and ``UNLOAD``: the command has been taken and is waiting or
  running. ``WAITING`` is set while it waits for accepted descriptors to
  finish. ``LOAD`` clears when the load's discard starts. ``UNLOAD`` stays
  set until an aborted unload's closing beat is taken.
* ``DISCARD``: an aborted load is discarding the rest of its packet.
* ``MODE``: the mode of the last descriptor passed to a lane (1
  backprojection). It reads 0 after ``rst_n`` until a descriptor passes to a
  lane.

Error bits are sticky and are cleared by writing 1:

* ``BUSY_COMMAND``: LOAD or UNLOAD was written while a load, an unload or a
  discard was waiting or running. The command is ignored.
* ``BAD_COMMAND``: a code other than 1 to 4 was written to ``COMMAND``. It
  is ignored.
* ``FRAMING``: a load beat carried ``tlast`` before beat 511, or beat 511
  came without it.
* ``SATURATED``: a backprojection update in either lane wrote a clamped
  voxel, that is, the 33-bit total of the old voxel and the rounded product
  lay outside the signed 32-bit range and the limit was written. An update
  that lands exactly on a limit does not set it, and neither do brick
  loads or forward steps. Firmware reads it to learn that the brick is no
  longer the exact transpose of the forward projection.

The latency of ``SATURATED`` is one cycle of ``clk``. A register access
acts on the compute side at one clock edge, where the read data register
loads or the write takes effect. That edge is the fourth ``clk`` edge after
the second ``cfg_clk`` edge at which ``cfg_req`` is high, or the fifth where
the request's synchronizer resolves late. If a bank's write register takes a
clamped word at edge n, every read that acts at edge n+1 or later returns
the bit set, until it is cleared. For firmware, bit 3 covers every update
that was written before ``STATUS`` reads ``IDLE``. A write of 1 that acts
at edge n, the edge at which the clamped word is taken, does not remove
that clamp, and the bit reads as set after it. A write of 1 that acts at
edge n+1 or later clears it.

``STEPS`` counts real steps (the clipped counts of the accepted
descriptors), ``SEGMENTS`` counts descriptors whose last step has left the
pipeline, including zero-count ones, and ``STALLS`` counts cycles with the
stall asserted. CLEAR_COUNTERS sets all three to zero.

Ordering rules
--------------

The outcome of every case in which two requests meet on one address or
resource is fixed below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Backprojection updates of one voxel from segments in flight
     - Applied in issue order. Without saturation the result does not depend
       on the order. Where saturation is reached and the updates differ in
       sign, the result depends on the issue order, which follows the
       round-robin issue of the lane and is not part of this interface.
   * - Forward segment accepted after a backprojection segment
     - The forward segment sees every update of every backprojection segment
       accepted before it. A descriptor whose mode differs from the mode of
       any descriptor still queued, held by a context or in flight (up to
       the bank write) waits at the head of the input until both lanes are
       empty. The input's skid register may take one more descriptor before
       ``ray_tready`` falls.
   * - Backprojection segment accepted after a forward segment
     - The forward sum does not include the later updates, by the same rule.
   * - Sums of segments in flight
     - Returned in completion order, lane 0 first within a cycle. The tag
       identifies the segment.
   * - LOAD or UNLOAD with descriptors accepted
     - Every descriptor accepted before the command, including those in the
       input register and the lane queues, is completed on the old brick
       first. From the cycle after the command is taken, ``ray_tready`` is
       low. The load or unload starts once the engine holds no descriptor
       and no step is in flight, and ``ray_tready`` rises again when it ends.
       An aborted load ends when its discard starts, and an aborted unload
       when its closing beat is taken.
   * - LOAD or UNLOAD while one is waiting, running or discarding
     - Ignored, with ``BUSY_COMMAND`` set.
   * - ABORT while a command waits
     - The command is dropped and descriptors are accepted again.
   * - ABORT during a load
     - The load stops. Unless the last beat taken carried ``tlast``, the
       port goes on taking beats and drops them up to and including the
       next beat with ``tlast`` (``DISCARD`` is set). Banks keep the beats
       written before the abort. A second ABORT ends the discard at once.
   * - ABORT during an unload
     - A beat already offered stays offered until it is taken. Then, unless
       that beat carried ``tlast``, one more beat of zeros with ``tlast`` set
       closes the packet. An unload aborted before its first beat sends that
       zero beat alone.
   * - ABORT with nothing waiting or running
     - No effect.
   * - Load beat with early or missing ``tlast``
     - An early ``tlast`` ends the load with that beat, which is written. If
       beat 511 lacks ``tlast``, the load ends and the rest of the packet is
       discarded as
       after an abort. Both set ``FRAMING``.
   * - Register write and a counter event in the same cycle
     - CLEAR_COUNTERS wins over the increment of that cycle.
   * - Write of 1 to an error bit in the cycle it is set again
     - The bit stays set.

Resets
------

``rst_n`` and ``cfg_rst_n`` are synchronized in their own domains by two
flip-flops. Each reset takes effect two cycles of its clock after the pin
falls and ends two cycles after it rises. Every control flip-flop resets
synchronously. Wide data registers behind a valid bit have no reset, nor do
the synchronizer stages, the compute side's copies of the register address
and write data, and its read data register. The configuration side's sample
of ``cfg_req`` and its flag that ``cfg_req`` has been seen low since the
last request was taken are not reset either. The flag is set by every low
sample of ``cfg_req``, during a reset too, and cleared when a request is
taken. At power-up both resets must be asserted for at least eight
``cfg_clk`` cycles with ``cfg_req`` low.

While the synchronized compute reset is asserted:

* ``ray_tready``, ``brick_in_tready``, ``sum_tvalid`` and
  ``brick_out_tvalid`` are low, so no stream accepts or presents a
  transfer.
* Every context, queue, pipeline stage, FIFO, counter, command and the
  ``CONTROL`` and ``ERRORS`` registers return to their reset values
  (``SATURATED`` included). Bank
  contents are kept, but a backprojection in flight leaves them partly
  updated. A load or unload in flight ends without ``tlast``, so the DMA must
  be reset with the engine.
* The register port starts no access. An access that the configuration side
  has passed to the compute side, and whose acknowledge had not come back
  when the reset was asserted, is performed after the reset ends, on the
  registers as reset, and acknowledged then. An access that the compute
  side performed just before the reset may be performed once more after
  it. ``rst_n`` must stay asserted for at least eight ``cfg_clk`` cycles,
  which lets an acknowledge already in flight reach the configuration side
  before the compute side can start again.

While the synchronized configuration reset is asserted:

* ``cfg_ack`` is low and ``cfg_rdata`` is zero. The port takes no request.
* The registers keep their values. ``SATURATED`` stays set until a write of
  1 or ``rst_n`` clears it.
* The compute side and the streams run on. An access that had been passed
  to the compute side before the reset is completed there exactly once.
  The configuration side keeps passing it while ``cfg_req`` stays high, and
  acknowledges it after the reset, once the compute side's acknowledge has
  come back. A low sample of ``cfg_req`` during the reset withdraws it, so
  that at power-up, with ``cfg_req`` low, no access is left passed.
* After the reset, a request with ``cfg_req`` high is taken as new if
  ``cfg_req`` was seen low at any time since the last request was taken,
  including samples during the reset. Otherwise it is the request that was
  taken before the reset, and it is acknowledged, with the read data of that
  access, without being performed again. So a master that restarts with its
  request held low may start an access in the first cycle after
  ``cfg_rst_n`` rises, and a master that holds its request across the reset
  gets one acknowledge for it.

``cfg_rst_n`` must stay asserted for at least two ``cfg_clk`` cycles.

Where the two resets overlap, the rules of both hold. An access withdrawn
while the compute side is in reset and has not taken it is not performed.

Scan
----

In scan shift mode ``scan_en`` is held at 1 and both clocks run at 10 ns.
Each of the 16 chains holds flip-flops of one clock domain only. Chains
are stitched after the clock tree, and their order is given in the
implementation's reports. Clock gates pass the clock while ``scan_en`` is
high.
