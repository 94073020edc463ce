Projector engine design review
==============================

The architecture was reviewed before any design work, and the plan was
reviewed again once written. Each time the reviewers had no part in the
document and were given only the requirements and the document itself. Each
reviewer hunted one kind of failure, such as ordinary operation, limits and
errors, or budgets, and worked concrete cases through the design step by
step. A finding counts
only with a failing case. Each finding below led to a fix in the plan or
the interface specification, and no target was relaxed. High marks wrong
data, a hang or a missed target, medium a fault with a narrower reach, and
low a wrong figure or definition.

Findings O, L and B come from the review of the architecture. Findings P1 to
P6 come from the review of the plan. Findings S1 to S5 come from the review
of the definition of the 1.2 GHz speed grade (833 ps), which hunted faults
against the budgets and at the limits. Findings R1 to R5 come from the review
of the recovery release (1.2), which looked for targets that contradict each
other or the held ones, that are derived wrongly, that a move a physical
designer would reject could meet, or whose checks cannot fail. Findings E1 to
E5 come from the review of the ECO-ready base layers (1.3), which looked for
requirements that contradict each other or the held targets, spares that a
metal-only change could not use, a headroom figure that a trick could meet,
and checks that cannot fail or cannot run. Findings F1 to F5 come from the
review of the saturation status change (1.4), which read its definition
against the requirements, the plan, the records of release 1.3, the RTL of
the register port and bank pipe, the ECO stage and the sign-off tool's
notes, and ran no flow. Findings G1 to G5 come from the review of the first
definition of the next full-layer spin (1.5), which read it against the
requirements, the plan, the records of releases 1.3 and 1.4, the floorplan
check, the spare and equivalence scripts and the sign-off tool's notes, and
ran no flow. That definition also shrank the outline by 10%. Findings H1 to
H5 come from the review of the first definition of the derivative for a tall
slot (1.6), which read it against the requirements, the plan, the records of
release 1.5, the flow's settings, region, pin and spare scripts, the
floorplan and top-level checks, the ECO make file, the RTL of the context
and queue units, the macro and technology LEFs and the sign-off tool's
notes, and ran no flow. Findings I1 to I5, in the last section, come from the
review of the pin freeze (1.7).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Rays A and B share a voxel and B reads five cycles behind A. A stall
       while B is in R lets A write while B waits, so B reaches U outside the
       forwarding window and overwrites A's update.
     - high
     - A stall freezes I through U in both lanes and only W completes, so
       distances never change.
     - ``hazards``, ``random``
   * - O2
     - Segment A's last step issues at cycle t and reaches U at t + 7, but
       its context issues the next segment's first step at t + 4. A's last
       product lands in the cleared accumulator under the new tag, or the
       slot idles and forward throughput falls to 1.88.
     - high
     - Each step carries its context, tag or value, mode and first and last
       flags. U clears and reads out the accumulator, and a context is
       refilled in the cycle after its last issue.
     - ``extremes`` (short segments with distinct tags), ``workload``
   * - O3
     - With contexts refilled as they free, rays 4 to 7 land in contexts 2,
       0, 1 and 3, and rays 4 and 5 meet at distance six on every even
       plane. That is 48 stalls in 256 cycles, about 1.45 steps per cycle.
     - high
     - The meeting rule is stated in the plan, the workload varies the entry
       planes, and the cycle model sets the refill policy and ``CONTEXTS``.
     - run record Cycle model, ``hazards``, ``workload``
   * - O4
     - A backprojection segment and a forward segment with the same geometry
       run one cycle apart. The forward voxel enters the multiplier before
       the update exists, so the sum mixes old and new voxels.
     - medium
     - Modes do not mix in the pipeline (as L2), so forward reads need no
       forwarding.
     - ``ordering``
   * - O5
     - Backprojection returns nothing on ``sum_*``, so a figure measured to
       the last result has no end point.
     - low
     - Backprojection cycles end at the last bank write, which
       ``STATUS.IDLE`` shows.
     - ``workload``
   * - L1
     - In backprojection a step at distance five is held in R while D to W
       advance. It reaches U a cycle late, misses its forwarded update, and
       each further stall cycle can turn distance five into a new
       distance-six collision.
     - high
     - A stall freezes I through U in both lanes, so steps in flight keep
       their distances.
     - ``hazards`` (distance-six stalls with updates at distances one to
       five in flight)
   * - L2
     - A backprojection segment over planes 0 to 15 is followed by a forward
       segment through the same column from plane 8. The forward segment
       reads planes 8 to 15 before they are written.
     - high
     - A descriptor whose mode differs waits until both lanes are empty.
     - ``ordering``, ``random``
   * - L3
     - ``cfg_rst_n`` is asserted while a LOAD request crosses. The load
       starts, the acknowledge is lost, and the held request is taken again
       after the reset, so a second load waits for beats that never come.
     - medium
     - After a reset the port takes a request as new only if it has seen
       ``cfg_req`` low. A command during a load or unload sets
       ``BUSY_COMMAND``, and ABORT ends either one.
     - ``resets``, ``brick``
   * - L4
     - ``rst_n`` is asserted just after a status read is answered and clears
       the read data before the acknowledge reaches the host, which then
       reads zeros or mixed bits.
     - medium
     - The read data register and the compute-side copies of address and
       data have no reset, and ``rst_n`` lasts long enough for an
       acknowledge in flight to arrive.
     - ``resets``
   * - L5
     - A load taken just after a backprojection descriptor is overwritten by
       that segment's writes, and a beat and a W-stage write can meet on one
       write port.
     - low
     - LOAD and UNLOAD wait for an empty engine, and no context is filled
       once either is taken.
     - ``ordering``, ``brick``
   * - B1
     - With contexts refilled out of raster order, rays that share a column
       meet at distance six every round. A one-lane model gave 400 stall
       cycles in 1,600 steps, 1.33 steps per cycle, and stalls that shifted
       distances cascaded.
     - high
     - Stalls keep distances (L1), free contexts are refilled in slot order,
       and the cycle model sets the issue policy and ``CONTEXTS`` before the
       pipeline RTL is fixed.
     - run record Cycle model, ``workload``
   * - B2
     - The macro's Liberty view charges 1.345 pJ on each edge of both
       clocks, about 5.8 mW a macro with free clocks. With the sign-off's
       3 mW each, eight macros draw 71 mW against the 24 mW planned.
     - medium
     - Each bank's clocks are gated by its enables, and the grid is sized for
       the macros' real current.
     - the sign-off power and IR runs in the run records Power grid and Whole sign-off runs
   * - B3
     - Stages D to W ran on the free clock, leaving about 2,900 of 7,800
       flops ungated, 64% against the 85% target.
     - medium
     - Stages D to U and the W data register are gated by the stall with
       the rest of the pipeline.
     - gated-flop script, on the synthesized and final netlists
   * - B4
     - The stall path was given 750 ps. After uncertainty, skew, clock to
       output, the gate's enable setup and the earlier clock at the gates it
       has about 620 ps.
     - low
     - The budget is restated, the compares and the OR sit beside the A0
       and W registers, and each clock gate sits at its register group.
     - the run record Stall path, and the sign-off ``slack`` check
   * - P1
     - All contexts are busy and two more segments wait in each lane queue
       when UNLOAD is taken. The queued segments, and any in the input
       register, miss the unloaded brick and run on the next one, and in
       forward mode they return sums of the wrong brick.
     - high
     - LOAD and UNLOAD stop acceptance, and every descriptor already
       accepted, in the input register and the lane queues, completes on the
       old brick before the command starts.
     - ``ordering``
   * - P2
     - The master raises ``cfg_req`` while ``rst_n`` alone is asserted.
       After the reset the port waits to see ``cfg_req`` low and the master
       holds it until ``cfg_ack``, so both wait forever. The same happens
       to a request whose acknowledge ``rst_n`` clears before it crosses,
       and to an access in the first cycle after ``cfg_rst_n`` ends.
     - high
     - The port keeps an armed flag (``cfg_req`` seen low since the last
       request was taken) that has no reset and also samples during the
       configuration reset. After that reset a held request that was already
       taken is acknowledged without being performed again. An access cut
       by ``rst_n`` is performed after the reset on the registers as reset.
     - ``resets``
   * - P3
     - A one-step backprojection segment in I at cycle 0 is in W at cycle 8.
       A forward segment reaching the input at cycle 2 finds no busy
       context, issues at cycle 3 and reads at cycle 5, so its sum uses the
       old voxel.
     - high
     - The mode barrier waits for every context, queue and pipeline stage of
       both lanes through the bank write, not only for busy contexts.
     - ``ordering`` (a one-step backprojection, then a forward segment through the same voxel 0 to 6 cycles later)
   * - P4
     - LOAD is aborted after 100 of 512 beats while the DMA offers beat 101,
       and the next load takes the 412 old beats first. An aborted unload
       that drops an offered beat breaks the stream protocol, and without
       ``tlast`` the DMA joins the next unload to the same packet.
     - medium
     - An aborted load discards beats through ``tlast``, and a second ABORT
       ends the discard. An aborted unload keeps an offered beat until it is
       taken, then closes the packet with a zero beat carrying ``tlast``.
     - ``brick``
   * - P5
     - On a view with ``du`` 0 and ``dv`` one voxel per plane, 8 by 8 rays
       cross plane 16. Lane 1's blocked descriptor stops lane 0 about seven
       rays ahead, and a view takes about 381 cycles (1.5 steps per cycle),
       under 1.8 back to back.
     - medium
     - The lane queues hold 10 entries, the depth that the two-lane cycle
       model found for the slanted view. The view then runs at 2.0 steps
       per cycle once started. The testbench repeats it four times and
       reads 1.855, against 1.857 from the model for the same four views,
       because each run pays about 90 cycles to start and drain. Sixteen
       views give 1.962 in both.
     - ``slanted`` run of the testbench, and the run record Cycle model
   * - P6
     - A one-lane model overstates backprojection throughput because the
       stall is shared. A 25% stall rate per lane gives 1.6 steps per cycle
       for two independent lanes but 1.39 when either lane's hazard stalls
       both.
     - medium
     - The cycle model covers both lanes with the shared stall and the
       common input, and the 1.5 target applies to the combined figure.
     - run record Cycle model
   * - S1
     - A register added in R or D makes read-to-writeback seven cycles
       against the six that the requirements fix, and with two contexts a
       write then meets the other context's read instead of its own step
       three planes on. Splitting U makes the back-to-back loop two cycles.
     - high
     - New stages may go only ahead of the read at the end of A0, and between
       the read and the write work may only move within the six stages. The
       833 ps grade closed without any change to the RTL, so both loops are
       those of 1.0.
     - ``hazards`` and ``workload`` runs of the testbench and the cycle
       model's check, on the RTL of the 833 ps grade
   * - S2
     - The locked clock limit is a ceiling of 943 ps and the sign-off's target
       comes from ``design.json``, so a grade that closes only at 870 ps with
       its constraints and target set there would pass.
     - high
     - The sign-off configuration holds a goal on ``period_ns`` of at most
       0.833.
     - sign-off ``goals``
   * - S3
     - The release bars allow nothing open, so a listed miss of 833 ps gives
       SIGNOFF FAIL rather than OPEN with the release bars.
     - high
     - With a listed miss, the grade is done when ``make signoff`` without the
       release bars gives SIGNOFF OPEN with only those rows and the README
       says that it is not signed off at 833 ps.
     - the clean-checkout run that the README names for the grade
   * - S4
     - The die is fixed by the chip and 1.0 started at 52.66%, so about 3%
       more synthesized cell area leaves the floorplan check's band of 52%
       plus or minus 2 and fails CI.
     - medium
     - The outline and the starting utilization both stand. The floorplan
       takes the 1.0 outline from the flow's settings, and growth beyond the
       band is a listed miss with its figure, never a larger outline or a
       wider band.
     - floorplan check in CI, sign-off ``goals``
   * - S5
     - With absolute budgets every port path loses 110 ps. On the 1.0 views
       sums came to about -17 ps and the brick streams to -7 and -4 ps,
       worse by the views' optimism.
     - medium
     - The brick port's handshake and count registers and the reset
       synchronizer that gates two of its outputs are held in a region at
       the middle of the north edge, and the port figures are taken from the
       block's own timing.
     - sign-off ``slack`` on the ports, the top-level read of the 833 ps
       views
   * - R1
     - A target of 300 scan-link hold cells rests on a cause that the records
       rule out. The chains already run from the latest clock leaf to the
       earliest, and about 1,500 links between leaves within 5 ps still need
       one delay cell each. A hold margin of 0 in place of 5 ps would reach
       the count without recovering anything.
     - high
     - No hold-cell target. The classes are reported with their causes, the
       repair margins and the delay cells stay at 1.1's values, and a change
       of the stitch is judged by shift-mode hold at FF, wire and power.
     - the hold-cell table by class in the run record Hold cells, and the
       sign-off's shift-mode hold
   * - R2
     - Lowering the layer adjustments (M2 0.30, M3 0.20) or the bank edge
       blockages clears the overflow on the same placement and leaves
       detailed routing the same congestion. The baselines mixed units, and
       the ECO's incremental route had no stop.
     - high
     - The adjustments and blockages stay at 1.1's values. Detailed routing's
       first iteration found M6 over the banks more crowded than M6 elsewhere,
       so nothing was relaxed. The baselines are restated in tracks after the
       repair, and both the route stage and the ECO stop on overflow.
     - the route stage and the ECO (each stop seen once on an overflowing
       layout), and the run record Power recovery and clean global route
   * - R3
     - The candidate RTL changes were quoted without a record, and two of
       them add flops. The tree's total as two rows adds about 88 flops and
       weights as carry-save rows about 168, whose area and clock power eat
       into what they free.
     - medium
     - Area is reported, not targeted, and an RTL change is weighed in a
       synthesis trial before it is taken. The radix-4 weight recode was
       tried: 2.1% less cell area and 72 more flops, but more switching in
       the multipliers, so the workload power did not fall and the change
       was not taken.
     - the run record Power recovery and clean global route, power by group
       for each attempt
   * - R4
     - The floorplan check's balance rule read the chains of the placement,
       which the clock tree stage replaces, so final chains of 600 and 880
       flops passed every check.
     - medium
     - The chain rules are applied to the final layout too, and the check is
       seen failing on a stitch with chains of 598 and 879 flops.
     - ``check-floorplan-final`` and its negative case, in ``make signoff``
   * - R5
     - A surviving mutant that leaves the bar met fails nothing, so a pending
       row for it would have to go, and one that breaks the bar fails the
       release outside the job's fallback.
     - low
     - The bars are met with the locked testbench, a change that breaks one
       is withdrawn, and a new survivor is named with its reason in the run
       record and the README. No RTL change was taken, so the survivors are
       those of 1.1.
     - the sign-off's ``mutants`` check on the release run
   * - E1
     - A spare flop cannot be both untouched and on the chains. Stitched
       between two flops, its scan input and output are links that cross
       clock leaves and take delay cells; the tree stage's hold repair
       buffers them, a dont_touch flop stops the tree builder, and the tree
       stage's removal of dead buffers deletes any spare gate with no load.
     - high
     - Separate rules. Spare gates are tied, have open outputs and are
       dont_touch and FIRM from creation, and the dead-buffer removal skips
       spares. Spare flops are sinks of the tree behind a clock gate whose
       enable is tied low, on the chains, with D tied; they and their gate
       are left free for the tree builder and held after the tree stage.
       Delay cells on their links are a class of their own. A script
       compares every spare between placement and the final layout.
     - ``check-spares`` and ``check-spares-negative`` in ``make signoff``;
       the hold-cell table by class (29 spare-scan cells)
   * - E2
     - The rehearsal's sign-off left out what a metal change breaks. The
       router moves neighbouring wires and clock trunks whatever their
       status, the frozen clock-tree item compares cells, places and sinks
       only, nothing bounds insertion or skew, and nothing held the power
       layers.
     - high
     - The rehearsal runs every group, decks and goals included, with the
       project's clock-tree and final floorplan checks on the patched
       layout. The ECO stage reports the nets whose wires moved, by class,
       and errors if any shape on V7 to M9 changed, and the ECO
       configuration freezes V7, M8, V8 and M9.
     - the run record Metal-only ECO rehearsal
   * - E3
     - A headroom probe on the tree stage's database can be gamed: the
       route stage's repair moves overflow both ways, and moving the tree
       stage's hold repair into the route stage, or raising the flow's own
       adjustments to the probe's values, would clear it with no margin.
     - high
     - The probe is a fresh global route of the final layout's netlist and
       placement at the flow's own adjustments plus 0.05, read from the
       flow's files, and the repair stays in the stages where 1.2 runs it.
     - ``make headroom-probe`` in ``make signoff``: 123 tracks on 1.2, 0 on
       1.3; run record Spare cells and routing headroom
   * - E4
     - The spare sizing contradicted itself and the library: seven regions
       at 40 gates and 4 flops need 280 gates and 28 flops where the total
       gave 80 and 8, groups of 8 flops leave points 47 um from a spare
       flop, and the ASAP7 libraries have no 2:1 mux.
     - medium
     - Sizing per point and per region: a group holds 23 gates and 2 flops,
       every point has a group within the bound and every region two
       groups, 744 cells (1.54%) in all. An AO22 with an inverter stands for
       a mux.
     - the plan's section Spare cells; ``scripts/spare_sites.py``, seen
       failing with group c3r0 removed
   * - E5
     - The ECO stage's refusals could never fire: a patch of connections
       names no cell to move, while a floating spare input, a second driver
       or a tie net into logic passed; cells could move through the stage's
       own placement and filler commands; nothing ran the rebuild or its
       hash check.
     - medium
     - The stage runs no placement, legalization, filler or resizing
       command and checks every instance after routing. It refuses an
       undriven pin, a second driver, a tie net on a functional pin and a
       clock, scan or supply net, each seen once. The rehearsal starts from
       a clean checkout whose base DEF is checked by hash, and that check is
       seen failing on a base with one spare moved. ``allow`` lists nothing
       for the spares, since the structure check reports nothing for them.
     - ``check-metal-eco-negative`` and ``check-eco-base-negative`` in
       ``make signoff``; the run record Metal-only ECO rehearsal
   * - F1
     - The open equivalence row covers the whole item ``equiv:registers``,
       so a patch that leaves lane 1's flags out of the OR differs only in a
       next state inside that open item and gets the same SIGNOFF OPEN as
       the right patch. The row's stand-in, ``make equiv``, reads the placed
       netlist, which never holds the patch.
     - high
     - The wrong patch is aimed at the sign-off's ``rtl`` check and the
       gate-level bench as two faults of the release configuration. The run
       record quotes ``points.txt`` of ``equiv`` and ``rtl`` and shows that
       only unused spare flops are listed there, and the row's stand-in is
       restated for the ECO layout.
     - faults ``eco_lane1_flags_rtl`` and ``eco_lane1_flags_gatesim`` in
       ``signoff/projector.toml``; run record Saturation status
   * - F2
     - The base and the new RTL's builds shared one folder: in a clean
       checkout of 1.4 the ECO stage built a whole 1.4 layout and then
       failed the base hash, and the synthesis for ``files.synth`` or a
       full-layer build would rewrite the files that ``frozen.start`` and
       the spare and probe checks read.
     - high
     - The base is built in ``build/base`` from release 1.3's committed
       files, taken from the repository by commit, and the 1.4 synthesis,
       the ECO layout and a full-layer build have folders of their own.
       Each check reads the folder that it judges.
     - ``make signoff`` from a clean checkout (release run); the base hash
       check and its negative case
   * - F3
     - Forward steps and brick beats leave the adder holding the last
       update's total, so a flag loaded on every W load from the overflow
       sets the bit again after a clamp and a clear, yet passes a brick
       load or forward run started from reset.
     - medium
     - The flag follows the update that W takes (no brick write). The
       forward and brick-load cases run after a backprojection whose last
       update in every bank clamped, with the bit cleared first, one ending
       on a distance-one step, and a mutant sets the flag on brick writes.
     - bench run ``saturation``; ``make check-mutants``
   * - F4
     - Each spare group has one clock gate for its two flops, so per-bank
       flags with per-bank enables cannot share a group, and an enable
       shared across two banks would load one bank's flag on the other's
       writes. (This row said at release 1.4 that the library has no
       tie-high cell; it has TIEHIx1, which holds the unused gates' enables
       from release 1.7.1, finding J1.)
     - medium
     - Flops that share a gate share a functional enable in the RTL, else
       each takes a group: each flag has a group of its own. The spares left
       after the change count a flop behind a driven gate as used.
     - the plan's section Saturation status; ``make check-spares`` on the
       ECO layout (spares left)
   * - F5
     - Neither W's cycle nor the compute-side access is visible at the
       ports, and a read's sample moves with the phase of the 4 ns clock,
       so extra cycles of latency pass every port-level case. "Reset" did
       not say which reset.
     - low
     - The latency is stated against the compute-side access, and for
       firmware as covering every update written before ``STATUS`` reads
       ``IDLE``, and RTL assertions check it with the clear window.
       ``rst_n`` clears the bit and ``cfg_rst_n`` alone leaves it, with a
       case for each.
     - assertions in ``bank_pipe`` and ``cfg_port``; bench run
       ``saturation``; latency mutants in ``make check-mutants``
   * - G1
     - A 10% smaller outline (140.400 by 112.320 um, core 14,720 um2) starts
       the 1.4 netlist's 8,681 um2 of cells at 59%, 59.5% with spares,
       against the 52% starting utilization that the requirements fix and
       that the floorplan check holds to 2 points. The smallest die inside
       that band recovers only about 2% of area.
     - high
     - The outline stays the block's slot, 148.176 by 118.530 um at 52%
       and 1.25 to 1, and the spin recovers no area by shrinking it.
     - ``make check-floorplan`` and its negative cases, unchanged
   * - G2
     - The bank footprints with their halos and the core margins do not
       shrink with the die, so a smaller outline loses 13.6% of its free
       area and asks about 7.6% more wire per unit area, more than the
       6.25% that the probe at plus 0.05 leaves on M4 to M7. Release 1.3
       already missed by 2 tracks at plus 0.10.
     - high
     - With the outline kept, the first global route and the probe at plus
       0.05 stay bars on the same outline, and the probe at plus 0.10 is
       recorded.
     - the route stage's stop on overflow; ``make headroom-probe`` and
       ``make headroom-wide`` in ``make signoff``
   * - G3
     - "Every scan output timed" had no check that could fail. The
       full-layer 1.4 build left four scan outputs unconstrained behind
       spare flops and still reached OPEN, because the sign-off reports
       unconstrained endpoints as one item per mode under the tool row,
       the chain walk rejected only a chain ending on a synchronizer's
       first stage, and the spare shift check times scan inputs only.
     - medium
     - The final stitch moves spare flops off the chain ends, the final
       chain walk fails on a chain whose last flop is a spare, and the run
       record lists every unconstrained endpoint of the sign-off's report
       and traces each to the unused spare flop before it.
     - ``make check-floorplan-final-negative`` (a chain made to end on a
       spare); run record Release 1.5
   * - G4
     - The equivalence job already edits its copy of the netlist. A fix that
       also dropped ``cfg_rdata`` or left the unpaired registers free would
       pass on the 1.5 netlist, while one gate changed in a lane multiplier
       still ended not equivalent, so "pass, and fail on one changed gate"
       would hold with ``cfg_rdata[1]`` never proved.
     - medium
     - The passing log shows every register paired and only the scan
       outputs left out. The negative cases change one gate in the fan-in
       of ``cfg_rdata[1]`` and one in the next-state logic of a register
       that had no partner before the fix.
     - ``make equiv-final`` and ``make check-equiv-final-negative``; run
       record Equivalence of the final netlist
   * - G5
     - No figure bounded the functional hold cells and ``make hold-cells``
       only reports, so 1,290 or 1,500 of them with a stated cause would
       count as done. Useful skew on this flow adds buffers on leaf clock
       nets, and a tighter skew bound raised the tree stage's hold cells
       from 1,424 to 1,687 before.
     - low
     - At most 764 functional hold cells on the final layout (1.2's count
       at the same period), with skew buffers counted in the class and the
       hold margins unchanged. A miss is a pending row with its figure and
       cause.
     - the hold cell report by class in the run record Release 1.5
   * - H1
     - The wide slot's spare grid (6 columns by 4 rows) on the tall core
       (about 114.4 by 143.9 um) leaves a point of the south edge near
       (94, 2.2) 32.4 um from every kind. A 4 by 6 grid meets the bound but
       has no column 4, so the main line's rehearsal patch is refused. The
       ECO make file keyed its base to the main line's folder, so the base
       hash negative case on a derivative would hash the main line's DEF.
     - high
     - The spare grid is a setting of the slot (4 by 6 on the tall slot,
       derived in the plan). The derivative has its own base folder, hash
       file, rehearsal patch on its own spares, ECO folder, ECO sign-off
       configuration and record rows.
     - ``make SLOT=tall check-spares`` and its negative; ``make SLOT=tall
       check-eco-base-negative`` on the derivative's base; the derivative's
       rehearsal sign-off with ``[frozen]`` (run record Metal-only ECO
       rehearsal)
   * - H2
     - The brick port's control region was placed from half the die width
       and the core top, so on the tall die it would stand at the north
       edge, 49 to 190 um from the brick pins on the east edge, and that
       region carries the main line's worst path (``brick_out_tready`` to
       the buffer count, +18.8 ps).
     - medium
     - Placement regions are settings of the slot: the tall slot's region
       stands at the east edge on the centre line, beside the brick pins.
       The main line's region and final DEF stay unchanged.
     - the brick port path on the derivative against +18.8 ps (run record
       Release 1.6); the main line's final DEF hash
   * - H3
     - ``desc_take`` is combinational from the stall in the contexts into
       the queue pointers. With the queues at the south edge, lane 1's
       contexts in the north would send a take that depends on the stall
       60 to 90 um away, and the netlist must stay the main line's.
     - medium
     - The plan names the crossing and its budget (an ordinary stage's
       700 ps); the stall-path report times each lane's queue endpoints on
       both slots. A miss would be a pending row with its figure and cause.
     - ``make SLOT=tall stall-path`` (run record Release 1.6)
   * - H4
     - The floorplan and top-level checks took the pin regions from the
       settings that the pin placer reads, and the ratio target was fixed
       at 1.25, so on the derivative they would compare a layout with the
       list that made it, and a tall layout against the wide regions fails
       whatever it is.
     - medium
     - Each slot's targets (ratio, size, edges and spans) are written into
       the checks (``scripts/slot_targets.tcl``). On the derivative's
       layout a ``cfg_wdata`` pin moved into the scan span, a brick pin
       moved to the south edge and a tall settings file at 1.25 to 1 are
       rejected, and CI runs the derivative's floorplan and its check.
     - ``make SLOT=tall check-floorplan-negative``; ``make ci-flow-tall``
   * - H5
     - Both hand-offs declare cell ``projector``, one 148.176 by 118.530 um
       and one 118.530 by 148.230 um with pins on other edges, so a top
       level reading one folder keeps one of them silently.
     - low
     - The derivative's views sit in ``handoff/tall/``; the integration
       notes give its size and sign-off report path; the top-level check
       asserts the slot's size.
     - ``make SLOT=tall check-toplevel-negative`` (the main line's LEF
       rejected) and ``make check-toplevel-negative`` (the tall LEF
       rejected)

