Rename unit plan
================

The rename unit renames decoded groups of up to four uops for a two-thread SMT server core and allocates each
thread's share of the core's resources under caps that a cap controller moves between the threads. It is one level,
``rename_unit``, hardened as a single partition on ASAP7 with the metal stack cut to M7, and clocked at 850 MHz
(1,176 ps). The 600-bit L2-to-L1 fill bus crosses it from north to south through two register stages.

This plan is the specification of the block's structure, floorplan and clocking. What is seen at the ports and in the
configuration registers is specified in *Rename unit interface*, and is not repeated here. The faults found in review
and the tests that cover them are listed in *Design review*.

Pipeline
--------

We keep the allocate loop in one stage and put two-entry queues on both sides of it, so that every ready and the
dispatch outputs come from flops. Each thread has a separate input queue and ready, and a thread that its caps hold
back does not block the other.

.. list-table:: Rename path
   :header-rows: 1

   * - stage
     - edge
     - work
   * - D
     - ``n``
     - The group is taken from the decode pins into its thread's input queue. ``decode_ready[t]`` is a flop, high
       when at most one entry is held after the push and pop of this edge. The pop comes from the allocate loop.
   * - R
     - ``n + 1``
     - Thread pick among heads that can allocate (round robin when both can), twelve map reads, bypass from older
       slots, all-or-nothing allocation against registered headroom and the pick queues, ROB row and checkpoint pick,
       map write, counter update, snapshot into the staging register.
   * - O
     - ``n + 1``
     - The renamed group lands in the output queue, which drives the dispatch pins from flops.
   * - W
     - ``n + 2``
     - Staged snapshot written to its checkpoint row and the group's history-buffer row written. The group can be
       taken at dispatch from this edge.

The rename latency is therefore two cycles against a limit of four. A group is renamed only when the output queue
held at most one group at the start of the cycle. ``dispatch_ready`` only pops the queue and stays out of the
allocate loop. If placed timing calls for it, one more stage may be added by splitting the map read from allocation
with the map write forwarded. No other split is planned.

Commit, flush and release inputs are registered at the pins before any logic uses them.

.. list-table:: Commit and flush paths
   :header-rows: 1

   * - edge
     - commit
     - branch flush
     - thread flush
   * - ``c`` or ``f``
     - taken into the commit queue
     - flush registered
     - flush registered
   * - ``+1``
     - history-buffer row read when the port is granted
     - thread stops renaming, its untaken groups dropped, checkpoint row read, younger rows and checkpoints marked
       squashed
     - thread stops renaming, its untaken groups dropped, its rows and checkpoints marked squashed, first queued
       commit read ahead of any walk
   * - ``+2``
     - tags freed, retirement map written, occupancy lowered, commit count added
     - snapshot parity checked and written into the map
     - first queued commit applied, second one read
   * - ``+3``
     - freed tags reach the pick queues
     - a waiting group of the thread is renamed on the restored map
     - second commit applied, map loaded from the retirement map's next state
   * - ``+4``
     - freed tags can be allocated
     -
     - a waiting group of the thread is renamed

The restore latency is 3 for a branch flush and at most 4 for a thread flush, against a limit of 4, counted as
*Rename unit interface* defines it (section "Restore latency").

Notes on the flush path:

* A group counts as taken by the core when dispatch accepted it at or before the edge that registers the flush. No
  group of the flushed thread may be offered in the cycle after edge ``f``, so ``dispatch_valid`` is the head's valid
  flop gated by the registered flush of the head's thread. This is the one dispatch output with logic after its
  flop, and its budget of 501 ps leaves ample room for the gate.
* A dropped group returns its issue, load and store counts at once, because the core never sends a release for a
  group it did not take.
* A branch in slot 0 to 2 leaves younger uops in its own row. The flush squashes them, the core commits the row with a
  mask of the older slots, and the commit frees the new tags of the masked-out slots.
* On a parity error the map is not loaded from the snapshot. The thread stays held until the branch's row has
  committed and is then loaded from the retirement map, which by then equals the snapshot. ``config_parity_error`` is
  raised and the error counted. A history-buffer row with bad parity frees no tag and is counted.
* Squashed rows are walked, one row per granted history-buffer read, in any order. The thread renames again as soon as
  its map is restored, and the walk goes on behind it.
* Commit and walk take turns on the one history-buffer read port, except for the queued commits of a thread under a
  thread flush, which go first.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - holds
     - flops (estimate)
     - notes
   * - input queues
     - 2 groups of 228 bits per thread
     - 916
     - registered ready per thread
   * - output queue
     - 2 renamed groups of 277 bits
     - 556
     - shared by both threads, in rename order
   * - map table
     - 2 threads x 64 entries x 8 bits
     - 1,024
     - 12 read ports (two sources and the old destination tag of each uop), bypass from older slots,
       last-writer-wins write, restore from a checkpoint or the retirement map
   * - retirement map
     - 2 x 64 x 8 bits
     - 1,024
     - written at commit, read by a thread flush and by recovery from a checkpoint parity error
   * - snapshot staging
     - 512 map bits, checkpoint id
     - 518
     - written to the checkpoint row the edge after renaming
   * - history-buffer staging
     - 128-bit row, row number
     - 134
     - written to the history buffer the edge after renaming
   * - free lists and pick queues
     - integer 64 + ``INT_RENAME_REGS`` bits, FP 128 bits, 4 tags per class
     - 392
     - four banks by tag bits [1:0], each bank gives one tag a cycle to the pick queue of its class, any number of
       frees per cycle
   * - ROB row list
     - 64 rows of about 22 bits
     - 1,408
     - free bit, thread, 7-bit sequence number, checkpoint id, squashed bit, integer and FP destination counts
   * - checkpoint table
     - 32 x (valid, owner thread, row)
     - 256
     - a release or squash counts only for a valid checkpoint of the named thread, once
   * - allocation
     - occupancy, cap, headroom and floor per thread and resource, delta per resource
     - 504
     - headroom is cap less occupancy, kept registered
   * - cap controller
     - epoch counter and length, target, commit counts, move pipeline
     - 180
     - see Cap controller
   * - configuration
     - request register, two-entry response queue, status, error counters
     - 230
     - 64-bit packets, valid/ready both ways
   * - commit queue, pin registers, walk state
     -
     - 110
     -
   * - fill pipe
     - 2 x 600 bits
     - 1,200
     - stage 1 along the north edge, stage 2 along the south edge

The counts total about 8,500 flops at ``INT_RENAME_REGS`` = 128. They follow from the field widths and are an estimate
until synthesis gives the real figure.

Sizes
~~~~~

* Integer tags cover the 64 architectural integer registers of the two threads plus ``INT_RENAME_REGS`` rename
  registers, 224 at most. That needs 8 bits, and 7 bits would not do even at 96 (160 tags).
* FP tags cover 64 architectural plus 64 rename registers, 128 in all, 7 bits. They travel in the same 8-bit fields
  with bit 7 clear. A map entry is 8 bits for both classes.
