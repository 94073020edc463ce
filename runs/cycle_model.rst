Cycle model of issue, refill and the shared stall
=================================================

We modelled the engine's issue behaviour cycle by cycle to set ``CONTEXTS``, the refill policy and the lane queue depth before the issue and bank pipeline RTL is fixed. The model is ``model/cycle_model.py`` (Python 3.11, standard library, one thread). It takes the sustained workload from ``model/workload.py``, from which the workload test cases are also generated, so the model and the testbench run the same descriptors.

What the model covers
---------------------

Both lanes are modelled together behind one descriptor input:

- one descriptor accepted per cycle into a two-entry skid buffer, steered into its lane queue of ``QUEUE_DEPTH`` entries, with a descriptor whose queue is full holding the input for both lanes
- ``CONTEXTS`` ray contexts per lane, round-robin issue of one step per lane per cycle over the active contexts, and refill of a free context in the cycle after its last issue, either lowest free slot first ("slot") or strictly in rotation ("rotation")
- the stages I, S, A0, R, D, M1, M2, U and W, with a read sampled as the step leaves A0 and its write sampled in W six cycles later
- the distance-six compare per bank, and one stall for both lanes that freezes I through U and lets only W complete

The compare is per word by default (``--hazard word``). The specification stalls a read that meets a same-cycle write to its word, because the SRAM does not define a read of a word that is being written through the mask, even when the mask leaves the other half word alone. ``--hazard half`` compares per half word for comparison only. Forwarding stays per half word and is taken to cover every other read-modify-write distance, so it costs no cycles in the model.

In backprojection every footprint voxel inside the lane brick is read and written, and a voxel outside 0 to 7 is neither. Forward mode writes nothing, so it never stalls. The input keeps filling the queues during a stall, because ``ray_input`` sits ahead of the frozen stages, but no context is refilled.

The model has no timing, no brick port, no register port, no mode change and no back-pressure on ``sum_*`` (the sink is always ready). Forward cycles run from the first accepted descriptor to the cycle after the last step leaves U, and backprojection cycles to the last write in W.

Besides the sustained workload, every run reports two figures that the sustained workload cannot show:

- the parallel view, 16 times back to back (8 by 8 rays along v at one voxel per plane, ``du`` 0, crossing plane 16 at v = 0.5 to 7.5, so that a ray in row k has k steps in lane 0 and 9 - k in lane 1, 576 steps a view)
- each lane of a backprojection run alone, doubled, which is what a one-lane model would predict

The workload capped the first run
---------------------------------

The first sweep ran on the first definition of the sustained workload, in which every ray entered the engine brick at one of planes 0 to 7. With increments of up to one voxel per plane most rays left the 8 by 8 brick before plane 16, so lane 0 got 1,024 of the 1,153 segments and 6,541 of the 7,668 steps, and lane 1 only 129 segments and 1,127 steps. Lane 0 alone needs at least 6,541 cycles, so no configuration could exceed 7668 / 6541 = 1.172 steps per cycle in either mode. Every configuration of that sweep gave 1.13 to 1.17 forward, and the targets of 1.9 and 1.5 could not be shown. We count this run as failed.

We changed the workload definition instead of the engine. Ray r of view k now passes its reference point (``u_c``, ``v_c``), computed as the old entry point was, at reference plane c = (5r + 3k) mod 32, and runs through all 32 planes. Each lane keeps the run of steps from the first to the last plane whose footprint touches the brick. The new workload has 1,405 segments and 11,552 steps, with 5,778 steps in lane 0 and 5,774 in lane 1, so the imbalance caps the engine at 11552 / 5778 = 1.999.

The first run used the half-word compare, which was then the default. At four contexts, slot order and 10 entries, ``python3 model/cycle_model.py --contexts 4 --depth 10`` gave the first column then, and the same command with ``--hazard half`` and without it gives the other two now:

=========================  ===============  ===============  ===============
figure                     first workload   new workload     new workload
                           (half word)      (half word)      (word)
=========================  ===============  ===============  ===============
sustained forward          1.170            1.995            1.995
sustained backprojection   1.152 (102)      1.984 (32)       1.920 (226)
parallel view forward      1.963            1.963            1.963
parallel view backproj.    1.819 (374)      1.819 (374)      1.742 (596)
=========================  ===============  ===============  ===============

Stall cycles are in parentheses. The first workload no longer exists in the repository, so its column is taken from the first run's output and cannot be regenerated.

Sweep on the new workload
-------------------------

The sweep covers ``CONTEXTS`` 2, 3, 4, 5, 6 and 8, both policies and depths 2, 4, 8, 10, 16 and 24. It was run with::

    python3 model/cycle_model.py --sweep
    python3 model/cycle_model.py --sweep --hazard half

