Rename unit interface
=====================

The rename unit takes decoded groups of up to four uops from one thread per cycle, renames their registers onto
physical tags, allocates the thread's share of the core's resources and hands the renamed group to dispatch. Commit,
flush and queue releases come back from the core and return what a group held. A sideband configuration port sets the
caps and the cap controller. The L2-to-L1 fill bus passes through the block in two register stages.

Everything here is seen at the ports of ``rename_unit`` or through the configuration registers. Times are counted in
edges of ``clk``. An edge *samples* a port, and a transfer with a ready takes place at the edge that samples both valid
and ready high.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - default
     - range
     - meaning
   * - ``INT_RENAME_REGS``
     - 112
     - 96 to 160, even
     - integer rename registers, shared by the two threads

Integer tags run from 0 to 63 + ``INT_RENAME_REGS``. FP tags run from 0 to 127. Every tag port is 8 bits wide, and an
FP tag has bit 7 clear.

Architectural register ``r`` of a thread is named by its class and a 5-bit index. The map entry of a register is
``e = 32 * fp + index`` (0 to 63). After reset, entry ``e`` of thread ``t`` holds tag ``32 * t + index`` of its class,
and the free lists hold every other tag: integer tags 64 and up, FP tags 64 to 127.

Ports
-----

All ports are synchronous to ``clk``. Slot ``s`` (0 to 3) of a group is the ``s``-th field of each vector, slot 0 the
oldest. Source ``n`` (0 or 1) of slot ``s`` is field ``2 * s + n`` of a source vector.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the one clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``decode_valid``
     - in
     - 1
     - a group is offered
   * - ``decode_thread``
     - in
     - 1
     - its thread
   * - ``decode_ready``
     - out
     - 2
     - bit ``t``: thread ``t``'s input queue takes a group at the next edge
   * - ``decode_uop_valid``
     - in
     - 4
     - slot holds a uop
   * - ``decode_src_valid``
     - in
     - 8
     - source reads a register
   * - ``decode_src_fp``
     - in
     - 8
     - source is an FP register
   * - ``decode_src_index``
     - in
     - 40
     - 5-bit source index, field ``2 * s + n``
   * - ``decode_dst_valid``
     - in
     - 4
     - uop writes a register
   * - ``decode_dst_fp``
     - in
     - 4
     - destination is an FP register
   * - ``decode_dst_index``
     - in
     - 20
     - 5-bit destination index
   * - ``decode_branch``
     - in
     - 4
     - uop is a branch that needs a checkpoint
   * - ``decode_load``
     - in
     - 4
     - uop takes a load queue entry
   * - ``decode_store``
     - in
     - 4
     - uop takes a store queue entry
   * - ``decode_control``
     - in
     - 128
     - 32-bit field per slot, passed through unchanged
   * - ``config_req_valid``
     - in
     - 1
     - a request packet is offered
   * - ``config_req_data``
     - in
     - 64
     - request packet
   * - ``config_req_ready``
     - out
     - 1
     - the request is taken at the next edge
   * - ``config_resp_valid``
     - out
     - 1
     - a response packet is offered
   * - ``config_resp_data``
     - out
     - 64
     - response packet
   * - ``config_resp_ready``
     - in
     - 1
     - the response is taken at the next edge
   * - ``config_parity_error``
     - out
     - 1
     - sticky copy of the parity error flag (status register)
   * - ``scan_enable``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (inverted data, see Scan)

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``dispatch_valid``
     - out
     - 1
     - a renamed group is offered
   * - ``dispatch_ready``
     - in
     - 1
     - dispatch takes it at the next edge
   * - ``dispatch_thread``
     - out
     - 1
     - its thread
   * - ``dispatch_rob_row``
     - out
     - 6
     - ROB row of the group
   * - ``dispatch_checkpoint_valid``
     - out
     - 1
     - the group holds a branch and took a checkpoint
   * - ``dispatch_checkpoint``
     - out
     - 5
     - checkpoint id
   * - ``dispatch_uop_valid``
     - out
     - 4
     - as given at decode
   * - ``dispatch_src_valid``
     - out
     - 8
     - as given at decode, for valid slots
   * - ``dispatch_src_fp``
     - out
     - 8
     - as given at decode
   * - ``dispatch_src_tag``
     - out
     - 64
     - 8-bit source tag, field ``2 * s + n``
   * - ``dispatch_dst_valid``
     - out
     - 4
     - as given at decode
   * - ``dispatch_dst_fp``
     - out
     - 4
     - as given at decode
   * - ``dispatch_dst_tag``
     - out
     - 32
     - newly allocated destination tag
   * - ``dispatch_branch``, ``dispatch_load``, ``dispatch_store``
     - out
     - 4 each
     - as given at decode
   * - ``dispatch_control``
     - out
     - 128
     - as given at decode
   * - ``commit_valid``
     - in
     - 1
     - a ROB row commits
   * - ``commit_thread``
     - in
     - 1
     - its thread
   * - ``commit_rob_row``
     - in
     - 6
     - the row
   * - ``commit_mask``
     - in
     - 4
     - bit ``s``: slot ``s`` retired; a valid slot with its bit clear was squashed
   * - ``commit_ready``
     - out
     - 1
     - the commit is taken at the next edge
   * - ``flush_valid``
     - in
     - 1
     - flush request, taken at every edge that samples it
   * - ``flush_thread``
     - in
     - 1
     - thread to flush
   * - ``flush_kind``
     - in
     - 1
     - 0 branch flush, 1 thread flush
   * - ``flush_checkpoint``
     - in
     - 5
     - checkpoint of the mispredicted branch (branch flush)
   * - ``flush_rob_row``
     - in
     - 6
     - ROB row of that branch (branch flush)
   * - ``release_issue``
     - in
     - 6
     - 3-bit count per thread (field ``t``), issue queue entries freed, 0 to 4
   * - ``release_load``
     - in
     - 6
     - load queue entries freed, 0 to 4 per thread
   * - ``release_store``
     - in
     - 6
     - store queue entries freed, 0 to 4 per thread
   * - ``release_checkpoint_valid``
     - in
     - 2
     - bit ``t``: a branch of thread ``t`` resolved correctly
   * - ``release_checkpoint``
     - in
     - 10
     - its checkpoint id, 5 bits per thread

