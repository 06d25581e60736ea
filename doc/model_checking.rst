Model checking
==============

The page protocol is the part of Monohull-PVR that can go wrong without any
single unit being wrong. A page moves between stripes, five units share its
handle and tracker entry, and a status, a read-back, a pass and a drain can
meet in any order. We check it with two small Murphi models, and we keep a
Python reference model of the same protocol at transaction level.

``model/page_protocol.m`` follows the messages between the block, the channel
data-path block and firmware, and treats a message that its receiver's state
does not expect as an error. ``model/fail_requeue.m`` follows the
fail-to-requeue pipeline cycle by cycle, with the status buffers, the tracker
read, the allocators, the bad-block map port and the reissue queues. Both are
checked with rumur, an explicit-state checker for Murphi, from the Debian
package ``rumur``. ``make model`` installs it if it is missing, builds each
verifier with ``cc -O2 -mcx16``, runs it with four threads under a 300 s limit
and fails on any error, on an uncovered ``cover`` line or on the time limit.
Its output stays in ``build/model/``.

The page protocol model
-----------------------

A data page is admitted into the open stripe's next slot, its command is
taken by its channel, and the channel returns a status and then a read-back.
The block takes the status through a one-entry status buffer per channel. A
fail, or a read check over threshold, marks the page for relocation. The
relocated page either keeps its slot or reserves the open stripe's next slot
and queues a pass, as the interface specification, section Page life
at the ports, describes. Passes run one at a time in relocation order, and
admission waits while one is queued. A closed stripe drains in close order once
its members are verified and no pass uses its accumulator. Its parity page
takes a tracker entry, its command goes into the parity channel's new-command
slot, and the stream follows the command's handshake. The parity page is then
checked and retried like a data page, moves on at the retry limit, and is
restarted by firmware after ``PARITY_LOST``. At completion the entries and
handles are freed, and the sequence number is held until firmware acknowledges
the record.

Each page carries one bit of data, and the accumulators XOR it. Control never
depends on data and parity is linear, so a parity error is the XOR of some set
of page bits. The model lets at most one live page carry a 1, which is enough
to expose every such error in the run that marks one of the pages involved,
and keeps the state count down.

A handle is modelled as the buffer of its tracker entry. The interface
specification frees both at the same moment (completion, or the end of a
removal pass), and freeing undefines the buffer. Any later read of that handle
by a pass, a program or a read check is then a read of an undefined value,
which rumur reports as an error.

The checks are these.

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - Ownership
     - One open stripe. Each accumulator belongs to at most one stripe, and a
       free one is clear. Every data entry sits in exactly its own slot, and
       every parity entry belongs to its draining or completing stripe. A
       sequence number stays with its completed stripe until it is
       acknowledged.
   * - Data
     - At completion the parity page's programmed data equals the XOR of its
       members' data, and each member-table row holds the member's last
       location. A read check never runs on a released buffer.
   * - Order
     - No status or read-back arrives for a page that awaits none. No command
       issues before its pass, and no pass runs on a stripe without an
       accumulator. The parity stream finds its command already taken.
   * - Deadlock
     - rumur's deadlock check (no rule enabled), and the liveness property
       that the block can always return to idle (every entry free, no
       completion record waiting).

The fail-to-requeue model
-------------------------

The model has one rule, a ``clk_core`` cycle. Its inputs are a status
handshake on each channel (none, or a pass or fail for one of that channel's
pages) and ``cmd_ready``. The stages follow the six-cycle schedule of the
design:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - status handshake into the channel's two-entry status buffer
   * - 1
     - fail decode, round-robin among channels with a fail at the buffer
       head, tracker read
   * - 2
     - failed block's map address, retirement of the current block if it
       failed, queue credit, new location from the current block or the
       checked spare
   * - 3
     - mark-bad write of one bit through the map macro's bit mask
   * - 4
     - command formed
   * - 5
     - reissue queue write, or the page parks as relocation pending
   * - 6
     - relocated command valid on the port