The first takes 30 s and the second 24 s. The columns are the sustained forward and backprojection figures for both lanes, the sustained backprojection stall cycles, the forward and backprojection figures of the repeated parallel view, and each lane of the sustained backprojection run alone, doubled. The rows below are those that decide, with the compare per word.

========  ========  =====  =======  ========  ======  ========  =======  =======  =======
contexts  policy    depth  forward  backproj  stalls  parallel  parback  lane0x2  lane1x2
========  ========  =====  =======  ========  ======  ========  =======  =======  =======
2         slot      2      1.899    1.889     31      1.478     1.395    1.995    1.994
2         slot      8      1.995    1.992     9       1.835     1.722    1.995    1.994
2         slot      10     1.995    1.992     9       1.962     1.902    1.995    1.994
2         rotation  10     1.951    1.950     1       1.953     1.883    1.951    1.952
3         slot      8      1.995    1.994     3       1.858     1.735    1.995    1.996
3         slot      10     1.995    1.994     3       1.963     1.894    1.995    1.996
3         rotation  10     1.970    1.965     13      1.956     1.851    1.967    1.974
4         slot      2      1.940    1.903     115     1.521     1.384    1.964    1.951
4         slot      8      1.995    1.922     221     1.897     1.541    1.964    1.951
4         slot      10     1.995    1.920     226     1.963     1.742    1.964    1.951
4         slot      16     1.995    1.920     226     1.976     1.869    1.964    1.951
4         rotation  10     1.981    1.909     219     1.957     1.916    1.971    1.921
5         slot      10     1.995    1.942     158     1.963     1.362    1.967    1.971
6         slot      10     1.995    1.165     4126    1.964     1.176    1.365    1.365
8         slot      10     1.995    1.902     285     1.965     1.773    1.928    1.965
========  ========  =====  =======  ========  ======  ========  =======  =======  =======

Forward figures do not depend on the compare. With the compare per half word, slot order and 10 entries, the backprojection figures are:

========  ==================  ==================
contexts  sustained backproj  parallel backproj
========  ==================  ==================
2         1.993 (5)           1.920 (103)
3         1.995 (1)           1.938 (59)
4         1.984 (32)          1.819 (374)
5         1.977 (52)          1.424
6         1.994 (4)           1.895
========  ==================  ==================

On the sustained workload the word compare costs two and three contexts 0.001 and four contexts 0.064. On the parallel view it costs 0.018 to 0.077. Six contexts collapse with it (1.165, 4,126 stalls), because each ray then meets its own next step at distance six, and that step is in the same word on every second plane.

Queue depth sets the parallel-view figure. Single runs with ``--depth 9`` give 1.894, 1.924 and 1.946 forward for two, three and four contexts, and ``--depth 10`` gives 1.962 to 1.963 for all three.

Decision
--------

We chose slot-order refill and a lane queue of 10 entries, and first kept ``CONTEXTS`` at the planned 4. The count was then set to 2 by the routed cell count (see the run record Number of ray contexts). This is the cheapest configuration that meets 1.9 forward on both the sustained workload and the repeated parallel view, and 1.5 in backprojection on both, with margin:

- Depth 10 is the smallest that keeps the repeated parallel view above 1.9 for two, three and four contexts. Depth 8 gives 1.897 at four contexts and depth 9 gives 1.894 at two. Depth 10 costs eight entries of 126 bits per lane more than the two planned, about 2 x 8 x 126 = 2,016 flip-flops for the engine.
- Slot order gives the better sustained figures at two to four contexts. Strict rotation costs two contexts 0.044 forward, because a short segment leaves the next descriptor waiting for one particular slot. Rotation is better only on the parallel view in backprojection at four contexts (1.916 against 1.742), where both are well above 1.5.
- Four contexts is the planned count and meets both targets (1.995 and 1.963 forward, 1.920 and 1.742 in backprojection). Two and three contexts meet them too, with more margin in backprojection, so the count can still move within 2 to 4 once the first synthesis gives the cell count of a context. Five contexts fall to 1.362 on the parallel view in backprojection, six collapse as above, and eight cost more without gain.

The figures at slot order and 10 entries with the word compare, from ``python3 model/cycle_model.py --contexts N``:

========  =================  ==============  ================  ==============
contexts  sustained forward  sustained back  parallel forward  parallel back
========  =================  ==============  ================  ==============
2         1.995              1.992 (9)       1.962             1.902 (150)
3         1.995              1.994 (3)       1.963             1.894 (169)
4         1.995              1.920 (226)     1.963             1.742 (596)
========  =================  ==============  ================  ==============

Stall cycles are in parentheses. The default run prints the two figures that the specification's targets are written against:

.. code-block:: text

   FIGURE forward_steps_per_cycle 1.9952
   FIGURE backprojection_steps_per_cycle 1.9202