* A thread's map has 64 entries (32 integer, 32 FP), which makes a snapshot 64 x 8 = 512 bits.
* A ROB row number is 6 bits (64 rows) and a checkpoint id 5 bits (32 checkpoints).
* A 7-bit sequence number orders the rows of a thread. One thread can hold all 64 rows, and two of its rows are then
  less than 64 apart. The older one is found from their difference modulo 128. That holds only while the rows that
  are not squashed carry consecutive numbers, so a branch flush sets the thread's next number to one after the
  branch row's. Without it, a row that waits through several flushes falls more than 64 numbers behind the newest
  branch and is taken for a younger one. Rows already squashed may share numbers with new rows, which does no harm,
  since squashing them again changes nothing.
* Occupancies, caps, headroom, floors and deltas are 8 bits. The largest pool is 160 integer registers, and a cap may
  be programmed up to 255.
* Release counts are 3 bits (0 to 4 per cycle and thread).
* Commit counts are 16 bits and saturate. An epoch of up to 65,535 cycles can retire four times that many uops, but the
  target is also 16 bits. A saturated count therefore compares with any target correctly.
* The controller's multiplier ``k`` runs from 1 to 10 (4 bits), and ``k`` deltas reach 10 x 255 = 2,550 (12 bits).
  The room above a floor is at most 255, so the product is held to 255 before the room limit without changing the
  move.
* Integer banks hold 48 tags each at ``INT_RENAME_REGS`` = 128, and 40 to 56 over the accepted range. FP banks hold 32.

Allocation and caps
-------------------