North and south edges
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``fill_in``
     - in
     - 600
     - data [511:0], check [575:512], control [599:576]; bit 576 marks a valid beat
   * - ``fill_out``
     - out
     - 600
     - the same bits, two edges later

Renaming
--------

Decode offers a group with ``decode_valid`` and ``decode_thread``. It is taken at an edge that samples
``decode_valid`` and ``decode_ready[decode_thread]`` high, into that thread's input queue of two entries. Decode may
offer a group of either thread at any time, and may change or withdraw an offer that was not taken.
``decode_ready[t]`` is a register. It is high when thread ``t``'s queue holds at most one group after the edge, so a
thread can send one group every cycle while its groups are renamed as fast as they come.

A group is legal when it holds at most one valid uop with ``decode_branch`` set. Slots need not be contiguous. A group
with no valid uop is renamed like any other and takes a ROB row and nothing else. Fields of invalid slots, and the source
and destination fields whose valid bit is clear, are ignored and are passed to dispatch unchanged.

Each cycle the rename stage takes at most one group, the head of one thread's queue, and renames it all at once or not
at all. A head can be renamed when all of these hold:

* the thread is not held by a flush (see Flush),
* the output queue held at most one group at the start of the cycle,
* for each of the seven resources, the group's need is at most the thread's headroom (cap less occupancy, zero when the
  cap is below occupancy),
* for issue, load and store queue entries, the group's need is also at most the pool's space, and the other thread
  did not claim the pool at the edge before (see Resources and caps),