Pin freeze (release 1.7)
------------------------

The review of release 1.7 looked for checks that compare a layout with its
own input or output, margins that the new placement can lose, checks that
cannot fail, and what the short README must still carry.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Both pin checks compared a layout with its own input or output. A
       map row edited by one track is placed as written and passes a check
       that reads the same map. The abstract in ``handoff/`` is written
       again by every build, so a moved pin becomes the released one with
       the next views. CI builds no abstract, and the abstracts carry
       ``VDD`` and ``VSS`` as M9 straps, which a rule of one row a port
       rejects.
     - high
     - The released abstracts stay committed unchanged as the pin
       references. The map is generated from the reference for the signal
       ports only, and again in CI. The floorplan and view checks hold
       every built pin to the reference, never to the map or the last
       views.
     - ``make check-pin-map`` and ``check-pin-map-negative``; item
       ``pin_reference`` of the floorplan check, with the pin moved in a
       DEF copy and the map without a row in ``check-floorplan-negative``;
       ``make check-view-pins`` and ``check-view-pins-negative``
   * - I2
     - The tall slot's functional hold cells (760 of 764) and workload power
       (84.59 of 84.6 mW) stood as known limits with margins of 4 cells and
       0.01 mW, although a release is done only when every bar is met.
       Fixed pins change the placement and the clock tree that both follow.
     - high
     - Both are bars like the rest. A miss is closed at its cause, for
       example by deriving the leaf clusters again, and only after three
       different well-founded attempts is it listed in a pending row
       narrowed to the slot.
     - ``make check-hold-cells`` and the sign-off's ``goals`` on both final
       layouts: 269 and 189 functional hold cells, 84.41 and 84.38 mW, no
       row listed (run records Hold cells and Power in release 1.7)
   * - I3
     - The same-netlist check hashed the wide slot's netlist against itself,
       so in that slot it could not fail.
     - medium
     - Each slot's synthesized netlist is compared with a committed sha256
       (314588d3...), and a netlist with one gate renamed must fail in each
       slot.
     - ``make check-same-netlist`` and its negative in both slots, in
       ``make signoff`` and CI
   * - I4
     - "No clock wire moved" in the ECO rehearsal had no bar. ``[frozen]``
       compares the clock tree's cells, places and sinks and the layers V7
       to M9, while the clock nets route on M4 to M7, where the router can
       move clock trunks.
     - medium
     - The stage's count of rerouted clock nets is a bar: a change to the
       wires of any clock net stops the stage, and a negative case makes it
       stop.
     - the rehearsal on each new base; ``check-eco-clock-negative``
   * - I5
     - A README cut short could drop the known limits (the bank model's
       estimates, the surviving mutants, the ``tool:`` rows with their
       stand-ins, and that the block is not signed off while they stand),
       the pointer to the tool layer, and the commits and rebuild commands
       of the releases, among them that 1.4 needs the history back to the
       1.3 base and that ``--release`` refuses open rows.
     - low
     - The README keeps these limits, the pointer to ``tools/README.rst``
       and a table of the releases with commit, contents and rebuild
       command. The notes of each release are in the release notes.
     - the README as landed