The seven resources, their pools and what returns them are listed in *Rename unit interface* (section "Resources and
caps"). The issue, load and store queue pools are our assumption of the core's queue sizes. Caps are programmable, and
only the counter widths follow from these pools.

A group allocates all or nothing. It needs headroom for each resource and, for each register class, at least as many
valid tags in the pick queue as it has destinations of that class. Headroom alone is not enough, because the caps of
the two threads may add up to more than a pool. The pick queues are refilled every cycle from any bank that has free
tags, and a bank emptied by architectural mappings cannot block allocation. Allocation reads only registered headroom
and the pick queues' valid bits. It does not wait on a free-list search or on a pin.

A group carries at most one branch, in any slot. Its snapshot is the map after the branch's slot. It is formed in stage
R into the staging register and written to the checkpoint row at the next edge. A flush can name only the checkpoint of
a group that dispatch has already taken, so the snapshot is written before it can be read.

A cap may fall below occupancy, either by a configuration write or by the controller. That thread then waits for
returns of that resource, while the other thread goes on renaming. A group that needs none of the resource is not held
by it.

Because caps may add up to more than a pool, headroom alone could let the two threads together hold more issue, load
or store entries than the core has. Those three pools are programmable sizes (reset 64, 48 and 32), and the unit keeps
a registered pool space for each, the pool less both threads' occupancies, worked out the same way as headroom. Both
outcomes of the grant are computed from registers, and the late grant only selects one. When caps add up to more than
a pool, one thread taking small groups could keep the pool too full for the other's larger group for good. The
thread with the first claim, when its head fits its own headroom but not a pool, therefore claims that pool in a
register, and at the next edge the other thread takes nothing from it. The claim is a register, so the allocate loop
only gains one more term from a flop.

Caps, floors and pool sizes never go below the largest need of one group (4 registers or queue entries, 1 ROB row or
checkpoint). A smaller value would hold a thread for good, since the group at its head could never fit even with
nothing outstanding. Configuration writes store at least the minimum, and the controller stops at the floors.

Cap controller
--------------

The controller follows the dynamic delta of *Optimizing QoS and Throughput on 4-Thread SMT Processors* (U. Nezir,
MSc thesis, Yeditepe University, 2023), section 3.7, "Dynamic resource allocation delta", reduced to two threads. The
thesis multiplies a base delta by the number of 10% steps by which the high-priority thread misses its quality of
service, and the low-priority thread gives what it can. We use the priority thread's committed uops per epoch (``c``)
against the programmed target (``T``) as the measure of service, and the floors as the limit of what the other thread can give. The exact rule is in *Rename unit
interface* (section "Cap controller").

The arithmetic is pipelined over the four edges between the end of an epoch (edge ``E``) and the cap write, one
registered step per edge, so no multicycle exception is needed:

#. At ``E`` the running counts move to the last-epoch counts.
#. At ``E + 1``, ``k`` is registered as one plus the number of ``j`` from 1 to 9 for which ``(10 - j) * T`` is at
   least ``10 * c``, which equals the rule's ``1 + floor(10 * (T - c) / T)``. Nine compares replace a divider. Each
   resource's room above the giving thread's floor is registered with it.
#. At ``E + 2`` each resource's step is registered, ``k`` deltas held to 255 below target, or one delta at or above it.
#. At ``E + 3`` the move (the step held to the room) and the new caps are registered.
#. At ``E + 4`` the caps are written. A configuration write of the same cap at this edge wins.

Memories
--------

Both macros are the kit's 1R1W register files. Every instance sits behind a wrapper, and we write our own simulation
models with the LEF's pin names, because the shipped models do not match the LEF's ports.

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - count
     - words x bits
     - size (um)
     - area (um2)
   * - ``fakeregfile_32x46``
     - checkpoint store
     - 12
     - 32 x 46
     - 6.08 x 16.80
     - 102.14 each, 1,225.73 in all
   * - ``fakeregfile_64x64``
     - history buffer
     - 2
     - 64 x 64
     - 8.36 x 28.00
     - 234.08 each, 468.16 in all

Their Liberty is typical only (218 ps clock to data, 50 ps setup and hold). Sign-off therefore derates them by 10%,
twice the 5% of the kit's cells, and any figure below that rests on these views is an estimate. Macros have no reset,
and their rows are valid only through flop state. No row is read in the cycle in which it is written, and the wrappers
assert this.

Checkpoint row
~~~~~~~~~~~~~~

A checkpoint id selects the same row in all twelve macros, which give 12 x 46 = 552 bits for the 512 snapshot bits.
Snapshot bit ``8 * e + b`` is bit ``b`` of map entry ``e``, so the integer entries take bits 0 to 255 and the FP
entries bits 256 to 511. Bit 7 of an FP entry is always clear. It is stored and covered by parity like any other bit,
and the restore drops it. The snapshot fills the words in order, and the spare columns hold parity, so every column
is used.

.. list-table::
   :header-rows: 1

   * - words
     - snapshot bits
     - word bits
   * - 0 to 7
     - 43 each, bits 0 to 343
     - [42:0] snapshot bits in order, [45:43] parity
   * - 8 to 11
     - 42 each, bits 344 to 511
     - [41:0] snapshot bits in order, [45:42] parity

Word ``w`` starts at snapshot bit ``43 * w`` for ``w`` up to 7 and at ``344 + 42 * (w - 8)`` above. The integer
entries end in word 5, which also holds the first two FP bits. In a word with ``n`` parity bits, parity bit ``k`` is
the even parity of the snapshot bits whose column modulo ``n`` is ``k``, so neighbouring bits fall under different
parity bits. A restore fails when any parity bit of any word disagrees. Error injection of a checkpoint inverts
snapshot bit 0 (bit 0 of word 0) after its parity has been formed.

History-buffer row
~~~~~~~~~~~~~~~~~~

The ROB row number addresses both macros, which give a 128-bit row. Each uop slot takes 23 bits and eight parity
bits, and each macro word holds two slots: slots 0 and 1 in macro 0, slots 2 and 3 in macro 1.

.. list-table::
   :header-rows: 1

   * - bits of a slot field
     - content
   * - [0]
     - FP destination
   * - [1]
     - destination written (a valid uop with a valid destination)
   * - [6:2]
     - destination index
   * - [14:7]
     - old tag
   * - [22:15]
     - new tag

.. list-table::
   :header-rows: 1

   * - bits of a macro word
     - content
   * - [22:0]
     - first slot (0 or 2)
   * - [45:23]
     - second slot (1 or 3)
   * - [53:46]
     - parity of the first slot
   * - [61:54]
     - parity of the second slot
   * - [63:62]
     - zero, never read

Parity bit ``k`` of a slot is the even parity of the slot bits whose position modulo 8 is ``k``. A row fails when any
of its 32 parity bits disagrees. Error injection of the history buffer inverts parity bit 0 of slot 0, which is bit 46
of macro 0. The destination counts of a row are kept in the ROB row list, and a row with bad parity still returns its
occupancy.

Clocks, reset, modes and scan
-----------------------------

* One clock port, ``clk``. The constraints name it ``core_clk`` in mode ``func`` (1.176 ns) and ``scan_clk`` in mode
  ``shift`` (10 ns). The chip's clock controller selects the shift clock ahead of the block. The two clocks do not
  reach the block together, and there is no crossing inside it.
* One balanced tree serves all registers. Registers on port paths must reach their clock within 30 ps of the mean
  arrival, which keeps the fill bands and the decode and dispatch registers on the same tree.
* The register files are clocked at the flops' mean arrival too, so that their read paths lose nothing to the tree.
  The tree builder would give them a tree of their own that reaches them well before the flops. Their clock pins
  are taken off the clock net before the tree is built, and each macro then gets a buffer beside its pin edge,
  because its two clock pins load 50 fF. A buffer on a leaf's input net still reached the macro 62 to 95 ps after the
  flops at SS (run 010), since it drives more load over a longer wire than a leaf buffer. The buffer's input
  therefore moves up the tree while the macro is more than half a stage late, and a buffer still more than 10 ps late
  takes the larger clock buffer that brings it nearest. A macro still more than 10 ps off then takes the nearby net
  of the tree whose arrival fits it best. On sign-off's SS parasitics this put the 14 macros at -10.8 to +13.8 ps
  from the flops' mean in run 011 and at -3.0 to +13.9 ps on the netlist of 4590b1f (run 012).
* The tree builder balances branches behind clock gates only coarsely. On the netlist of 4590b1f the configuration
  request registers, behind one gate, came 46 to 48 ps after the mean, outside the 30 ps window. Retapping the
  gates as the macros are retapped was tried and not kept, because it left a fill stage 44 ps late and took hold
  at FF below its margin (run 012).
* Clock gates are the kit's ICG behind a wrapper, with its test enable on ``scan_enable``. Map and retirement map
  entries, fill stages, queues and configuration registers are gated. The data and check bits of a fill stage load
  only on a valid beat, which gates 1,152 flops. Control bits load every cycle.
* ``rst_n`` is synchronous and active low. It is registered once and buffered to the flops that need a reset value.
  The ready flops and queue valid bits take ``rst_n`` from the pin instead, so that each ready is low from the first
  edge that samples reset. The port behaviour during and after reset is specified in *Rename unit interface*
  (section "Reset"). Fill data bits and the macros are not reset.
* Full scan with 16 chains of balanced length, about 530 flops each. One load takes about 5.3 us at 100 MHz. Flops
  are swapped to scan flops after the floorplan, and the chains are stitched by location after the first global
  placement. The scan flop has only an inverted output, and chains can invert. Mode ``shift`` holds ``scan_enable``
  at 1.

Floorplan and power
-------------------

Outline
~~~~~~~

The die is twice as wide (east to west) as it is tall, since the die is what the abstract gives chip integration.
The core stands 2.16 um inside the die on every side, a whole number of rows and M4 tracks, so the core is slightly
wider than twice its height. Utilization counts cells and macros over the core area, with every flop at the area of
its scan flop (SDFHx1, 0.3645 um2, against DFFHQNx1 at 0.2916 um2). The macros add 1,693.9 um2 from their LEF sizes
(12 x 102.14 + 2 x 234.08).

* The first estimate was about 50,000 cells in about 7,000 um2, so at 48% the core needs (7,000 + 1,693.9) / 0.48 =
  18,112 um2, about 190 x 95 um.
* With a margin m of 2.16 um and a die of width 2 (H + 2m) for a core height H, the core is 2H + 2m wide, and its area
  H (2H + 2m) must equal the cells' and macros' area over 0.48. H is rounded to whole rows of 0.27 um, and the core
  width 2H + 2m then lies on the 0.054 um site grid.
* The frozen netlist (commit 854d73b, floorplan of run 011) holds 7,832.6 um2 of cells (8,855 flops at scan area) and 1,693.9 um2 of macros,
  which over 0.48 is 19,847 um2. This gives H = 98.54 um, so 365 rows: a core of 201.42 x 98.55 um and a die of
  205.74 x 102.87 um (21,164.5 um2), at 47.99% utilization.
* Counting flops at the plain flop's area would understate the design by 0.0729 um2 per flop, 646 um2 for 8,855 flops,
  which would move 48% to 51% after the scan swap.

The outline is set from the synthesized netlist on this rule and is fixed at RTL freeze, as 365 rows in the flow's
settings. Later netlists keep it and are checked for 48% within half a point, because synthesis moves the area of
an unchanged design by about a row's worth: the netlist with slot-named error injection (commit 4590b1f) came out
52 um2 smaller and alone would have taken 364 rows, a die of 21,054 um2.

Placement
~~~~~~~~~

* Data flows from west to east. The input queues and the configuration logic stand at the west edge, the map table and
  allocation in the middle, and the history buffer, commit and walk logic and the output queue toward the east edge.
* All signal pins of both macros lie on one vertical edge in M4, which is the west edge in R0. Macros are therefore
  placed in R0 or MY only, with the pin edge toward the logic that the macro serves.
* No macro's pin edge faces the back of another macro. Between the two fill bands about 90 um of height remains. With
  channels of at least 8 um for pin access and hold buffers, a column holds two stacks of two checkpoint macros
  (33.6 um each), so the twelve macros need three columns.
* Eight checkpoint macros form a spine at 0.4 of the core width: two columns back to back, the west one in R0 with its
  pins facing west and the east one in MY facing east, with map flops on both sides. The other four stand in an outer
  west column in MY, facing east across the map flops toward the spine's west column. Pin edges face each other only
  across the map, never a macro's back.
* The two history-buffer macros stand one above the other east of the map, both in R0 facing west toward allocation,
  with a macro channel between them. Side by side, one would face the other's back.
* Stage 1 of the fill pipe takes a band along the north edge and stage 2 a band along the south edge. A stage holds
  600 scan flops (218.7 um2). A band of 10 rows (2.7 um) over the 201.4 um core width is then 40% filled by flops,
  which leaves room for the clock gates and buffers. Each band is a fence that holds its stage alone.
* Bit ``i`` of the fill bus enters and leaves at the same x, at an average pitch of 0.32 um. The bus routes on M5 and
  M7 across the block and over the macros, whose obstructions stop at M4.

Pins
~~~~

Each group of pins is placed in bit order on its edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - share of edge tracks
   * - west (95 um)
     - ``clk``, ``rst_n``, ``decode_*``, ``config_*``, ``scan_*``
     - 400
     - M4, M6
     - 10% of M4 and 13% of M6 with 200 on each
   * - east (95 um)
     - ``dispatch_*``, ``commit_*``, ``flush_*``, ``release_*``
     - 336
     - M4, M6
     - 8% of M4 and 11% of M6 with 168 on each
   * - north (190 um)
     - ``fill_in``
     - 600
     - M5, M7
     - 8% of M5 and 10% of M7 with 300 on each
   * - south (190 um)
     - ``fill_out``
     - 600
     - M5, M7
     - 8% of M5 and 10% of M7 with 300 on each

Metal stack
~~~~~~~~~~~

The derivative's stack ends at M7. A build-time script removes M8, M9 and the vias that reach them (V7, V8, V9) from
run-time copies of the kit's technology files under ``build/``, and the kit's decks still apply. Signals route from M2
to M7, and the power grid uses M1, M2 and M5 to M7. The hand-off includes a report that no geometry lies on a removed
layer.

Power grid
~~~~~~~~~~

* M1 and M2 rails follow the rows. M5, M6 and M7 straps carry VDD and VSS, and the M5 straps cross the macros' M4
  supply pins.
* The straps come in VDD and VSS pairs. M5 has a pair of 0.12 um straps every 5.4 um over the cells and every
  2.16 um over the macros. M6 has a pair of 0.288 um straps every 10.8 um, centred in the core height so that the
  last pair lies at the north edge. M7 has a pair of 0.544 um straps, the widest that the layer allows, every 8.1 um.
  The M7 straps end at their last via to M6, so without a pair at the north edge they would stop short of the fill
  band.
* Over standard cells, M6 and M7 straps take at most 20% of their tracks. Tracks are 0.064 um apart on both layers. A
  strap of width ``w`` blocks the tracks within its width plus the wide-metal spacing (0.072 um) and half a wire on
  each side, ``(w + 0.176) / 0.064`` tracks. An M7 pair every 8.1 um then takes 22.5 of 126.6 tracks (17.8%), and its
  pitch must not fall below 7.2 um (20.0%). An M6 pair every 10.8 um takes 14.5 of 168.8 (8.6%). The share is
  measured on the routed design and reported with the hand-off.
* Feed points stand for the package redistribution layer. One is placed wherever an M7 strap of the net crosses a
  line of a 40 um grid centred on the core. The M7 straps run north to south, so the points lie on the two east-west
  lines 20 um either side of the core's centre, two on each strap and 50 for each net.
* The checkpoint spine sets the M7 pitch. Its macros draw about twelve times the power per area of the cell rows, and
  the drop builds up along the M7 straps between the feed lines and the spine's outer macros. With one M7 pair every
  10.8 um a single strap of each net crossed the spine and the drop there was 24 mV. With one every 8.1 um two do.

The static drop is held to 3% of 0.7 V, 21 mV on each rail, measured from the feed points. The drop above them belongs
to the chip's own budget. For the IR analysis each checkpoint macro draws 1.2 mW (1.71 mA) and each history-buffer
macro 2.0 mW (2.86 mA), 18.4 mW or 26.3 mA per rail in all. These macro figures are estimates. The standard cells'
power comes from the activity of the workload run.

Timing
------

Setup is signed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and an uncertainty of 35 ps for setup and
8 ps for hold. A port's budget is the period less the setup uncertainty and the outside delay, counted from the mean
clock arrival at the port registers. OCV comes out of the budget. Ports without a budget of their own take the tightest
one given (590 ps in, 640 ps out).

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay (ps)
     - budget (ps)
   * - ``decode_*``, ``config_*`` inputs
     - 470
     - 1,176 - 35 - 470 = 671
   * - ``commit_*``, ``flush_*``, ``release_*``, ``dispatch_ready`` and other inputs
     - 590
     - 551
   * - ``decode_ready``
     - 590
     - 551
   * - ``fill_in``, ``fill_out``
     - 530
     - 611
   * - ``dispatch_*``, ``config_*``, ``commit_ready`` and other outputs
     - 640
     - 501

The critical loop is stage R: thread pick, 128-to-1 map reads with bypass, the headroom and pick-queue compare,
allocation, and its fan-out to the map write enables, pick-queue pops, counters and ready flops. It has the whole
cycle, 1,141 ps after uncertainty. The thread pick must come from registered state where it can, because it sits ahead
of the map reads.

Macro paths are estimates, since they rest on the typical-only Liberty:

* Derated, a macro gives read data 240 ps after the clock and needs 55 ps of setup.
* The restore path (checkpoint read, parity check, map write) and the commit path (history-buffer read, tag frees) have
  1,141 - 240 = 901 ps for their logic and the flop setup.
* A real macro about 1.4 times slower than typical, as the kit's flops are at SS, would give data after about 305 ps.
  Macro read paths should keep at least 65 ps of setup slack so that such a macro would still meet.
* The 55 ps hold requirement on the write pins is met with hold buffers in the channels in front of the pin edges.

At most 32% of the cells may be SLVT, and LVT is unrestricted.

Release 1.1
-----------

Release 1.1 adds a count, for each thread, of the cycles in the last finished epoch in which caps held the thread's
waiting group back (*Rename unit interface*, section "Cap-bound cycles", registers ``0x48 + t``). Release 1.0 was
signed off and handed over, so the change is made as a functional ECO on its routed database. Release 1.0's RTL,
testbench and flow scripts stay as they are, and make still rebuilds the 1.0 database exactly.

Change
~~~~~~

* Allocation exports, per thread, that its head group is waiting and misses its headroom for some resource. The term
  already exists for the thread pick, so the export costs a gate per thread.
* The cap controller keeps a running and a finished 16-bit count per thread, beside the commit counts, cleared by
  reset and moved at the epoch's last edge. An epoch has at most 65,535 edges, so the counts need no saturation.
* The configuration read gains two one-hot terms and the two addresses become present, read-only registers.

The RTL and testbench change is a patch that make applies to a copy of both under ``build/eco``.

Estimate
~~~~~~~~

Made before the patched RTL was synthesized:

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - 64 flops (running and finished count, two threads)
     - 64
   * - two 16-bit incrementers
     - 64
   * - clear at reset and epoch end, two threads
     - 32
   * - finished-count load, two threads
     - 64
   * - read decode of ``0x48`` and ``0x49``, AND-OR terms, presence
     - 26
   * - total
     - about 250

Synthesis of the patched RTL gave 51,422 cells against release 1.0's 51,172, so 250 more, equal to the estimate.

ECO flow
~~~~~~~~

The ECO runs as make stages on release 1.0's routed database, each saving its own database:

#. Patch. The patched RTL is synthesized with release 1.0's script and settings. A script compares it with release
   1.0's final netlist, register by register, by random simulation and SAT. It finds 34 changed registers (the
   configuration response's data and error bits in both queue entries) and 64 new ones. It copies the changed and new
   registers' fan-in cones from the new netlist and stops at every net that it proves equal to an existing one. Where
   a changed net is an existing net plus a small term, it builds only that term and combines it with the existing
   net (rectification, proved by SAT). Copying whole cones would add 1,375 cells, copying down to proved-equal nets
   495, and rectification brings the patch to 238 cells and 64 flops.
#. Netlist. The patch is applied to the database and the gates that fed only the old inputs of changed registers are
   swept.
#. Place. Every start cell is locked. The new cells go into free sites at the mean place of the cells they connect
   to, and only the fillers under them are taken out. The new flops become scan flops, join the nearest scan chain
   between two neighbouring chain flops, and take the nearest scan enable net and the nearest ungated leaf of the
   clock tree (at most 12 new flops per leaf).
#. Repair. Setup and hold are repaired in both modes at SS and FF with start cells locked and marked untouchable, so
   only new cells are added or resized.
#. Route. Every net whose pins changed loses its wires and is routed incrementally, first globally and then in
   detail. The gaps get new fillers.
#. Final. DEF, netlist, GDS and the layout picture, with release 1.0's scripts.

Targets
~~~~~~~

The ECO's own targets are goals of its sign-off configuration. Every limit of the block holds as for release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - reason
   * - cells moved
     - 0
     - no start cell moves
   * - cells added
     - at most 500
     - twice the estimate of 250
   * - cells removed
     - at most 100
     - only gates that fed the 34 changed registers alone can go, about 50 at most; twice that
   * - nets rerouted
     - at most 1,000
     - every added cell brings a net and adds pins to up to three existing nets; four times the estimate

The new flops join the nearest chains instead of being balanced across the die, so after the ECO the chains may
differ by up to 8 flops, 1.4% of a chain's shift time. The floorplan check allows that spread on the ECO's database.

Against the estimate, in run 016:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate or goal
     - measured
   * - cells of the change in synthesis
     - 250
     - 250 (51,422 against 51,172 in the synthesis report)
   * - cells added by the ECO
     - at most 500
     - 379: 238 of the patch, 64 flops, 77 of timing repair
   * - cells removed
     - at most 100
     - 11
   * - cells moved, resized
     - 0
     - 0, 0
   * - nets rerouted
     - at most 1,000
     - 612
   * - scan chains
     - spread of at most 8
     - 553 to 561 flops

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1 for the chip's 900 MHz bin (1,111 ps). It keeps release 1.1's function,
outline, pins and pin order, M7 supply straps and clock insertion delay, so it drops into release 1.1's place and
only the clock changes above it. The level is ``rename_unit_900``, with a layout of its own. We plan its timing from
release 1.1's sign-off at SS (run 016, commit 60a78b2), which gives every setup endpoint with its worst slack and
startpoint, and the five worst paths in full.

Budgets
~~~~~~~

Every port budget keeps its share of the cycle. A port path therefore loses the 65 ps taken from the period less the
cut in its outside delay, and a path between registers or register files loses all 65 ps.

.. list-table::
   :header-rows: 1

   * - paths
     - outside delay at 850 and 900 MHz (ps)
     - loss (ps)
   * - ``decode_*`` and ``config_*`` inputs
     - 470, 445
     - 40
   * - ``commit_*``, ``flush_*``, ``release_*``, ``dispatch_ready``, ``rst_n``, ``scan_enable``, ``scan_in``
     - 590, 558
     - 33
   * - ``fill_in``
     - 530, 501
     - 36
   * - ``decode_ready``
     - 590, 558
     - 33
   * - ``dispatch_*``, ``config_*`` outputs, ``commit_ready``, ``scan_out``
     - 640, 605
     - 30
   * - ``fill_out``
     - 530, 501
     - 36
   * - register to register, register files
     - none
     - 65

Endpoints at SS
~~~~~~~~~~~~~~~

Each of the 29,312 setup endpoints goes into one group. An endpoint whose worst path starts at an input port goes
with that port's interface, and an output port with its own. Of the rest, paths that start at a register file's read
data or end at its address, data or enable pins belong to the register files, and all others, clock-gate enables
included, run register to register. The slack at 900 MHz is release 1.1's less the loss, on the same layout.

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst at 850 MHz (ps)
     - loss (ps)
     - failing at 900 MHz
     - worst at 900 MHz (ps)
   * - decode inputs
     - 868
     - +32.2
     - 40
     - 3
     - -7.8
   * - configuration inputs
     - 29
     - +154.1
     - 40
     - 0
     - +114.1
   * - commit inputs
     - 24
     - +222.0
     - 33
     - 0
     - +189.0
   * - flush inputs
     - 24
     - +19.3
     - 33
     - 1
     - -13.7
   * - release inputs
     - 30
     - +325.9
     - 33
     - 0
     - +292.9
   * - ``dispatch_ready``
     - 247
     - +113.0
     - 33
     - 0
     - +80.0
   * - fill inputs
     - 605
     - +310.8
     - 36
     - 0
     - +274.8
   * - scan and reset inputs
     - 9,342
     - +43.3
     - 33
     - 0
     - +10.3
   * - dispatch outputs
     - 278
     - +149.2
     - 30
     - 0
     - +119.2
   * - ``decode_ready``
     - 2
     - +168.1
     - 33
     - 0
     - +135.1
   * - configuration outputs
     - 28
     - +160.6
     - 30
     - 0
     - +130.6
   * - ``commit_ready``
     - 1
     - +314.7
     - 30
     - 0
     - +284.7
   * - fill outputs
     - 600
     - +438.2
     - 36
     - 0
     - +402.2
   * - scan outputs
     - 16
     - +218.1
     - 30
     - 0
     - +188.1
   * - register to register
     - 14,103
     - +66.4
     - 65
     - 0
     - +1.4
   * - register-file reads
     - 2,267
     - +116.8
     - 65
     - 0
     - +51.8
   * - register-file writes
     - 848
     - +108.7
     - 65
     - 0
     - +43.7

* Four endpoints fail. Three are thread 0's input queue head (``head_entry[49]``, ``[34]`` and ``[39]`` from
  ``decode_src_index[38]``, ``decode_dst_index[11]`` and ``decode_dst_index[3]``), and the worst must gain 7.8 ps.
  The fourth is ``u_flush_control.flush_drop_q[1]`` from ``flush_checkpoint[3]``, which must gain 13.7 ps. Release
  1.1's worst path (+19.3 ps) is this flush input, which loses 33 ps, not 65.
