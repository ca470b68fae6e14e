Design review
=============

The plan was reviewed against the requirements before design work started. The review worked concrete cases through
it step by step and recomputed its budgets, and it kept only faults that it could show with a failing case. The plan
was then fixed for each of them. Later changes to the architecture are reviewed the same way.

Findings
--------

Testbench runs are named by their plusargs. Every testbench run below passed in the sign-off command's bench check at
commit 296acb5 (15 of 15 items, CI run of that commit), and again in the final sign-off run named in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Decode streams four-uop groups and dispatch is always ready. An input queue of two entries whose ready needs two
       free entries drops ready after each transfer, and the unit renames one group every second cycle (2.0 uops per
       cycle against 3.8).
     - high
     - The ready flop is high when at most one entry is held after the push and pop of the edge, with the pop taken
       from the allocate loop. ``commit_ready`` follows the same rule.
     - ``+test=workload`` (``uops_per_cycle`` at least 3.8) and ``+test=back_to_back`` (one thread at one group per
       cycle). Passed: 4.0 uops per cycle, and one group every cycle on one thread.
   * - R2
     - With one input queue for both threads, the controller cuts thread 0's load cap below its occupancy. Thread 0's
       group with a load waits at the head, and the priority thread 1 renames nothing behind it.
     - high
     - Separate input queues and ``decode_ready[1:0]``. Stage R picks a head that can allocate, round robin when both
       can.
     - ``+test=caps``: thread 0 capped out while thread 1 streams, thread 1's rate unchanged. Passed.
   * - R3
     - With one pre-picked tag per bank, 64 committed mappings can fill one integer bank (40 to 56 tags) or two FP
       banks (32 tags each). A group with four destinations then takes a stale, still-mapped tag or waits for a bank
       that is never refilled. Headroom also overstates the free tags when the caps add up to more than the pool.
     - high
     - A pick queue of four tags per class, refilled each cycle from any bank with free tags. A group needs enough
       valid picks as well as headroom.
     - ``+test=bank``: one bank drained through architectural mappings, then four-destination groups. The reference
       model fails the run if a tag is mapped twice. Passed. A gate-level run from one random start still showed a
       one-cycle wait when a bank ran empty, so the bank order now turns past every offer taken.
   * - R4
     - A flush drops groups that stage R has already charged (output queue full, ``dispatch_ready`` low). Their issue,
       load and store counts would only come back through ``release_*``, which the core never sends for a group it
       did not take, and the thread's load count stays at its cap.
     - high
     - A dropped group returns its issue, load and store counts at once. The interface defines which groups count as
       taken.
     - ``+test=flush``: flush with a full output queue and ``dispatch_ready`` low, all occupancies back to zero after
       the drain. Passed.
   * - R5
     - A thread flush arrives while the other thread walks. With commit and walk alternating on the one history-buffer
       read port, two queued commits of the flushing thread finish at ``f + 3`` or later, and the map is loaded five
       to six cycles after the pins, against four.
     - high
     - The flushing thread's queued commits take the read port ahead of any walk, and the map loads the retirement
       map's next state.
     - ``+test=contention``: thread flush with two queued commits during a walk of the other thread, restore latency at
       most 4. Passed (3 cycles in the workload run).
   * - R6
     - In one cycle ``release_*`` resolves checkpoint 7 while a flush names the older checkpoint 3, which squashes 7.
       Checkpoint 7 is freed twice, the counter wraps, or a later release frees a checkpoint that now belongs to the
       other thread.
     - high
     - Each checkpoint keeps a valid bit, its owner thread and its row. A release or squash counts only for a valid
       checkpoint of that thread, and only once.
     - ``+test=flush``: release and an older flush in the same cycle and one cycle apart, checkpoint counts equal to
       the reference model's. Passed.
   * - R7
     - Error injection flips a tag bit in checkpoint 5. A flush restores from it, parity fails, but the map is written
       anyway. The thread reads a tag that the other thread owns, and its next commit frees that tag while it is still
       mapped.
     - high
     - On a parity error the map is not written. The thread waits until the branch's row has committed and restores
       from the retirement map, and ``config_parity_error`` is raised and the error counted. A history-buffer row
       with bad parity frees nothing and is counted.
     - ``+test=parity``: results correct after the error, flag and counters read back. Passed.
   * - R8
     - With ``rst_n`` registered once, each ready drops one edge after reset is sampled. A transfer accepted at that
       edge is lost while the logic behind the port is in reset.
     - medium
     - Ready flops and queue valid bits take ``rst_n`` from the pin. A transfer at the edge that samples reset is
       discarded, and the interface says so.
     - ``+test=reset``: reset in mid-traffic on each port, and a transfer in the first cycle after reset. Passed.
   * - R9
     - The outline is fixed from the synthesized netlist with plain flops (0.2916 um2). Swapping about 7,000 flops to
       scan flops (0.3645 um2) adds about 510 um2 and moves utilization from 48.2% to 51.0%, off the frozen value.
     - medium
     - The outline is sized with each flop at its scan flop's area.
     - Floorplan check script in CI on the placed design: 47.95% at the floorplan with every flop at its scan flop's
       area (run 006).
   * - R10
     - Four stacks of checkpoint macros, two on each side of the map. The outer stacks' pins face the backs of the
       inner stacks, and about 290 nets cross each inner stack on M6, near half its tracks.
     - medium
     - No macro's pin edge faces the back of another macro. Stacks of two face the map with channels of at least
       8 um: eight macros back to back in a spine and four in an outer column, whose pins face the spine's across the
       map flops.
     - Placement and global-route congestion map of the first floorplan (run 003): the overflow lay over the checkpoint
       columns, where only M6 crosses. The floorplan keeps pin edges off macro backs, and the router's capacity cut
       was lowered on M2 to M4 and removed on M5 to M7; 39 tracks of overflow remained, all beside free tracks, and
       detailed routing ended with no violation.