A pass status leaves its buffer in cycle 1 without the arbiter. The map port
gives the mark-bad write priority, and a spare check reads the free list's
head in an idle cycle and decides in the next, dropping the block as
``BAD_SPARE`` if its bit is set. A parked page goes back in at cycle 1 when the
arbiter is free and its channel has queue room and a location.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - 7-cycle bound
     - A fail is uncontended when, at its handshake, it is the only fail
       handshake in that cycle, no other fail is in a buffer, a stage or
       parked, its queue is empty, and its channel has a location (a page left
       in a current block other than the failed one, or a checked spare). Such
       a fail must be picked in cycle 1, must not park, and must find its
       queue empty at the write, so its command is valid in cycle 6.
   * - Two fails in one map word
     - Every block whose mark has been written stays marked.
   * - No lost or doubled relocation
     - A page is in the pipeline exactly when one stage holds it, and queued
       exactly when its queue holds it. No location is given twice, and no
       location falls in a block already marked bad.
   * - No deadlock
     - Liveness: from every state, a state is reachable in which every failed
       page has reached its queue. rumur's own deadlock check is off, because
       the cycle rule is always enabled.

Sizes and results
-----------------

We used the smallest sizes at which the requests in question collide. A
stripe needs two data slots for a reservation to close it, and two
accumulators for a pass between stripes. The tracker then needs five entries,
as the first counterexample below shows. The channel count is two throughout.

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes
     - States
     - Rules fired
     - Time
   * - ``page_protocol``
     - 5 tracker entries, 2 accumulators, 2 sequence numbers, 2 data slots,
       reissue queue 1, retry limit 1, at most 2 pages with a failure at once
     - 3,318,873
     - 9,113,188
     - 161 s
   * - ``fail_requeue``
     - 3 pages (2 on channel 0, 1 on channel 1), 8 blocks per channel in
       words of 2, 2 pages per block, free lists of 4 and 1, status buffers
       of 2, reissue queue 1, retry limit 2
     - 125,348
     - 274,250
     - 6 s

Times are from one ``make model`` on a 15-core machine busy with other jobs,
with four threads. The search of ``page_protocol`` takes about 40 s and the rest is
rumur's liveness proof, which runs on one thread. Every ``cover`` line was
reached, among them a pass into a stripe closed by a later reservation and by
a flush, a parked relocation, the retry limit, an early ``wr_last``, a parity
page moved on and lost, a read-back waiting for its own status, a parity
command behind a host command, a stripe waiting for an acknowledged sequence
number, a stripe drained with no member left and a full tracker. In
``fail_requeue`` they include two fails in one map word a cycle apart, fails
on both channels at the arbiter, a dropped bad spare, a relocated page failing
in its new block and an uncontended fail reaching its queue.

What the models leave out
-------------------------

Both models were cut down to stay under five minutes, and these parts are
left out.

``page_protocol``:

* A third sequence number, so no stripe opens into an accumulator freed by a
  drained stripe whose parity page is still in flight. With three numbers the
  model had 4.8 million states with no failing page, and with one failing page
  its search passed 12 million states in three minutes before we stopped it.
* More than two pages with a failure history at once. A single page can
  still fail without limit, which the parity-lost path needs.
* Host pages on a channel of their choice. The model puts slot s on channel s
  mod 2, as firmware stripes them, and rotates the parity channel with the
  sequence number.
* The parity handle pool, the free lists and allocator, the error, release
  and completion queue limits, and firmware map writes. The pool is never
  empty and a location is always found.
* Timing. A pass is one step, so the wait for the end of a host page and the
  AXI4 arbitration against read check are not modelled. A channel holds one
  command at a time and its status buffer one entry, where the design has
  two. ``FRAME_LATE``,
  ``DESCRIPTOR_LAST``, ``READBACK_FRAME`` and unexpected statuses from a
  faulty channel are not modelled, and neither are resets.

``fail_requeue``:

* Host commands competing for the command port, passes delaying a queue
  entry's eligibility, read-check failures (statuses only), parity pages,
  firmware map accesses and ``FREE_BLOCK`` pushes.
* A second page on channel 1. With four pages the model ran past 400 s.

What the writer had to decide
-----------------------------

The specifications left these points open, and the models settle them. The
first four are written into the unit specification already. The others are
proposals for the interface specification.