* No register-to-register endpoint lies below +65 ps. The worst is ``u_rob_rows.walk_row[1]`` from itself at +66.4 ps,
  which keeps +1.4 ps. Fourteen endpoints lie below +85 ps and keep less than 20 ps, most of them the cap
  controller's ``cap_update_value`` from ``taken_below`` and allocation's headroom and pool space. None of them is
  among the five paths that the report gives in full.
* Register-file reads keep +51.8 ps, below the 65 ps that section "Timing" asks of reads for a slower real macro.
  Twenty-five endpoints fall short of it, and the worst read must gain 13.2 ps to keep that rule.
* ``scan_enable`` into the test enable of two map-entry clock gates keeps +10.3 ps.
* The report gives one path per endpoint. The 16 endpoints of input groups below +65 ps may also have register paths
  that fail at 900 MHz. The first timing at 1,111 ps shows them.
* At TT and FF the worst setup slacks were +181.2 and +266.7 ps. They lose at most 65 ps, which leaves at least
  +116 and +201 ps.

Where the gain comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

The four failing paths, from the full report. Hold delay is the sum of the hold buffers on the path at SS. An input
path starts at the late clock arrival of the reference register (264.2 ps), which sits at sign-off's mean, and is
captured at its register's early arrival. The last column is that register's arrival against the mean, both midway
between early and late.