The single parallel view, not repeated, takes 370 cycles at four contexts (1.557), and 410 cycles (1.405) with two queue entries (``--depth 2``).

Shared stall against one lane alone
-----------------------------------

A one-lane model overstates backprojection, because the stall is shared. Each lane run alone sees only its own collisions and never waits for the other lane. Together, a collision in either lane stops both, and when the input holds for the other lane's full queue, a lane runs with fewer active contexts and refills out of step, which changes the distances between neighbouring rays. From the same single runs, with both lanes together and each lane alone, doubled:

========  ==============  ==================  =============  ==================
contexts  sustained both  sustained alone x2  parallel both  parallel alone x2
========  ==============  ==================  =============  ==================
2         1.992 (9)       1.995, 1.994        1.902 (150)    1.995, 1.995
3         1.994 (3)       1.995, 1.996        1.894 (169)    1.994, 1.981
4         1.920 (226)     1.964, 1.951        1.742 (596)    1.995, 1.995
========  ==============  ==================  =============  ==================

At four contexts the one-lane figure is 0.031 too high on the sustained workload and 0.253 too high on the parallel view, where each lane alone has no stalls at all.

Distance-six pairs
------------------

With every context active, context a issues at cycle t and context (a + 6) mod ``CONTEXTS`` at t + 6. ``python3 model/cycle_model.py --pairs`` gives:

- two contexts: 0-0 and 1-1, the same ray three steps later, so always another word
- three contexts: 0-0, 1-1 and 2-2, the same ray two steps later, again always another word
- four contexts: 0-2, 1-3, 2-0 and 3-1, rays two slots apart, which can share a word

The few stalls at two and three contexts come from cycles in which not every context is active, while a context waits for refill or its queue is empty.

Check
-----

``python3 model/cycle_model.py --check`` runs the sustained and the repeated parallel-view workloads in backprojection and fails if any read is sampled in the same cycle as a write to its word, whatever the compare. It also fails if the parallel view does not split into k and 9 - k steps. It passes at the default configuration (four contexts, slot order, 10 entries, word compare) and with ``--contexts 2`` and ``--contexts 3``.

With the stall disabled it fails as it should::

    $ python3 model/cycle_model.py --check --no-stall
    FAIL sustained backprojection has 226 reads sampled beside a write of their word, first in cycle 755
    FAIL parallel view backprojection has 662 reads sampled beside a write of their word, first in cycle 48

It also fails with ``--hazard half`` (194 and 293 such reads), which is the case the word compare exists for.

Commands
--------

Every figure above comes from one of these, run from the top of the checkout::

    python3 model/cycle_model.py --sweep
    python3 model/cycle_model.py --sweep --hazard half
    python3 model/cycle_model.py --contexts 2
    python3 model/cycle_model.py --contexts 3
    python3 model/cycle_model.py --contexts 4
    python3 model/cycle_model.py --contexts N --hazard half
    python3 model/cycle_model.py --contexts N --depth 9
    python3 model/cycle_model.py --contexts 4 --depth 2
    python3 model/cycle_model.py --pairs
    python3 model/cycle_model.py --check
    python3 model/cycle_model.py --check --contexts 2
    python3 model/cycle_model.py --check --contexts 3
    python3 model/cycle_model.py --check --no-stall
    python3 model/cycle_model.py --check --hazard half

Not checked
-----------

- The model has not been compared with RTL, which does not exist yet.
- The forward end point (one cycle after U) and the input's full flag, which blocks a push even when the queue is popped in the same cycle, are assumptions of the model.
- Forwarding is not modelled. The model assumes it covers every read-modify-write other than the distance-six case.
- The first run's figures cannot be regenerated, because its workload definition has been replaced.
- ``CONTEXTS`` stays open within 2 to 4 until the first synthesis reports the cell count of a context.

The RTL against the model
-------------------------

The testbench's ``slanted`` run sends the slanted view four times back to
back and reads 1.855 forward steps per cycle, where the parallel-view column
above (16 views) reads 1.962. A probe copy of the RTL and the bench, with
the number of views as an option, gave the same figures as the model at two
contexts and ten entries for every length: 1.528 and 1.532 for one view,
1.855 and 1.857 for four, 1.962 and 1.962 for sixteen. Over the four-view
run the lane that issues and the lane that takes a descriptor agree with the
model in every cycle. Once started, the view runs at 2.0 steps per cycle;
the lower figures of short runs come from about 90 cycles of start and
drain, most of them while lane 0 waits for its first descriptors of row 1.
The one difference is that the RTL registers ``ray_tready``, so it accepts
most descriptors a cycle after the model would, which moves no push, take
or issue here. The probe copies were not kept.