Second review
-------------

A second reading of the plan and the requirements worked six more cases through the plan, without running anything.
Each case got a directed test or a port assertion, run first on the RTL as it stood (commit 2d2cfcb) and then on the
changed RTL (commit 854d73b). A review of that change by a reader who had no part in it found one more case (S7).
The testbench results are from ``signoff run --only bench,mutants,coverage`` on the testbench of commit 01a0bc6:
bench 15 of 15, no surviving mutant in the default draw.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Store pool 32, caps 16 and 16, thread 1 holds 16 stores. The controller moves 4 entries to the priority thread 0
       (caps 20 and 12), and thread 0 fills up to its cap. The threads hold 36 stores in a pool of 32. Caps written to
       add up to more than a pool do the same.
     - high
     - Programmable pool sizes for the issue, load and store queues (reset 64, 48 and 32). A group also needs the
       pool's space, the pool less both threads' occupancy, kept in a register like headroom.
     - ``+test=caps`` (pool rounds): controller move, programmed caps above the pool, a pool written below what is
       held. The testbench checks at every dispatch that both threads stay within the pool. Old RTL fails (36 stores
       in 32), new RTL passes.
   * - S2
     - A walk runs and commits are back-pressured. Thread 0's commit of row 9 waits at the pins when the core raises a
       thread flush. The walk frees row 9's new tags, and the waiting commit, taken later, frees them again.
     - high
     - The core raises a thread flush only when its last commit of the thread is taken at or before the flush edge.
       The interface states it (Commit) and the testbench asserts it at the ports.
     - ``+test=flush`` (flush behind commits): six rounds with the last commit back-pressured and the thread flush
       raised as soon as the rule allows, restore latency 4 at worst. The assertion fired on a driver that broke the
       rule. Passes on both RTLs, since the unit has nothing to change.
   * - S3
     - Thread 0's input queue is full and decode holds a wrong-path group W. A flush is taken at edge ``f``, ready rises
       at ``f + 1``, and W is taken at ``f + 2`` and renamed as the first correct-path group.
     - high
     - Decode takes the flush at the same edge and withdraws every older-path group of the thread from the cycle after
       it. The interface states it (Flush) and the testbench asserts it at the decode port.
     - ``+test=flush`` (wrong path) and the random runs, whose decode holds offers in half their phases. The
       assertion fired on a decode that kept its offer. Passes on both RTLs.
   * - S4
     - Row 0 waits on memory while five branch flushes of 20 wrong-path rows each pass. Without a rewind of the
       sequence number, row 0 compares as younger than the last branch and is squashed while still live.
     - high
     - Already handled: a branch flush sets the thread's next sequence number to one after the branch row's, so the
       rows not squashed keep consecutive numbers. The plan now explains why.
     - ``+test=flush`` (sequence wrap): a held load row through six flushes of 20 rows, in six passes, then committed
       with the model's results. Passes on both RTLs.
   * - S5
     - It was not said who frees the mispredicted branch's own checkpoint. If neither does, each misprediction leaks
       one. If both do, a late release frees the checkpoint that a new branch has since taken.
     - high
     - Already specified: the flush frees the named checkpoint and the core sends no release for it or for the ones
       it squashed. The testbench asserts the core's side.
     - ``+test=flush`` (named checkpoints): 20 mispredictions in a row under a checkpoint cap of 16, then a freed id
       handed to a new branch and restored from. Passes on both RTLs.
   * - S6
     - Thread 1's store floor is 2 and the controller lowers its cap to 2. Its next group holds four stores and can
       never be renamed, even with no store outstanding. A checkpoint cap of 0 blocks every branch.
     - high
     - Caps and floors never go below one group's largest need (4, or 1 for ROB rows and checkpoints). Writes store
       the minimum, and the controller stops at the floors.
     - ``+test=caps`` (minimum caps): every cap and floor written below its minimum, a four-store group under a
       floor written as 2, caps of 0 for checkpoints and ROB rows. Old RTL fails (a cap of 0 reads back 0), new RTL
       passes.
   * - S7
     - Store caps of both threads written 32 with a pool of 32. Thread 0 sends one-store groups every cycle and the
       core frees one a cycle, so the pool always has one entry free. Thread 1's two-store group is refused at every
       edge and never renamed.
     - medium
     - The thread with the first claim, whose head fits its own headroom but not a pool, claims that pool, and at the
       next edge the other thread takes nothing from it.
     - ``+test=caps`` (pool rounds): thread 1's two-store group is dispatched 3 cycles after decode takes it.