.. list-table::
   :header-rows: 1

   * - path
     - gain needed (ps)
     - hold delay (ps)
     - hold slack at FF, port and capture pin (ps)
     - capture, early (ps)
     - capture against the mean (ps)
   * - ``flush_checkpoint[3]`` to ``flush_drop_q[1]``
     - 13.7
     - 31.7
     - +25.5, +41.5
     - 214.4
     - -9.9
   * - ``decode_src_index[38]`` to ``head_entry[49]``
     - 7.8
     - 245.5
     - +39.1, +41.9
     - 230.3
     - +6.6
   * - ``decode_dst_index[11]`` to ``head_entry[34]``
     - 3.5
     - 197.1
     - +37.5, +39.2
     - 230.7
     - +7.1
   * - ``decode_dst_index[3]`` to ``head_entry[39]``
     - 0.3
     - 205.5
     - +30.2, +44.4
     - 230.5
     - +6.9

* Hold buffers are the largest share. On ``decode_src_index[38]`` five of them (167.8 ps) stand ahead of its input
  buffer and delay every branch, and two more (77.7 ps) follow. The port's hold-critical endpoints are the
  ``tail_entry`` registers and its setup-critical ones ``head_entry``, and the hold delay belongs on the tail
  branches. The D pins of the failing registers keep +39.2 to +44.4 ps of hold at FF. The flush path's single buffer
  (31.7 ps) at ``flush_drop_q[1]`` alone covers its need, if hold at that pin (+41.5 ps at FF) stays positive
  without it.