1. The retry count goes up once for each failure, whether the page is
   relocated or parked. Our first pipeline model counted it at the queue
   write, so a page that parked and went back in was never counted and could
   relocate without limit.
2. The queue-full test counts relocations in flight as well as queue entries.
3. A failed block is marked bad at once even when its page parks, so the
   allocator never keeps handing out pages of a block known to be failing.
4. A closed stripe whose pages have all moved out or been removed still drains
   an all-zero parity page and completes with mask 0. A flush does not count
   a page that waits for its removal pass, nor a slot that such a page has
   left, so it leaves an open stripe with no live member open.
5. A read-back that reaches the block after its own pass status has been
   taken, but before the block has handled it, must wait for that status. It
   must not be reported as ``UNEXPECTED_READBACK``, because the page would
   then never be verified. The read check decides in the cycle after the
   read-back's first beat is presented. It claims the read-back for its tag if
   the entry waits for read-back with no result of its own for that tag still
   on the way into the entry, or if a pass status for the tag, taken on the
   channel of the page's command, has not yet been handled. It then holds
   ``rb_ready`` low on the first beat until the status has been handled. Any
   other read-back is reported as unexpected at once. The interface
   specification, section Page life at the ports, states the rule.
6. The handle of a page removed at the retry limit or after an early
   ``wr_last`` is reported only after its removal pass has read the buffer,
   because firmware may reuse it at once.
7. Pass statuses must not take the fail arbiter's slot. The unit
   specification's event arbiter serves statuses, read-check results and the
   tracker's own work in one round-robin, so a fail that meets a pass status
   on another channel in the same cycle loses a cycle, and with several it
   misses the 7-cycle figure. Either fails get their own arbiter or priority,
   or the definition of ``fail_requeue_cycles`` in the interface
   specification, section Throughput figures, must also exclude other statuses
   and read-check results in flight.
8. The definition of ``fail_requeue_cycles`` should also require that the
   channel's allocator has a location: a page left in a current block other
   than the failed one, or a checked spare. Without one the page parks until
   firmware pushes a free block.