Reading the RTL for S1 showed one more fault: a group was refused when its thread's cap stood below occupancy for a
resource that the group does not need at all. The interface allows it, and the reference model took it. The
minimum-cap round now renames a group without loads while its thread's load cap is below its load occupancy, which
fails on the old RTL and passes on the new.

Closure review
--------------

A third reading, of the signed-off layout of run 010 and of its scripts and records, found four more points. No flow
was run for the reading itself. Each point was then fixed at its cause and covered by the run or test below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - finding
     - observation
     - severity
     - fix
     - covered by
   * - C1
     - The die, which the abstract gives chip integration, was 203.58 x 103.95 um (1.958 to 1). Only the core was
       twice as wide as tall.
     - high
     - The floorplan solves for a die of exactly 2 to 1 with the same 2.16 um margin on every side (*Rename unit
       plan*, "Outline"): die 205.74 x 102.87 um, core 201.42 x 98.55 um, 365 rows, fixed at RTL freeze. The locked
       limits carry a die-area goal of 21,120 to 21,200 um2.
     - The floorplan check, which CI runs, holds the die's aspect and margins, and rejected the old outline (run
       011 record). ``make test-checks`` and the sign-off ``faults`` check plant the old die again (``old_outline``).
       Sign-off's ``goals`` check holds the die area (run 011: 21,164 um2).
   * - C2
     - The 28 register-file clock pins were clocked 62 to 95 ps after the flops' mean at SS, so every read path lost
       that on timing views that are typical only.
     - medium
     - The clock-tree step moves each macro's buffer up the tree and sizes it, and a last step retaps any macro
       still more than 10 ps off onto the nearby net of the tree that fits it best (*Rename unit plan*, "Clocks,
       reset, modes and scan").
     - ``make macro-paths`` on sign-off's SS parasitics: the macros at -3.0 to +13.9 ps from the flops' mean, reads
       +116.7 ps and writes +103.6 ps at worst, hold at FF +8.9 ps (run 012, the release layout). The same layout
       leaves 25 configuration request registers 46 to 48 ps late, outside the plan's 30 ps port window, which stays
       open (README).
   * - C3
     - Five mutants of the ``--seed 2`` draw survived, and branch coverage missed three arms.
     - medium
     - Every testbench run ends with a drain check. Error injection names the history-buffer slot, so all four slots
       in both register files are injected (an RTL and specification change). Directed rounds reach the saturation
       arms.
     - ``signoff run --only bench,mutants,coverage`` on the testbench of faedaf4: 30 of 30 in the default draw,
       29 of 30 with ``--seed 2``, lines 841 of 841, branches 260 of 260. Three survivors remain, listed in the README
       with the reason that the ports cannot show them.
   * - C4
     - The sign-off ``faults`` check had nothing to judge, although the project's own checks had each been seen to
       reject a bad input.
     - low
     - The bad inputs of the project's checks are ``[[fault]]`` entries in the sign-off configuration, each damaging
       one file in sign-off's copy of the build.
     - ``signoff run --only faults``: 15 of 15 faults caught in 658 s (commit 1010133).

Release 1.1 review
------------------

The rule for the cap-bound cycle counts (*Rename unit interface*, "Cap-bound cycles") was read, before any test was
written, by a reader who had not written it. The reading worked the count through an epoch end, reset, branch and
thread flushes, cap writes and controller moves, a pool claim, length writes in mid-epoch, a cap below occupancy, a
group with no valid uop, both threads at once and a read at the epoch's last edge, against the rest of the
specification and the patched RTL. Nothing was simulated for the reading. It found no wrong outcome in the RTL and
six gaps in the text, which were fixed in the text before the tests were written. The tests are in the patched
testbench of release 1.1 (``eco/release_1.1.patch``), run by ``signoff run signoff/rename_unit_eco.toml --only
bench,mutants,coverage``: bench 12 of 12, mutants 30 of 30 in the default draw and 29 of 30 with ``--seed 2``,
lines 857 of 857 and branches 263 of 263.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A thread flush at edge ``f`` drops the thread's waiting groups, which leave the input queue at ``f + 1``. The
       text judged the flush edge on the head before it and later cycles on "a waiting group", so whether the dropped
       head counts once more at ``f + 1`` was open (one or two counts).
     - medium
     - The flush row says that the cycles ending at ``n`` and ``n + 1`` are judged on the head before each edge,
       which before ``n + 1`` can be a dropped group. The RTL already counted so.
     - ``+test=caps``, branch-flush and thread-flush rounds: 44 counted, the model's figure on this reading
   * - R2
     - A length write stored at edge ``w`` in mid-epoch could end the epoch at ``w`` or at ``w + 1`` ("applies at
       once"), which moves both finished counts by a cycle and the controller's ``E + 4``.
     - medium
     - The length in force at an edge is the one held before it, so a length written at ``w`` is first used at
       ``w + 1``, as a cap is.
     - ``+test=caps``, length rounds: 40 written after 60 edges ends the epoch at the request edge + 2; 300 written
       in an epoch of 100 gives 300 edges
   * - R3
     - The count follows return times that the specification leaves free (walk order, the edge at which squashed
       checkpoints lower the occupancy), so a model cannot predict it exactly in every flush.
     - medium
     - The text says that the count is exact against the occupancies that the unit holds, and follows the unit's
       choice where a return time is free.
     - Directed rounds use only fixed return times and check exact counts; in the flush and contention runs the
       model checks the read against a range (at most 10 wide), listed as a weakness in the README
   * - R4
     - "The first cycle that can count ends at ``e + 2``" was false: at ``e + 2`` the head meets the reset caps,
       which cover any group's need, with zero occupancy.
     - low
     - The text gives ``e + 3`` and the reason.
     - ``+test=caps``, reset round: both counts 0 after reset, then 32 for the first epoch's own interval
   * - R5
     - The width argument spoke of the finished count only and "its edge count stops at the length" was unclear.
     - low
     - Reworded: an epoch ends no later than its 65,535th edge, so neither count passes 65,535 and neither
       saturates.
     - ``+test=back_to_back``: a thread bound through a whole epoch of 65,535 edges reads exactly 65535
   * - R6
     - No outcome was written for a read of ``0x48 + t`` taken at the epoch's last edge.
     - low
     - A row of the table gives it: the count of the epoch that ends at that edge.
     - ``+test=caps``: a read at edge 150 of a 300-edge epoch returns the previous epoch; ``+test=config`` reads
       every address

Release 1.2 review
------------------

The plan of the 900 MHz grade (*Rename unit plan*, "Release 1.2") was read, before any layout was made, by a reader
who had not written it, against the requirements, the locked limits of the grade and the released project. The
reading worked the budgets, the build of the sources, the pending list and CI through the plan, and found six faults,
each fixed in the plan before the grade's flow was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Folding release 1.1 into ``rtl/`` and ``tb/`` and deriving release 1.0 by a reverse patch lets a later change
       of the grade to a file that the patch does not touch land silently in both released copies, which would then
       sign off layouts that were never released.
     - high
     - No fold. ``rtl/`` and ``tb/`` stay release 1.0's, make applies the release 1.1 patch to a copy, and the grade
       builds from that copy with constraints and settings of its own.
     - The release record gives the final DEFs of releases 1.0 and 1.1, rebuilt by make, with the same SHA-256 as
       run 016's
   * - G2
     - The budget was first put mostly at the ports. Register-to-register paths lose the whole 65 ps of the shorter
       period, port paths only 30 to 40 ps.
     - high
     - The plan derives the loss and the gain needed by group of endpoints from release 1.1's SS sign-off.
     - Plan, "Release 1.2"; sign-off at 1,111 ps (run 017 and the release run)
   * - G3
     - Pulling the 25 late configuration request registers into the 30 ps port window costs their inputs up to
       18 ps, on top of the budget cut of 40 ps.
     - medium
     - Meet the window, or change it in the plan with the reason, within sign-off's port-skew bar.
     - ``make macro-paths`` and sign-off's ``clocks`` check on the grade
   * - G4
     - A copy of the locked pending list beside ``signoff/pending`` stops every sign-off run.
     - medium
     - The locked list is not copied; open items stay in ``signoff/pending``.
     - Sign-off's ``lock`` check, in CI and in every sign-off run of the grade
   * - G5
     - A tree with another insertion delay is no drop-in. The top's tree is balanced to release 1.1's, so a change
       becomes skew on every boundary path of all 64 copies.
     - high
     - The mean insertion delay at the flops stays within 10 ps of release 1.1's at SS, TT and FF.
     - ``make grade-check-insertion`` on the grade's sign-off parasitics, and ``make grade-dropin-cases``
   * - G6
     - Three function checks, two of them on the same sources, and the grade's flow run CI well past 20 minutes.
     - low
     - One function check for each distinct set of sources, and the grade's flow through global placement in place
       of release 1.0's, which ``make signoff`` still runs.
     - CI on a fresh clone of 66f1a00: 6 steps passed in 21 minutes, with a sign-off run beside it (README)

Release 1.3 review
------------------

The plan of release 1.3, power recovery and spare cells on the grade (*Rename unit plan*, "Release 1.3"), was read
by a reader who had not written it, against the requirements, the locked limits of release 1.3 and the released
project. The reading found five faults, each fixed in the plan before the flow of release 1.3 was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A hold margin cut from the 0.3 ps between the routed layout and sign-off would leave the worst FF endpoint
       near -3.5 ps in sign-off, since the last hold repair runs at global route (+10.6, +7.0 and +6.7 ps at global
       route, after detailed routing and in sign-off in run 017).
     - high
     - The 10 ps margin stays, and the savings come from cells: hold buffers and the scan order.
     - The difference from global route to sign-off in the run record, and sign-off's hold at FF
   * - P2
     - Spare flops set dont_touch stop the tree builder, spare flops without scan stay outside the chains, and spares
       added after stitching unbalance the chains (up to 574 flops against 557 and 558).
     - high
     - Spare flops are scan flops without dont_touch, joined to the clock port's net and to ``scan_enable`` before the
       tree is built, and the re-stitch by clock leaf takes every scan flop, spares included.
     - The clock tree stage, ``make check-scan-shift`` and the floorplan and scan check on release 1.3
   * - P3
     - Hold delay moved from the shared trunk onto the branches of the decode bits doubles the cells on about 230
       bits.
     - medium
     - The delay stays on the trunk, built from hold buffers, and moves onto a branch only where a head entry fails
       setup.
     - ``make recovery-check-hold-cells``
   * - P4
     - Recovery sizing eats the register files' 65 ps margin, which sign-off does not look for.
     - medium
     - The register files' paths are held out of recovery, the threshold-voltage stage after routing keeps 85 ps on
       them and on the flops at their ends, and a project check fails below 65 ps on reads and writes on the
       release's sign-off parasitics.
     - ``make recovery-check-macro-paths``, and its bad case on release 1.2 at a floor of 90 ps
   * - P5
     - Sign-off runs side by side race on each other's folders.
     - medium
     - Each run has a folder of its own, and the project's checks, whose cases read other releases' sign-off
       folders, run one after another once all four runs have ended.
     - The release record's ``make signoff``

Risks
-----

Two risks were noted without a failing case.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - risk
     - check
   * - The 10% derate on the typical-only macro Liberty may be optimistic. The kit's flops are about 1.4 times slower
       at SS than typical, which would put a real macro's read data near 305 ps against the derated 240 ps.
     - The macro read paths must keep at least 65 ps of setup slack at SS in the routed timing, so that a 305 ps
       macro would still meet. Run 009: the worst setup slack of any path at SS is +67.8 ps in sign-off, so every
       macro read path keeps at least that. Run 010's worst path at SS is +41.7 ps, on a flush input, so the macro
       paths were read on their own with ``report_checks -from`` and ``-to`` the 14 macros, on the sign-off run's SS
       parasitics and constraints (a one-off query, not kept as a check): reads +88.3 ps, writes +68.6 ps.
   * - The static drop is read from single feed points rather than from the redistribution layer's lines. A hand
       estimate came near 16 mV of the 21 mV allowed.
     - The first static IR run reports the worst drop on each rail and where it lies. We compare it with the hand
       estimate, and a worst drop that sits at a single feed point means the feed-point model is revised before the
       grid is fixed. The first IR run (run 006) read 5.9% with ten single points a rail, most of it near the
       points, so the model became a point at every crossing of an M7 strap with a 40 um grid line (run 007, 3.3%).
       The rest built up along the one M7 strap over the checkpoint spine, and an M7 pitch of 8.1 um (run 008)
       brought the routed design to 2.46% on VDD and 2.58% on VSS (run 009).