* The capture clocks are no lever. The flush register is 49.8 ps earlier than the reference's late arrival, but only
  9.9 ps of that is its place in the tree. The rest is the early and late spread of 5% OCV on the insertion delay,
  which the grade keeps. The register lies inside the port window, and we count no useful skew as a gain on this
  path. The decode registers are already about 7 ps after the mean.
* Vt. SLVT is 3.0% of cells (1,962 of 64,617), against 32% allowed. The decode path's four RVT stages after its hold
  buffers take 225 ps, and on the flush path an LVT OR4 with 17 loads takes 84.5 ps and three LVT OA gates 142 ps.
* Sizing and placement take the register-to-register endpoints within 20 ps of failing, the register-file reads and
  the flush OR4's fan-out.
* No RTL change is planned, since none of these paths needs one on this data.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power and the register files' power for IR (1.271 and 2.118 mW) scale with the clock, by 900/850. The
900 MHz figures below are that scaling before any Vt change.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 850 MHz (run 016)
     - 900 MHz, estimate
   * - power at TT, workload run
     - 34.74 mW, 18.49 mW of it register files (estimates)
     - 36.8 mW
   * - leakage at TT
     - 43.4 uW, 28.5 uW of it in SLVT cells
     - 43.4 uW
   * - static IR drop, VDD and VSS
     - 2.46% and 2.66% (18.6 mV on VSS)
     - 2.6% and 2.8% (19.7 mV of 21 mV on VSS)

An SLVT cell of release 1.1 leaks 14.5 nW at TT on average and an RVT cell 0.13 nW. Each point of share moved
from RVT to SLVT therefore adds about 9 uW. Leakage stays small against the power, and the IR drop, with about
1.3 mV left on VSS, is the tighter bound on the grid.

Clock and port window
~~~~~~~~~~~~~~~~~~~~~

The mean insertion delay stays within 10 ps of release 1.1's 219.9, 165.5 and 135.4 ps at SS, TT and FF (*Rename unit
integration notes*, section "Clock"), since the grade is a drop-in. Its 5% OCV and the spread above stay too.
The register files had +116.8 ps on reads and +103.6 ps on writes (``make macro-paths`` on run 016's SS parasitics).
Sign-off's own report gives +108.7 ps for the worst write endpoint.

Release 1.1 misses the 30 ps port window. Its 25 configuration request registers, behind one clock gate, are
46 to 48 ps after the mean. A late input register helps its input path, so pulling them in costs those inputs up to
18 ps. Their input paths had +358.2 ps, which leaves about +300 ps after the 40 ps cut and a full pull-in. The
grade either:

* meets the 30 ps window by balancing that gate's branch (retapping the gates in run 012 left a fill stage 44 ps late
  and hold at FF below its margin), or
* changes the window in this plan, with its reason, within sign-off's port-skew bar of 58.8 ps (release 1.1:
  53.2 ps, set by an ECO counter flop that the grade clocks like any other flop).

Measured
~~~~~~~~

The grade's first layout (run 017, commit d712ba4) closed at 1,111 ps with release 1.0's stage scripts and only the
grade's constraints, and no RTL change. Synthesis and repair against the faster clock worked the port paths that
release 1.1 had met without being pressed: the flush path lost its hold buffer and its OR4 (now an SLVT NOR2 and
AND3), the tree came out tighter, and 4,885 hold buffers were placed against 5,768. No endpoint fails in any group.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run 017, sign-off
   * - setup at SS, TT, FF
     - not negative
     - +46.9, +186.1, +253.0 ps
   * - worst register to register
     - +1.4 ps on release 1.1's layout
     - +46.9 ps (``u_rob_rows.walk_row[1]``)
   * - worst flush input, decode input
     - -13.7, -7.8 ps on release 1.1's layout
     - +50.6 ps (``flush_checkpoint[0]``), +59.3 ps (``decode_dst_index[6]``)
   * - register-file reads, writes (``make macro-paths``)
     - +65 ps for reads
     - +88.0, +76.9 ps (estimates)
   * - hold at SS, TT, FF
     - not negative
     - +25.6, +17.4, +6.7 ps
   * - SLVT share
     - at most 32%
     - 4.4% (2,837 of 64,458 cells)
   * - leakage, power at TT
     - 36.8 mW before any Vt change
     - 56.3 uW (+12.9 uW), 36.83 mW
   * - static IR drop, VDD and VSS
     - about 2.8% on VSS
     - 2.64% and 2.85%
   * - mean insertion at SS, TT, FF
     - within 10 ps of 219.9, 165.5, 135.4 ps
     - 217.8, 164.9, 135.4 ps
   * - port registers against the flops' mean at SS
     - within 30 ps
     - -16.1 to +28.2 ps; sign-off's port skew 28.8 ps (bar 55.6 ps)