Hand-off corrections (release 1.7.1)
------------------------------------

The review of release 1.7 as a top level's integration team reads it found
one open row that was the design's, a stand-in check that covered less than
its row, and figures that had moved without a traced cause.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - With the spare group's clock gate enable on a tie-low cell and
       ``scan_en`` held at 0, the gate's latch stays low, so the spare flop
       never clocks in the functional mode and the scan input after it has
       no launch: a miss of the design, listed as a ``tool:`` row. The plan
       said that the library has no tie-high cell; it has TIEHIx1.
     - high
     - The first attempt ties each spare group's enable and its flops' data
       inputs to a TIEHIx1. The power goal stays a bar, both slots become
       new bases, a functional-mode row may stand only after three
       recorded attempts, and the plan's sentence is corrected (plan,
       sections Spare cells and Saturation status).
     - The sign-off's ``constrained`` item passes in both modes in both
       slots (19 of 19) with ``goals`` 5 of 5 (84.06 and 84.29 mW) on the
       new layouts, and ``equiv`` 6 of 6, so the first attempt closed both
       rows and no row is listed (run record Release 1.7.1)
   * - J2
     - The shift-mode stand-in timed 12 links where the sign-off listed 13:
       it followed only cells named as hold cells and skipped a link that
       it could not follow.
     - high
     - While a shift-mode row stands, its stand-in must follow any buffer,
       inverter or delay cell, fail on a link it cannot follow and time the
       spares' own scan inputs.
     - No row stands: with the spares clocked in both modes the sign-off
       times every spare link itself, and the stand-in
       (``check-spare-shift``) was retired with its row
   * - J3
     - The flow files are shared by both slots and in each stage's key, so
       a fix in one of them rebuilds the other slot as well.
     - medium
     - A shared fix goes into both slots' new layouts, or enters as a slot
       setting whose other value gives that slot's layout by hash.
     - The wide slot's final DEF stayed at cf8d79cf... when the tall slot's
       routing corridor entered the shared files, and the tall slot's flow
       with no corridor and its pins in the first placement gave the same
       DEF (1b004bea...) with the place stage's files of 1.7 and of 1.7.1
       (run record Wide slot of release 1.7 against release 1.5, section
       Fixes in release 1.7.1); the base hash files and the release run
   * - J4
     - A row over one mode's endpoint item would hide any other
       unconstrained endpoint of that mode.
     - medium
     - While such a row stands, ``make signoff`` traces each listed
       endpoint to an unused spare and fails on any other.
     - No row stands: the ``constrained`` item passes, so any unconstrained
       endpoint fails the sign-off itself
   * - J5
     - The evidence asked for a shift-mode row (lines showing the spares
       unclocked) may not exist in the sign-off's reports.
     - risk
     - The record quotes what exists: the shift constraints, the endpoint
       list and the missing scan inputs.
     - No shift-mode row stands, so no such evidence is needed