* the integer and FP pick queues hold at least as many tags as the group has integer and FP destinations,
* a ROB row is free, and a checkpoint is free when the group holds a branch.

When both heads can be renamed the threads take turns, starting with thread 0 after reset. When one can, it is taken.
After every group renamed the other thread has the first claim. A thread that cannot be renamed never stops the
other, except through the shared queue pools (see Resources and caps).

A renamed group of thread ``t`` gets:

* for each valid source, the tag that the thread's map gives its register, or the new tag of the youngest older slot in
  the same group that writes the same register (class and index),
* for each valid destination, a new tag of its class taken from the pick queue, in slot order,
* the next free ROB row, and, when it holds a branch, a free checkpoint.

The thread's map is then updated: each valid destination's entry takes its new tag, the youngest slot winning where
two slots of the group write one register. When the group holds a branch in slot ``b``, its checkpoint records the map
as it stands after slot ``b``: older groups, slots 0 to ``b`` of this group, and none of the younger slots.

The renamed group lands in the output queue (two entries, shared by both threads, in rename order) at the edge that
renames it, and is offered on the dispatch ports from that edge. Dispatch takes it at an edge that samples
``dispatch_valid`` and ``dispatch_ready`` high. A group taken from decode at edge ``n`` is therefore offered from edge
``n + 1`` and can be taken at edge ``n + 2`` at the earliest.

The new tags that a group receives, its ROB row and its checkpoint are picked by the unit. Their values are free within
the rules above, and a tag, row or checkpoint freed at edge ``n`` may be handed out again from edge ``n + 2`` on.
A row or checkpoint freed at edge ``n`` counts as free in the rule above from edge ``n + 2``.

Resources and caps
------------------

.. list-table::
   :header-rows: 1

   * - index
     - resource
     - pool
     - a group needs
     - returned by
   * - 0
     - integer registers
     - ``INT_RENAME_REGS``
     - one per valid integer destination
     - commit, walk
   * - 1
     - FP registers
     - 64
     - one per valid FP destination
     - commit, walk
   * - 2
     - ROB rows
     - 64
     - 1
     - commit, walk
   * - 3
     - issue queue entries
     - 64, register ``0x2C``
     - one per valid uop
     - ``release_issue``, a dropped group
   * - 4
     - load queue entries
     - 48, register ``0x2D``
     - one per valid load
     - ``release_load``, a dropped group
   * - 5
     - store queue entries
     - 32, register ``0x2E``
     - one per valid store
     - ``release_store``, a dropped group
   * - 6
     - checkpoints
     - 32
     - 1 when the group holds a branch
     - ``release_checkpoint``, flush

Occupancy of a thread counts what its renamed groups still hold. It rises at the edge that renames a group and falls at
the edge that returns the resource. Caps and occupancies are 8-bit counts. Caps of the two threads may add up to more
than a pool, and a cap may be set below the occupancy, in which case the thread waits for returns. Release counts that
would take an occupancy below zero leave it at zero. At an edge that also renames a group of the thread, the clamp
applies after the group's need is added.

The registers, ROB rows and checkpoints are held in the unit, so their free lists bound what both threads hold
together. The issue, load and store queues belong to the core, and their sizes are programmed as pool sizes
(registers ``0x2C`` to ``0x2E``). The pool's space is the pool size less the occupancies of both threads, and zero
when they add up to the pool size or more. A group is renamed only when its need fits the pool's space as well as
its thread's headroom, so both threads together never hold more queue entries than the pool size. Allocation uses a
pool size, like a cap, from the edge after it is written. A pool size written below what the threads hold stops that
resource for both until returns make room for a group's need.

Caps that add up to more than a pool could let one thread, taking small groups as fast as entries return, keep the
pool too full for the other thread's larger group. At each edge the unit therefore looks at the thread with the first
claim (see Renaming). When its head is not held by a flush and fits its headroom for every resource, but not the
space of a pool, that pool is claimed for it at that edge. At the next edge a group of the other thread that needs any
entry of a claimed pool is not renamed. The claimed pool then only fills up with returns until the waiting group
fits, so neither thread can starve the other through a pool.