The window is met, so it stays at 30 ps. The configuration request registers came within it without a retap: the
grade's tree balances gated and ungated flops to -0.3 and +1.7 ps of the flops' mean (release 1.1: -1.1 and +6.4 ps),
and the tree builder's skew bound of 30 ps is the only useful skew the tree takes.

Release 1.3
-----------

Release 1.3 is the grade's next layout and the one meant for the mask shop. It keeps release 1.2's function, outline,
pins and pin order, M7 supply straps, port budgets and clock insertion delay, so it drops into release 1.2's place,
and it spends less power and area on hold repair and carries spare cells for metal-only changes. The level is
``rename_unit_900_recovery``, with the grade's constraints and a layout of its own built from the grade's netlist.
There is no RTL change. We plan it from release 1.2's own layout (final DEF ``49fc3065``) and its sign-off run on
the TT workload (run 017), measured with ``scripts/power_by_class.py`` and ``scripts/count_hold_cells.tcl``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off gives 36.83 mW, of which 19.49 mW are the register files' estimates and 17.34 mW the standard cells and the
macros' own switching. The classes go by the names that the layout tool gives the cells it adds, and by master for
the netlist's own cells.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - power (mW)
     - area (um2)
   * - logic, with remapped cells
     - 43,408
     - 3.80
     - 4,593.8
   * - slew and capacitance repair buffers
     - 1,501
     - 1.67
     - 165.0
   * - flops
     - 8,921
     - 4.78
     - 3,251.9
   * - clock tree, register-file leaves included
     - 321
     - 2.72
     - 59.1
   * - clock gates
     - 390
     - 0.37
     - 150.1
   * - setup-repair buffers
     - 2,473
     - 1.53
     - 165.9
   * - hold-repair buffers
     - 4,885
     - 1.37
     - 405.8
   * - port buffers
     - 1,857
     - 1.01
     - 140.5
   * - ties
     - 702
     - 0
     - 30.7
   * - register files' own switching
     - 14
     - 0.09
     -
   * - standard cells
     - 64,458
     - 17.24
     - 8,962.8

The architecture's split (logic 5.85 mW, clock tree 2.34 mW) counts the slew repair buffers and the register files'
clock leaves (0.38 mW) as logic. The goal of 35.8 mW leaves 16.31 mW for the standard cells, 0.93 mW (5.4%) less
than release 1.2.

Hold repair
~~~~~~~~~~~

Release 1.2 has 4,885 hold cells in 2,351 groups, a group being the hold cells fed by one driver. All are BUFx2 and
BUFx4, and chains run up to seven deep.

.. list-table::
   :header-rows: 1

   * - source
     - sink
     - cells
     - groups
   * - input buffer
     - flop D
     - 2,499
     - 656
   * - flop QN
     - next flop SI
     - 1,136
     - 1,000
   * - input port
     - its input buffer
     - 399
     - 164
   * - logic
     - flop D
     - 296
     - 223
   * - logic
     - logic
     - 158
     - 153
   * - input buffer
     - flop D and logic
     - 115
     - 22
   * - logic
     - register-file input
     - 100
     - 28
   * - flop QN
     - logic
     - 98
     - 68
   * - others
     -
     - 84
     - 37

The causes, and the fix for each:

* Cells. The cell list bars ``*xp*``, which also bars the kit's hold buffers HB1xp67 to HB4xp67, so each chain is
  built from BUFx2 (13 ps at FF) and BUFx4. HB4xp67 gives about 34 ps in a BUFx4's footprint. We free the four
  hold buffers, in RVT, for hold repair alone (``hold_buffers``), and set the bar again after each hold repair,
  so synthesis, design repair and setup repair keep the present list. The input chains of three to seven cells
  should fall to one or two, which takes about 1,300 cells and 0.8 mW.
* Inputs. An input bit that feeds both threads' queues reaches head and tail entries, and the tails are
  hold-critical. The repair's shared delay on the trunk stays, now built from hold buffers. It would be split onto
  a branch only where a head entry failed setup (design review, P3), and none did.
* Scan. The chains snake east and west through bands of flops, while the tree clusters flops in two dimensions, so
  3,888 of 8,905 hops cross from one leaf to another and about one in nine needs hold delay in mode ``shift``. Once
  the tree is built, ``flow/scan_restitch.tcl`` orders every chain again by clock leaf, over every scan flop with the
  spares, before any repair. The leaves are taken along one serpentine, 32 strips from north to south, alternately
  east and west, so that each pair of strips returns to the scan pins, and the order is cut into 16 chains that
  differ by one flop at most. We expect under 600 crossings, and most of the 1,136 cells to go.
* Margin. The last hold repair runs at global route on estimated parasitics. In run 017 the worst FF hold went
  from +10.6 ps there to +7.0 ps after detailed routing and +6.7 ps in sign-off, so the 10 ps margin is mostly
  spent on the way (design review, P1). It stays, and the savings come from cells. The run record gives the
  difference again for release 1.3.

Hold cells are counted as the cells that hold repair adds. Hold repair also sizes existing buffers to hold buffers,
which adds no cell: in run 019 it made 558 of the 932 input buffers hold buffers.

Other power levers
~~~~~~~~~~~~~~~~~~

Each is judged at global route with ``make recovery-power-estimate``, the TT power of the workload's activity on the
layout's estimated parasitics. On release 1.2 that estimate reads 3.7% over sign-off, nearly all of it in
switching, since estimated wires are about 7% heavier. The goal therefore reads 36.45 mW at global route.

* Recovery sizing. Sign-off kept +46.9 ps at SS on release 1.2, against +28.8 ps in the layout tool at global route,
  so sign-off reads about 18 ps better. After setup repair at global route, ``repair_timing -recover_power`` gives
  the slack above ``power_recovery_margin`` to power and area. The combinational cells between the register files
  and the registers on either side are held out (``register_file_logic``), since the register files' views are
  typical only and their paths must keep 65 ps at SS (design review, risks, and P4). ``make
  recovery-check-macro-paths`` fails below that on the release's sign-off parasitics.
* Clock tree. Leaf buffer sizes and levels follow the tree's slew bound. They are judged by the clock tree class.
* Vt. We first took SLVT and LVT to cost leakage only (56 uW in all), and left them where synthesis and setup repair
  put them. The kit's TT Liberty tables say otherwise: a cell's internal energy falls with its threshold voltage as
  well, by about 15% from an LVT to an RVT flop, 20% for a BUFx2, 40 to 50% for an inverter or a NAND2, and SLVT
  takes about twice LVT's. Of release 1.3's cells about 4,600 in the netlist are LVT or SLVT, and the repair buffers
  added to them. A stage after detailed routing (``flow/vt_swap.tcl``) therefore moves each logic cell to RVT, or an
  SLVT cell to LVT, where every path through it keeps ``vt_swap_setup_margin`` (10 ps) at SS on the router's
  extraction, 85 ps on the register files' paths and at the flops at their ends, with hold at FF and its output slew
  no worse. The cells keep their footprint, pins and wires, so no net is routed again; only the fillers are placed
  again, since a gap takes its neighbours' threshold voltage. The clock tree, the clock gates and the spares stay as
  they are, so the insertion delay is the tree's.

