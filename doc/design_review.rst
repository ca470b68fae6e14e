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
       macro read path keeps at least that.
   * - The static drop is read from single feed points rather than from the redistribution layer's lines. A hand
       estimate came near 16 mV of the 21 mV allowed.
     - The first static IR run reports the worst drop on each rail and where it lies. We compare it with the hand
       estimate, and a worst drop that sits at a single feed point means the feed-point model is revised before the
       grid is fixed. The first IR run (run 006) read 5.9% with ten single points a rail, most of it near the
       points, so the model became a point at every crossing of an M7 strap with a 40 um grid line (run 007, 3.3%).
       The rest built up along the one M7 strap over the checkpoint spine, and an M7 pitch of 8.1 um (run 008)
       brought the routed design to 2.46% on VDD and 2.58% on VSS (run 009).