A cap or floor is never below the largest need of one group: 4 for integer and FP registers and for issue, load and
store queue entries, and 1 for ROB rows and checkpoints. A configuration write stores the low 8 bits of its data, or the
minimum when they are smaller, and pool sizes likewise never go below 4. The cap controller never moves a cap below
its floor. A thread whose cap stands at the minimum can therefore always rename its next group once the entries it
needs have been returned.

Releases are sampled at every edge and applied one edge later: a release sampled at edge ``n`` lowers the occupancy at
edge ``n + 1``. ``release_checkpoint_valid[t]`` frees checkpoint ``release_checkpoint[5t+4:5t]`` when it is valid and
owned by thread ``t`` at that edge, and is ignored otherwise. The core sends no release for a checkpoint that a flush
named or squashed, nor for issue, load or store entries of a group that was dropped.

Both threads are drained when every renamed row has been committed or walked, no group is held in an input or
output queue, and the core has released every issue, load and store entry and resolved or flushed every branch. Once
the last of these returns has been applied, every occupancy register reads 0, its reset value, so each pool's space
equals its pool size. The free lists then hold every ROB row, every checkpoint and every tag that no map entry holds,
which is ``INT_RENAME_REGS`` integer tags and 64 FP tags as after reset, less the tags that history-buffer parity
errors have lost (see Parity errors). A thread whose caps allow it can take all of them again.

Commit
------

Commit names a ROB row of a thread with ``commit_valid``, ``commit_thread``, ``commit_rob_row`` and ``commit_mask``.
It is taken into a commit queue of two entries at an edge that samples ``commit_valid`` and ``commit_ready`` high.
``commit_ready`` is a register, high when the queue holds at most one entry after the edge.

The core commits the rows of a thread in the order they were renamed, each once, and only rows whose groups it took at
dispatch. A row whose slots all lie behind a flush point is never committed (it is walked). Mask bits of slots that
hold no valid uop are always 0, so the number of set mask bits is the number of retired slots.

A commit reads the row's history-buffer entry and, one edge later:

* frees the old tag of each retired slot with a valid destination,
* frees the new tag of each valid slot with a valid destination whose mask bit is clear,
* writes the new tag of each retired destination into the thread's retirement map, in slot order,
* lowers the integer, FP and ROB occupancy by the row's destinations and one row, and frees the row,
* adds the number of retired slots to the thread's commit count.

The branch row of a branch flush is committed with a mask of its slots up to and including the branch.

The core raises a thread flush only when the last commit of the thread that it will send is taken at or before the
edge that takes the flush. That includes the commit, with a mask of its older slots, of the row whose uop caused the
flush, when such a row has older slots to retire. At the edge that takes a thread flush of thread ``t``, a commit of
``t`` is therefore never waiting with ``commit_ready`` low, and after that edge the core sends no commit of a row of
``t`` renamed before it. Such a commit would free tags that the flush's walk frees as well.

Flush
-----

A flush is taken at every edge ``f`` that samples ``flush_valid`` high. There is one flush port, so at most one flush is
taken per edge.

Branch flush (``flush_kind`` 0). ``flush_checkpoint`` must name a checkpoint of a group of the thread that dispatch has
already taken, and ``flush_rob_row`` that group's row. A branch flush whose checkpoint is not valid and owned by the
thread at edge ``f`` is ignored.

* Decode takes the flush at the same edge ``f``. From the cycle after edge ``f`` it offers no group of the thread that
  was formed before the flush, so ``decode_valid`` for the thread is low then or carries a group of the corrected
  path. A group that decode was holding because ``decode_ready[t]`` was low is withdrawn.
* Groups of the thread taken from decode at or before edge ``f`` and not yet taken at dispatch are dropped, and none
  of them is offered after edge ``f``. A group of the thread taken at dispatch at or before edge ``f`` was taken by the
  core, and ``dispatch_valid`` is low in the cycle after edge ``f`` if the head of the output queue belongs to the
  thread. Groups taken from decode after edge ``f`` are kept and renamed on the restored map.