Spare cells
~~~~~~~~~~~

The layout carries 32 groups on an 8 by 4 grid over the core, placed by ``flow/spares.tcl`` after global placement.
Each group holds two NAND2x1, two NOR2x1, two INVx1, an AOI22x1, an OAI22x1, an XOR2x1 and a BUFx2 in RVT, two
SDFHx1 scan flops and two TIELOx1, 14 cells and 1.79 um2. In all that is 448 cells (0.85% of the cells) and
57.4 um2. A grid point that falls on a register file or its halo moves to the nearest free row.

* Gates and ties are dont_touch, every gate input is tied low, and every gate output is open.
* Flops are not dont_touch, since that stops the tree builder. Their clock joins the clock port's net before the
  tree is built, so the tree balances them with the other ungated flops, SE joins the nearest leaf of the
  ``scan_enable`` tree, D is tied low, and the re-stitch puts them in the chains. A flop brought into use is then
  clocked and tested already.
* ``flow/write_spare_map.tcl`` writes the spare map from the routed layout (group, cell, master, instance, location,
  tied nets), and fails if a spare is missing, a gate has lost its dont_touch or a tied input is not on a tie cell.
  The map is a hand-off view.

The project's checks see the spares as follows. Scan shift simulation runs through all 16 chains with the 64 spare
flops in them. The four-state reset simulation sees the spare flops as flops without reset, as the rest of the
netlist has them, and they drive only SI pins, so no control output can be unknown from them. The Vt check counts
them as RVT cells. The utilization check reads the floorplan before the spares, and sign-off's cell area includes
them. The floorplan and scan check traces the chains over every scan flop, spares included, and the scan enable
tree reaches their SE pins.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2
   * - power at TT, workload
     - at most 35.8 mW (specification's goal)
     - 36.83 mW
   * - cell area, spares included
     - at most 8,850 um2 (specification's goal)
     - 8,962.8 um2
   * - hold cells
     - at most 2,000 (``make recovery-check-hold-cells``)
     - 4,885
   * - spare cells
     - about 1%, 32 groups, in the chains, balanced
     - none
   * - register-file paths at SS
     - at least 65 ps on reads and writes
     - +88.0 and +76.9 ps
   * - drop-in
     - pins, pin order, outline, M7 straps, insertion within 10 ps of 217.8, 164.9 and 135.4 ps, port window 30 ps
     - reference
   * - every limit of release 1.2
     - setup at SS at 1,111 ps, hold, port budgets, Vt, IR, layers and straps, no router violations, DRC, LVS,
       function
     - passed

The IR drop should fall with the power, from 2.85% on VSS.

Measured
~~~~~~~~

From the release run of release 1.3 (run 020, flow of commit 8eac1b6, final DEF ``24f37036``), against the plan
above and release 1.2 (run 017):

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - release 1.3
     - release 1.2
   * - power at TT, workload
     - at most 35.8 mW
     - 35.741 mW
     - 36.826 mW
   * - standard cells, with the register files' switching
     - at most 16.31 mW
     - 16.25 mW
     - 17.34 mW
   * - hold-repair buffers
     - about 0.8 mW less
     - 0.39 mW
     - 1.37 mW
   * - hold cells
     - at most 2,000
     - 1,966, of them 1,068 from input buffers to D and 78 on QN-to-SI hops
     - 4,885, of them 2,499 and 1,136
   * - leaf-crossing scan hops
     - under 600
     - 566 of 8,969 (run 019)
     - 3,888 of 8,905
   * - cell area, spares included
     - at most 8,850 um2
     - 8,763.8 um2
     - 8,962.8 um2
   * - setup at SS, sign-off
     - not negative
     - +9.8 ps
     - +46.9 ps
   * - hold at FF, sign-off
     - not negative
     - +11.0 ps
     - +6.7 ps
   * - cells moved to a higher threshold voltage after routing
     - not planned at first
     - 4,498 (712 SLVT and 3,303 LVT to RVT, 483 SLVT to LVT), 0.108 mW
     - none
   * - static IR drop
     - below 2.85%
     - 2.61% and 2.74%
     - 2.64% and 2.85%

Hold repair and the re-stitch gave what the plan expected of them, and the spare flops with the tree that reaches
them took back about 0.23 mW (run 019). Power recovery in the tree stage and the threshold-voltage stage then met the goal by
0.06 mW. The slack that these gave to power is gone from the layout: release 1.3 keeps +9.8 ps at SS, against
release 1.2's +46.9 ps.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level and top module
     - ``rename_unit``
   * - modes
     - ``func``, ``shift``
   * - clocks in the constraints
     - ``core_clk``, ``scan_clk``, both on port ``clk``
   * - port prefixes
     - ``decode_``, ``config_``, ``scan_``, ``dispatch_``, ``commit_``, ``flush_``, ``release_``, ``fill_in``,
       ``fill_out``
   * - parameter
     - ``INT_RENAME_REGS`` (planned 128, set to 112, accepted 96 to 160)
   * - testbench figures of the workload run
     - ``FIGURE uops_per_cycle``, ``FIGURE rename_latency_cycles``, ``FIGURE restore_latency_cycles``
   * - testbench runs
     - ``+test=workload``, ``+test=reset``, ``+test=flush``, ``+test=caps``, ``+test=config``, ``+test=parity``,
       ``+test=contention``, ``+test=back_to_back``, ``+test=bank``

Measured figures
----------------

The figures below are filled in from the runs named, and the estimates above are then checked against them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``INT_RENAME_REGS`` at first synthesis
     - 128, the planned value (flow synthesis at commit 4a56328)
   * - cell count at first synthesis
     - 51,644 cells, 8,813 registers
   * - ``INT_RENAME_REGS`` chosen
     - 112. One synthesis per setting at commit b9522e0 gave 52,565, 52,126, 52,283, 52,553 and 52,756 cells at 96,
       112, 128, 144 and 160. The spread lies within synthesis's own variation, so the setting moves the size little,
       and 112 came nearest 50,000.
   * - RTL freeze commit
     - 296acb5. Later RTL changes need a reason from a report, a review or a failing test. The one change since
       (commit 854d73b) adds the queue pool sizes, the pool claim and the minimum caps and floors (second review,
       cases S1, S6 and S7 in *Design review*), and lets a group through when a cap below occupancy is of a resource
       it does not need. It keeps the outline.
   * - cell count at RTL freeze
     - 52,508 cells (flow synthesis of the frozen RTL, run 009); 52,315 cells and 47.99% at the floorplan after the
       change at 854d73b (run 010)
   * - outline at RTL freeze
     - die 205.74 x 102.87 um, exactly twice as wide as tall, core 201.42 x 98.55 um (2.16 um inside the die on every
       side); 47.99% with 7,832.6 um2 of cells (8,855 flops at scan flop area) and 1,693.9 um2 of macros (run 011). Runs
       009 and 010 had a core of twice its height in a die of 203.58 x 103.95 um.