9. A relocated command whose new block is marked bad after its allocation (by
   another page's fail in that block) is issued anyway, and its status and
   read check decide. The model reaches this case. We propose the interface
   specification say so under Allocators.

Counterexamples
---------------

Each row is a real run of the checker. The first row came up in the first run
of the message model, and the last in the first run of the pipeline model (we
reproduced it on the final model with a shorter free list). The second checks
a sizing rule that we had worked out by hand. The others put back, one at a
time, a rule that the design had already rejected, to confirm that the models
see the hazard. Each is a case of the top-level bench, named in the last
column.

.. list-table::
   :header-rows: 1

   * - Model and change
     - Trace
     - Bench case
   * - ``page_protocol``, read-back not held behind its status
     - A page is admitted, programmed with a pass status, and its read-back
       reaches the read check while the status is still in the buffer (4
       steps): "read-back for a page that awaits none".
     - ``model_readback_right_after_status`` (run ``review_b``): the first
       read-back beat comes in the cycle after the pass status handshake
       while other channels' statuses fill the arbiter, and the page
       verifies with no ``UNEXPECTED_READBACK``.
   * - ``page_protocol``, tracker of 4 entries
     - Two stripes close with two verified pages each, the tracker is full,
       and no parity page can take an entry (16 steps): deadlock. The tracker
       must have more entries than accumulators times data slots, which the
       design meets with 32 against 21.
     - ``model_parity_handles_held`` (run ``review_c``): no parity handle
       until three stripes are closed and verified, then one, and only the
       oldest stripe drains.
   * - ``page_protocol``, parity stream before its command
     - A page and an early page close stripe 0, the page verifies, and the
       stream starts before the parity command's handshake (8 steps).
     - ``second_review_3_parity_stream_after_command``
   * - ``page_protocol``, sequence number reused before acknowledgement
     - One page of stripe 0 fails and moves into stripe 1, stripe 0
       completes, a host page closes stripe 1, and the next stripe opens as
       sequence 0 with stripe 0's record unacknowledged (16 steps).
     - ``second_review_1_sequence_held_until_ack``
   * - ``page_protocol``, retry-limit handle returned at the failure
     - A page fails twice, its handle goes back at the second failure, and
       the removal pass reads a released buffer (8 steps).
     - ``model_retry_limit_handle_reuse`` (run ``review_b``): firmware pops
       ``ERROR`` and rewrites the ``RETRY_LIMIT`` handle's buffer at once,
       and the stripe's parity still checks.
   * - ``page_protocol``, drain without waiting for passes
     - Two pages fill stripe 0, one fails and reserves stripe 1, and the
       other verifies. Stripe 0 drains before the pass out of it (9 steps):
       "pass out of a stripe that has no accumulator".
     - ``model_closed_stripe_all_members_move`` (run ``review_b``): both
       members of a closed stripe fail and move, and the stripe drains only
       after both passes, as all zeros with mask 0.
   * - ``fail_requeue``, mark-bad by read, modify and write
     - Pages on blocks 0 and 1 of channel 0 (one map word) fail one cycle
       apart. Both read the word before either writes it, and block 0's bit
       is lost (8 cycles).
     - ``second_review_2_two_fails_one_map_word``
   * - ``fail_requeue``, pass statuses through the fail arbiter
     - A fail on channel 0 and a pass on channel 1 arrive in the same cycle.
       The round-robin serves the pass first, and the fail misses the bound
       (2 cycles).
     - ``model_fail_with_seven_pass_statuses`` (run ``review_b``): a fail
       in the same cycle as pass statuses on the other seven channels is
       relocated and reissued, 13 cycles from its status to the port. This is
       contention, so the figure leaves it out.
   * - ``fail_requeue``, credit from the queue alone
     - Two fails on channel 0 one cycle apart both find its one-entry queue
       empty at allocation, and the second write overflows it (8 cycles).
     - ``R2_reissue_queue_overflow``, extended with two fails one cycle
       apart on a channel whose queue has one free entry.
   * - ``fail_requeue``, the specification's literal uncontended case, free
       list of 2
     - A relocated page fails in the current block, which was the last free
       block. No spare is left, and the page parks with no other relocation
       under way (26 cycles).
     - ``model_fail_in_last_block`` (run ``firmware``): a fail in the current
       relocation block with an empty free list parks until ``FREE_BLOCK``,
       and is not counted in ``fail_requeue_cycles``.

The reference model
-------------------

``model/pvr_model.py`` is the page protocol at transaction level, with the
full sizes of the interface specification as its defaults (eight channels, 32
entries, three accumulators, stripes of seven, 32 sequence numbers). Each call
is one transfer at the ports or one register access: ``host_page``,
``take_command``, ``status``, ``readback``, ``take_parity``, ``flush``,
``push_free_block``, ``push_parity_handle``, ``read_completion``,
``ack_completion``, ``pop_release``, ``pop_error`` and ``parity_restart``. The
block's own work runs to completion after every call. It covers admission,
stripe slots and closing, relocation with slot reservation, passes, parity
pages, the retry limit, parity-lost and restart, completion and release order,
the allocators and framing errors. ``hold_passes`` keeps queued passes back,
as a host page or a read-check burst in progress does, so a case can stage a
flush against a waiting pass. A page is a list of beats, and a case can set
``page_beats`` to 4.

``make model-test`` runs ``model/test_pvr_model.py`` on the case files
``tests/cases/model_*.txt``. Each line is a step (``host``, ``take``,
``status``, ``readback``, ``parity``, ``flush``, ``ack``) or an ``expect``
line, and the harness checks a parity page against the XOR of the host data
that it sent itself. The cases are a full stripe, R1 (a flush while a pass
waits), the retry limit, parity lost and restart, early and late
``wr_last``, and a sequence number held until acknowledged.
``tests/cases/model_bad_release_order.txt`` expects the parity handle to be
released first, and the target fails unless the self-test rejects it. The
harness fails on a missing file, an unknown step or a case with no steps.

A randomized driver, run once by hand and not kept, checked the reference
model at full size over 200 seeds of 4,000 events each. It saw 1,456
completions, 2,322 relocations and 1,025 read-check failures, with every
completed stripe's parity equal to the XOR of its members' buffer data.