* The dropped groups leave the input and output queues at edge ``f + 1``. ``decode_ready[t]`` follows its usual rule
  at edge ``f``, so it can be low in the cycle after ``f``, and it is high from edge ``f + 1``. The rename stage sees the
  output-queue entries of dropped groups as free from edge ``f + 1``, so a group can be renamed into them at edge
  ``f + 1``.
* A dropped group that was renamed returns its issue, load and store entries at once, at edge ``f + 2``.
* Every ROB row of the thread renamed after the branch's row is squashed, and so is every checkpoint of the thread
  taken after the branch's. The named checkpoint is freed too, once its row has been read, and the core sends no
  release for it. Rows older than the branch are never squashed, however many flushes of the thread pass while
  they wait to commit.
* The thread's map is restored from the checkpoint. Renaming of the thread stops at edge ``f + 1`` and resumes when the
  map is restored: a group of the thread that is waiting in its input queue is offered on the dispatch ports from edge
  ``f + 3``.

Thread flush (``flush_kind`` 1). Decode withdraws the thread's older groups and every group of the thread not yet
taken at dispatch is dropped, as for a branch flush. Every ROB row and checkpoint of the thread is squashed, except
rows whose commits were taken at or before edge ``f``, which complete as commits first. Renaming of the thread stops at edge ``f + 1``. The map is then loaded from the retirement map, and
a waiting group of the thread is offered from edge ``f + 2`` when no commit of the thread is queued or being read, and
from edge ``f + 4`` at the latest.

Squashed rows are walked. Each walk step reads one squashed row's history-buffer entry and, one edge later, frees the
new tag of every valid slot with a valid destination, lowers the integer, FP and ROB occupancy and frees the row. Rows
are walked in any order. Squashed checkpoints are freed at the flush, and the checkpoint occupancy falls at edge
``f + 1`` or ``f + 2``. The thread renames again as soon as its map is restored, while the walk goes on.

The history buffer has one read port, shared by commits and walk steps. When both wait, they take turns, so neither
starves, except that the queued commits of a thread under a thread flush go first.

Restore latency
~~~~~~~~~~~~~~~

The restore latency counts the cycles from the flush on the pins (the cycle that ends at edge ``f``) to the edge that
writes the restored map. With a group of the thread waiting in its input queue before the flush, it equals the edge at
which that group is first offered at dispatch less the flush edge ``f``. A branch flush gives 3 and a thread flush at
most 4, against a limit of 4. The rename latency is the
edge at which a group is taken at dispatch less the edge at which it was taken from decode, with dispatch ready, no
other group waiting to be renamed and every resource that the group needs free: 2, against a limit of 4.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - commit and walk both waiting for the history-buffer read port
     - they take turns; a thread flush's queued commits go first
   * - a configuration write that takes effect at the edge of a cap-controller move of the same cap
     - the configuration write wins and that move is lost; moves of other caps stand; a write between the epoch's
       end and the move is overwritten by the move (see Cap controller)
   * - a tag freed and the same bank allocating at one edge
     - the freed tag is not handed out before edge ``n + 2``; which tag a group gets is free
   * - flush and commit of one thread at one edge
     - the commit is of an older row and completes; the flush takes effect as above
   * - thread flush of a thread whose commit waits at the pins with ``commit_ready`` low
     - cannot meet: the core raises a thread flush only after its last commit of the thread was taken (see Commit)
   * - branch flush naming checkpoint ``c`` and a release of ``c`` at one edge (the core sends no such release, but
       the unit tolerates it)
     - the flush frees ``c`` once; the release is ignored
   * - release of a checkpoint squashed by a flush one edge earlier (tolerated as above)
     - ignored
   * - snapshot write and restore of one checkpoint
     - cannot meet: a flush names only a checkpoint of a group already taken at dispatch, whose snapshot was written
       the edge after renaming; the memory wrapper asserts it
   * - two flushes of one thread while a walk runs
     - each is carried out in turn at its own edge; the map ends as the later flush gives it; rows and checkpoints
       squashed by either stay squashed and are walked or freed once
   * - history-buffer row written and read in one cycle
     - cannot meet: a row is written the edge after renaming and read only by its commit or walk step; the memory
       wrapper asserts it
   * - ``decode_valid`` for a thread whose ready is low
     - not taken; decode keeps offering or withdraws

Parity errors
-------------

Every checkpoint word and every history-buffer entry carries parity. When a restore reads a checkpoint with bad parity,
the map is not loaded. The thread stays held until the branch's row has been committed, and its map is then loaded from
the retirement map, which by then equals the snapshot. A commit or walk step that reads a history-buffer entry with bad
parity frees no tag and writes no retirement map entry, but frees the row and lowers the occupancy by the row's
destination counts, which the unit keeps apart from the history buffer. Its tags are lost to the free lists.

A commit whose entry fails parity still adds its retired slots, the set bits of ``commit_mask``, to the commit count.
Each error sets the parity error flag in the status register, which drives ``config_parity_error``, and counts in its
error counter. A later flush of the thread that is held cancels the hold and restores as usual.

Error injection (register ``0x2B``) arms a single error. Bit 0 inverts bit 0 of map entry 0 in the next snapshot
written, so that a restore from that checkpoint fails parity. Bit 1 inverts parity bit 0 of one slot in the next
history-buffer row written, the slot that bits 3:2 name. Slots 0 and 1 are held in the first history-buffer register
file and slots 2 and 3 in the second, so every slot of a row, in both register files, can be given an error. An armed
bit clears when its error has been written, and bits 3:2 keep their value.

Configuration port
------------------

A request is taken at an edge that samples ``config_req_valid`` and ``config_req_ready`` high. Every request gets one
response, in request order. ``config_req_ready`` is a register, high after an edge when the response queue then holds
at most one response, counting that of a request taken at that edge. A write takes effect one edge after the request
is taken, and a read returns the register's value after the edge that takes the request. The response is offered from
one edge after the request is taken, and stays offered until ``config_resp_ready`` takes it.

.. list-table:: Request packet
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1 write, 0 read
   * - 62:56
     - zero
   * - 55:48
     - register address
   * - 47:0
     - write data, low bits used

.. list-table:: Response packet
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1 when the address holds no register, or a write named a read-only register
   * - 62:56
     - zero
   * - 55:48
     - register address
   * - 47:0
     - read data, or for a write the register's new value; zero with bit 63 set

A write to a read-only register or to an unused address changes nothing.

Registers
~~~~~~~~~

``t`` is the thread and ``r`` the resource index of the resources table. Reset values are shown for
``INT_RENAME_REGS`` = 112 where they follow from it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - width
     - reset
   * - ``0x00 + 8t + r``
     - cap of thread ``t``, resource ``r``
     - RW
     - 8
     - half the pool: 56, 32, 32, 32, 24, 16, 16
   * - ``0x10 + 8t + r``
     - floor of thread ``t``, resource ``r``
     - RW
     - 8
     - an eighth of the pool: 14, 8, 8, 8, 6, 4, 4
   * - ``0x20 + r``
     - delta of resource ``r``
     - RW
     - 8
     - 1
   * - ``0x28``
     - commit target per epoch, priority thread
     - RW
     - 16
     - 0
   * - ``0x29``
     - epoch length in cycles (values below 16 act as 16)
     - RW
     - 16
     - 1024
   * - ``0x2A``
     - control: bit 0 controller enable, bit 1 priority thread
     - RW
     - 2
     - 0
   * - ``0x2B``
     - error injection: bit 0 checkpoint, bit 1 history buffer, bits 3:2 history-buffer slot
     - RW
     - 4
     - 0
   * - ``0x2C + r - 3``
     - pool size of resource ``r`` (issue, load, store queue entries)
     - RW
     - 8
     - 64, 48, 32
   * - ``0x30 + 8t + r``
     - occupancy of thread ``t``, resource ``r``
     - RO
     - 8
     - 0
   * - ``0x40 + t``
     - commit count of thread ``t`` in the running epoch
     - RO
     - 16
     - 0
   * - ``0x42 + t``
     - commit count of thread ``t`` in the last finished epoch
     - RO
     - 16
     - 0
   * - ``0x44``
     - checkpoint parity errors
     - RO
     - 16
     - 0
   * - ``0x45``
     - history-buffer parity errors
     - RO
     - 16
     - 0
   * - ``0x46``
     - status: bit 0 parity error flag, write 1 to clear
     - RW1C
     - 1
     - 0
   * - ``0x48 + t``
     - cap-bound cycles of thread ``t`` in the last finished epoch (from release 1.1)
     - RO
     - 16
     - 0

A write of a cap, floor or pool size below its minimum (see Resources and caps) stores the minimum, and its response
returns the stored value. Commit counts and error counters stop at their largest value. A write to ``0x46`` with bit 0 clear changes nothing. A
parity error at the edge of a write that clears the flag leaves it set, and that write's response returns 1.

Cap controller
--------------

The controller counts each thread's retired uops in epochs of the programmed length, whether or not it is enabled. At
the last edge of an epoch the running counts move to the last-epoch counts and restart from zero. When it is enabled it
then compares the priority thread ``p``'s count ``c`` with the target ``T``, and ``o`` is the other thread:

* ``c < T``: ``k = 1 + floor(10 * (T - c) / T)``, at most 10. For each resource the move is
  ``min(k * delta, cap[o] - floor[o])``, or nothing when ``cap[o]`` is at or below ``floor[o]``. ``cap[o]`` falls and
  ``cap[p]`` rises by the move, and ``cap[p]`` stops at 255.
* ``c >= T``: for each resource the move is ``min(delta, cap[p] - floor[p])``, or nothing when ``cap[p]`` is at or
  below ``floor[p]``. ``cap[p]`` falls and ``cap[o]`` rises by it.

The first epoch starts at edge ``e + 1`` after reset, and an epoch ends at the first edge at which its count of edges
reaches the current length, so a new length applies at once. The controller takes target, priority thread, enable,
caps, floors and deltas as they stand before the epoch's last edge ``E``, and the commit counts including the commits
applied at ``E``. It writes the new caps at edge ``E + 4``, and only the two caps of each resource whose move is not
zero. A configuration write of such a cap that takes effect at edges ``E + 1`` to ``E + 3`` (its request taken at
``E`` to ``E + 2``) is overwritten at ``E + 4``, and one that takes effect at ``E + 4`` wins. A rising cap stops at
255 in both cases. Allocation uses a cap from the edge after it is written.

Cap-bound cycles
~~~~~~~~~~~~~~~~

From release 1.1 the controller also counts, for each thread, the cycles in which caps hold the thread back. A cycle
is cap-bound for thread ``t`` when, just before the edge that ends it, thread ``t``'s input queue holds a group and
that head group's need exceeds the thread's headroom for at least one of the seven resources. Headroom and need are
those of the renaming rule (see Renaming), so such a head is never renamed at that edge. The cycle counts whatever
else also holds the head: a flush, a full output queue, a pool's space or claim, the pick queues, or no free row or
checkpoint. A head that fits its headroom for every resource never counts, whether or not it is renamed, and a thread
with an empty input queue never counts.

The running count of each thread restarts at every epoch end, like the commit counts. At the epoch's last edge ``E``
the finished count (register ``0x48 + t``) takes the running count including the cycle that ends at ``E``, and the
running count restarts from zero, so the next epoch's first cycle is the one that ends at ``E + 1``. Only the finished
count can be read. It counts whether or not the controller is enabled.

The length in force at an edge is the value that register ``0x29`` holds before that edge, so a length written at
edge ``w`` is first used at ``w + 1``, as a cap is. An epoch therefore ends no later than its 65,535th edge, and a
shorter length written during an epoch that has already reached it ends the epoch at ``w + 1``. Neither count can
pass 65,535, so both are 16 bits wide and neither needs to stop at its largest value.

The count is exact against the occupancies that the unit holds at each edge. Where Flush leaves the time of a return
free (the order of walk steps, the edge at which squashed checkpoints lower the occupancy), the count follows the
unit's own choice.

Where the count meets other events at one edge:

.. list-table::
   :header-rows: 1

   * - at the edge ``n`` that ends a cycle
     - outcome
   * - the epoch's last edge
     - the cycle counts in the finished epoch, and the running count is zero after ``n``
   * - reset (``rst_n`` sampled low)
     - both counts are zero after ``n``. After reset no cycle counts before edge ``e + 3``: the first group can be
       taken from decode at ``e + 1``, and at ``e + 2`` it meets the reset caps, which are at least any group's need,
       with every occupancy at zero
   * - a flush of the thread taken at ``n``
     - the cycles that end at ``n`` and ``n + 1`` are judged on the head as it stands before each edge, which before
       ``n + 1`` can be a group that the flush drops. Later cycles count whenever a waiting group of the thread does
       not fit its headroom, even while the flush holds it
   * - a cap written at ``n``, by the configuration port or by the controller
     - the cycle is judged against the cap that stood before ``n``; the new cap applies from the cycle that ends at
       ``n + 1``, as for allocation
   * - a pool claimed at ``n``
     - the claim changes no count: the claiming thread's head fits its headroom, and a head held only by the other
       thread's claim fits its headroom too
   * - a read of ``0x48 + t`` taken at ``n``
     - taken at ``E``, the read returns the count of the epoch that ends at ``E``, including the cycle that ends at
       ``E``; taken before ``E``, it returns the epoch before

Fill bus
--------

``fill_out[599:576]`` equals ``fill_in[599:576]`` as sampled two edges earlier. ``fill_out[575:0]`` equals
``fill_in[575:0]`` of the latest valid beat (``fill_in[576]`` high) sampled two or more edges earlier, since the data
and check bits load only on a valid beat. Beats sampled at edges ``r`` to ``e`` of a reset never reach ``fill_out``.
The unit neither reads nor checks the bus.

Reset
-----

``rst_n`` is sampled at every edge. Reset starts at the first edge that samples it low (edge ``r``) and ends at the first
edge that samples it high (edge ``e``).

* From edge ``r`` on, ``decode_ready``, ``commit_ready`` and ``config_req_ready`` are low and ``dispatch_valid`` and
  ``config_resp_valid`` are low. A transfer at edge ``r`` itself is discarded, since its sender resets too.
* Flush, release and fill inputs sampled at edges ``r`` to ``e`` are ignored. ``fill_out[599:576]`` is zero from edge
  ``r + 2`` until the beats sampled after ``e`` arrive, valid or not. Data bits of the fill bus are not reset.
* At edge ``e + 1`` every register holds its reset value as listed above, the maps hold the identity mapping of
  Parameters, the free lists are full, no row, checkpoint or group is held, and the readies are high. The cycle after
  edge ``e`` is the first cycle after reset, and every port takes a transfer at edge ``e + 1``.
* ``config_parity_error`` is low from edge ``r + 2`` on.

The memories keep their contents through reset, but no row is valid after it.

Scan
----

In shift mode (``scan_enable`` high, clock at the scan shift rate) the 16 chains shift from ``scan_in[i]`` to
``scan_out[i]``. The scan flop drives only its inverted output, so a chain can invert: a chain of odd inversion count
gives ``scan_out[i]`` inverted. Clock gates pass the clock while ``scan_enable`` is high. In functional mode
``scan_enable`` is 0 and ``scan_out`` carries no functional data.
