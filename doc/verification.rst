Verification
============

The top-level bench is written from the interface specification, not from the
RTL. It models the eight channel data-path ports (commands with ready gaps,
statuses with injected failures, read-back with flipped bits, parity streams
stored in the buffer under their handle), the host write source, the AXI4
buffer (first beat eight cycles after AR, beats back to back) and firmware on
an AHB-Lite master. At each completion it checks independently that the parity
stored under the stripe's parity handle equals the XOR of its members' buffer
pages, and it checks the release order and the member-table rows. Sign-off's
``bench`` check runs it in Verilator, and ``make ci`` runs it with coverage and
mutants.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - sustained traffic on all channels, fails in mid host page and mid read
       check, a bad free-list head (R7, R8), the three figures
   * - ``reset_core``, ``reset_ahb``
     - each reset alone in mid-traffic, and an access in the first cycle after
       each reset ends (R3)
   * - ``reset_random``
     - 100 ns resets at random points of traffic, core, AHB-Lite and both
   * - ``reset_sweep``
     - the register map, transfers that the register port must not take
       (``ahb_transfers_not_taken``, below), and 100 ns resets swept over
       every cycle of a register transfer between the clocks
   * - ``review_a``
     - R5, R9, R10 and second-review cases 3 and 4
   * - ``review_r1``
     - R1 by flush and by admission, with the failure swept across the
       admission
   * - ``review_b``
     - R2, second-review case 2, and the model-checking cases: read-back
       right after its status, a fail among seven pass statuses, a closed
       stripe whose members all move, handle reuse after ``RETRY_LIMIT``
   * - ``review_c``
     - R4, second-review case 5, and parity handles held back until three
       stripes wait
   * - ``sequence``
     - second-review case 1, and a sequence number acknowledged while its
       stripe's handles are still entering the release queue
   * - ``firmware``
     - every error code, levels, counters, ``irq``, thresholds, retry limit 0,
       parity channel and rotation, map writes against mark-bad writes, and a
       fail in the last relocation block with an empty free list
   * - ``limits``
     - a page on tag 22 failing ten times at a retry limit of 9, three rounds
       of parked relocations behind a held command port (tags 2 to 29), and
       35 passes in five batches, so that every word of the pass queue is used
   * - ``readback_owner``
     - read-backs that are not a waiting page's own: a copy of a verified or a
       failed page 0 to 12 cycles after its read-back, and a read-back 3 to
       120 cycles ahead of its page's pass status. A read-back whose pass
       status is taken 0, 1 and 2 cycles after its first beat
       (``readback_with_pass_status``), and copies 0 to 12 cycles after
       one-beat read-backs, with another page's read-back in the cycle after
       one more (``readback_after_one_beat_readback``). A pass status behind a
       one-beat read-back, read-backs right after an early ``rb_last``, and
       leads 0 to 2 on a busy stream or on another channel (the three cases
       in the table below). The sign-off bench takes at most twelve runs, so
       these cases also run at the end of ``firmware``, and only there in
       sign-off.

In the sign-off bench check of 2026-12-30 (``signoff run
signoff/monohull_pvr.toml --only design,bench -j 6``) the longest run was
``firmware`` at 172,009 core cycles, against a watchdog of 2,000 us (about 230,000
cycles). The cases for leads 0 to 2 and for one-beat read-backs, added after
that check, bring ``firmware`` to 188,676 cycles (1,641 us). The three cases
below bring it to 212,434 cycles (1,847 us), still inside the watchdog. Each
counterexample of the Murphi models is one of these cases.

Further read-back claim cases
-----------------------------

The interface specification (Page life at the ports, Read check) makes a
read-back its page's own when the page's pass status has been taken on the
channel of its command no later than the read-back's first beat, with no
read-back of the page taken since. Behind a read-back that ended on its first
beat, the next first beat counts as presented only once the block has checked
that beat. The beat cannot be checked before its reference word has come over
AXI4, so a status taken after the next first beat is presented, up to the
cycle of that word's R handshake, still makes the read-back the page's own.
The unit specification (Read check) lets the next first beat reach the port
registers only once the beat has been compared, so a status taken two cycles
after the block takes that first beat comes after the check. In each case the
pages of the rounds share one stripe, which the last round closes, and every
page must be verified with exactly 32 read-check bursts of its own.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - ``readback_status_after_one_beat_readback``
     - A 16-beat read-back of an unused tag, then in the next cycle a
       read-back of page A with ``rb_last`` on beat 0, then in the cycle
       after that ``rb_last`` a read-back with the tag and data of page B,
       whose pass status is held. B's status is taken one cycle after that
       first beat, in the cycle of the R handshake of A's beat 0, or two
       cycles after the block takes B's first beat (three rounds, with A and
       B on channels 0 and 1, 2 and 3, 4 and 5).
     - ``UNEXPECTED_READBACK`` for the short read-back. A fails with
       ``READBACK_FRAME``, is relocated in its open stripe without a pass and
       is verified by its next read-back (33 or 34 bursts). In the first two
       rounds the read-back behind A is B's own and verifies it, and B gets
       no other read-back. In the third it is ``UNEXPECTED_READBACK``, and
       B's own read-back follows and verifies it.
   * - ``readback_after_early_rb_last``
     - Six read-backs of page A (channel 0) with ``rb_last`` on beats 1, 1,
       16, 16, 510 and 510, each followed by a copy with A's tag and data
       (presented 0, 3 and 0 cycles after ``rb_last``) or by the read-back of
       a page on channel 1, 2 or 3 whose status was taken just before (3, 0
       and 3 cycles after), then a whole read-back of A.
     - A fails six times with ``READBACK_FRAME``, is relocated in its open
       stripe each time and is verified by the last read-back. It fetches at
       least the bursts up to its last beat and no more than 32 words past
       the beats taken. Every copy is ``UNEXPECTED_READBACK`` and fetches
       nothing. Every other page is verified by its read-back.
   * - ``readback_with_pass_status_busy_or_other_channel``
     - Seven pages on channels 0 to 6, each with its pass status held, get a
       read-back with their tag and data. For pages 0 to 2 it is presented in
       the cycle after the ``rb_last`` of a 16-beat read-back of an unused
       tag, and the page's status is taken on its own channel with leads 0, 1
       and 2. For pages 3 to 5 it comes on an idle stream, and a pass status
       with the tag is taken on channel 7 with leads 0, 1 and 2. Page 6 is
       page 3 again, right behind a 16-beat read-back. Pages 3 to 6 have
       their own status taken after that read-back has ended.
     - The read-back of page 0 is its own and verifies it. For pages 1 to 6
       it is ``UNEXPECTED_READBACK``, and the page's own read-back verifies
       it. Pages 3 to 6 also give ``UNEXPECTED_STATUS`` on channel 7.

All three pass on the current RTL. The one-beat rounds print their cycles. In
the ``firmware`` run of the ``make bench`` check below, A's beat was taken one
cycle after the short read-back ended, B's first beat was presented in the
next cycle, and A's reference word came 13 cycles after that. The statuses of
the first two rounds were taken 1 and 13 cycles after B's first beat, and in
the third round the block took B's first beat 49 cycles after it was
presented.

Results
-------

The figures of ``make ci`` on a clean checkout are in the README. The runs
below were made on 2026-12-30 with ``signoff run signoff/monohull_pvr.toml``
(``-j 6`` for the bench, ``-j 4`` for coverage and mutants) and the ``--only``
groups named.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - ``design,bench``
     - all twelve runs pass, ``page_pass_cycles`` 524,
       ``fail_requeue_cycles`` 6, ``host_page_cycles`` 512
     - 540, 7 and 512
   * - ``coverage``
     - 99.5% of lines (1,721 of 1,730), 99.0% of branches (677 of 684)
     - 90% each
   * - ``mutants``
     - 26 of the 30 mutants drawn over all modules, 18 of the 20 in control
       logic
     - 26 and 14
   * - ``design,bench`` (``make bench JOBS=4``, 2026-12-30, commit
       ``a2e936b``)
     - all twelve runs pass, ``firmware`` 188,676 cycles, the same three
       figures, 27.8 s of simulation in all
     - 540, 7 and 512
   * - ``design,bench`` (``make bench JOBS=3``, 2026-12-30, commit
       ``2f97640``)
     - all twelve runs pass, ``firmware`` 212,434 cycles (1,847 us against
       the 2,000 us watchdog), the same three figures, 27.4 s of simulation
       in all
     - 540, 7 and 512
   * - ``lock,design,bench,mutants,coverage`` (``-j 8``, 2026-12-31,
       commit ``4652e14``, with ``ahb_transfers_not_taken``)
     - all twelve runs pass with the same three figures, 43.6 s of
       simulation in all; 99.5% of lines, 99.0% of branches; 26 of 30 and 18
       of 20 mutants, with the six survivors below
     - as above

Surviving mutants
-----------------

That run leaves six survivors, and for each we give the reason why no port
can show the change. Line numbers are those of the RTL in that run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``pvr_page_tracker.v`` line 1634, condition ``finish & run_remove``
       inverted in the logic of ``gone_tag_q``, which then loads in every
       cycle but the last one of a pass
     - The register then copies ``run_tag``, which loads only when a pass
       starts, and the other ``gone_*`` fields under the same condition would
       copy ``run_channel``, ``run_handle`` and ``run_early`` alike. Passes run
       one at a time (interface specification, Page life at the ports), and a
       removal is reported once its pass is done, with the fields kept from the
       pass (specification, Page tracker). The tracker picks a waiting removal
       report ahead of any pass start and reads the fields in the report's
       decide cycle, three cycles after its grant. The next pass is chosen five
       cycles after that grant at the earliest and loads its fields three
       cycles after its own grant, so the copies still hold the finished pass
       when they are read. ``RETRY_LIMIT`` and ``FRAME_EARLY`` carry the same
       tag, channel and handle either way.
   * - ``pvr_channel_seq.v`` line 233, ``g_ch[7].u_seq.iss_valid_q`` not
       reset
     - Its input (``cmd_valid_q & cmd_ready``) is low while the core reset is
       applied, because ``cmd_valid_q`` is reset. The core reset is released
       through a two-flop synchronizer (interface specification, Clocks and
       resets), so the units stay in reset for two ``clk_core`` edges after
       ``rst_core_n`` rises and the flop loads 0 at the first of them. It is
       0 when the reset ends, whatever the length of the reset and even if
       ``clk_core`` stopped while it was low. Before that edge it can still be
       1 after a reset that cut a ``cmd7`` handshake, but its only readers
       (the tracker's entry states, the accumulator states and
       ``drain_start``) are held by the same reset.
   * - ``pvr_read_check.v`` line 523, ``u_rcheck.beat_valid`` not reset
     - The same argument holds. Its input ``byte_valid`` is reset, and so are
       its readers ``judging``, ``res_valid``, ``res_fail`` and
       ``page_count``.
   * - ``pvr_host_ingress.v`` line 217, ``u_ingress.err_tag`` not reset
     - Both branches that set ``err_valid`` load ``err_tag`` in the same edge
       (the page's tag for ``FRAME_LATE``, 0 for ``DESCRIPTOR_LAST``), and
       the reset clears ``err_valid``. A report is taken only while its valid
       is high (specification, Common rules), so a tag held across a reset
       never reaches the error queue.
   * - ``pvr_sram_2p512x32.v`` line 17, ``test_mode`` stuck at 0 in
       ``a_men`` of ``u_parity.u_acc0.u_hi``
     - The enable is unchanged while ``test_mode`` is low. With ``test_mode``
       high the interface specification (Clocks and resets) gives the ports a
       function only for scan shift, and the integration notes (Test) have
       the tester set ``test_mode`` with the clocks stopped and hold it for
       the whole test. In shift every flop takes its scan input, so the
       macro's read data reaches no flop, and the RTL ties ``scan_out`` low
       until scan insertion. With ``test_mode`` high and ``scan_en`` low the
       extra read could reach ``par_data``, but every clock gate is then open
       and every gated register loads in every cycle, and the specification
       gives ``par_data`` no value in that state. No case written from the
       specification can tell the two apart.
   * - ``pvr_page_tracker.v`` line 1711, ``~comp_release_request`` stuck at
       1, so ``comp_release_tag`` is loaded in every cycle of a release step
       and not only before its request
     - While a request waits, ``comp_slot`` and ``comp_seq`` hold, so the
       register can only change if the set of data entries that are not FREE
       and carry that sequence number and slot changes. The parity page is
       created only when the stripe has no unverified member and no pass on
       its accumulator, so at completion these entries are exactly the
       stripe's members, all VERIFIED, one a slot. A VERIFIED data entry
       changes only by its own release, which is taken in the cycle that ends
       the wait. Any other data entry takes a sequence number only from the
       open stripe, and a stripe opens with the number only after both the
       acknowledgement and the end of the completion (interface
       specification, Page life at the ports, Stripes). At slot 7 the
       register loads the parity tag either way.

An earlier RTL freed the number on ``COMPLETION_ACK`` alone. Firmware may
acknowledge a record as soon as it reads it, and relocations could then
reserve slots in a new stripe with the same number while the old handles were
still going to ``RELEASE``. The slot search matched those entries too. The
``sequence`` run now has a case for this, ``sequence_reused_while_releasing``.
The stripe under test has its members on slots 0 to 6 and tags 7 to 13,
thirty one-page stripes take the other numbers, and the last stripe before the
reused number holds seven pages on tags 0 to 6 whose fail statuses are
released at the acknowledgement. On that RTL the block released the handle of
the failing page on tag 6, which had just reserved slot 6 of the new stripe,
in place of the member on tag 13, and the run ended with those pages still
open (``BENCH FAIL``). The completion now holds the number until it has
pushed the parity handle into the release queue. The seven failing pages are
then relocated before the number reopens, so they stay in their own stripe
with no pass, and the run passes. Only a stripe whose number is the one being
completed is delayed, which needs 31 younger stripes, so none of the
throughput figures moved.

The Murphi page model frees the entries and handles of a completion in one
step, so it has no window between the record and the last handle and could
not show this.

Two earlier survivors are now caught by the ``limits`` run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survived, and the case that catches it
   * - pass queue push enable of word 30 inverted
     - The word then holds the tag that the queue input carried in the cycle
       before the push, which is 0 after an idle cycle, so the queue depth was
       not the cause. The run queued the pass of word 30 on tag 0, so the
       word happened to be right. In ``passes_past_queue_wrap`` a withheld
       page now keeps tag 0, the fails of a batch come 60 cycles apart, and
       five batches give 35 passes, so every word is loaded with a tag that
       differs from the one before it. A pass on the wrong tag never starts,
       and the batch is not released.
   * - tracker ``state == S_PARKED`` stuck at 0 in the parked search
     - The mutant is on entry 26 alone, and the case parked only tags 2 to 7.
       ``parked_relocations_reissued`` now runs two more rounds in which one
       or two stripes, held back by their parity statuses, keep the low tags
       busy, so tags 10 to 29 park as well. Tag 26 then stays parked and its
       page is never reissued.

AHB-Lite transfers that are not the block's
-------------------------------------------

AHB-Lite lets a slave take a transfer only when its ``HSEL`` is high,
``HTRANS`` is NONSEQ or SEQ and ``HREADY`` is high, and the interface
specification (Registers) states this for the register port. The bench used
to tie ``ahb_hready`` to the block's own ``ahb_hreadyout`` and to raise
``ahb_hsel`` only with NONSEQ, so none of the three terms was ever the one
that held a transfer off. The bench now drives the bus's ``HREADY`` from a
modelled second slave during that slave's data phases and from
``ahb_hreadyout`` at all other times. The case ``ahb_transfers_not_taken`` in
the ``reset_sweep`` run writes ``READ_THRESHOLD``, first 0x0A5A through the
register port and then, in four steps, with other values:

.. list-table::
   :header-rows: 1

   * - Step
     - Stimulus
     - Expected
   * - another slave's write
     - ``ahb_hsel`` low, NONSEQ write to ``READ_THRESHOLD`` with
       ``ahb_hready`` high, then a data phase of 0xBEEF with three wait
       states of the other slave
     - ``READ_THRESHOLD`` still 0x0A5A
   * - IDLE write, BUSY write
     - ``ahb_hsel`` high, ``ahb_htrans`` IDLE (then BUSY), write to
       ``READ_THRESHOLD``, data 0xCAFE
     - ``ahb_hreadyout`` high and ``ahb_hresp`` low in the data phase (a
       zero-wait OKAY), ``READ_THRESHOLD`` still 0x0A5A
   * - held write
     - another slave's write at 0x7F0 with data 0x0BAD and three wait states;
       in its data phase a NONSEQ write to ``READ_THRESHOLD`` with
       ``ahb_hsel`` high waits, is taken with the other slave's last cycle,
       and has data 0x0777
     - OKAY, ``READ_THRESHOLD`` reads 0x0777

In every cycle outside the block's own data phase the case requires
``ahb_hreadyout`` high and ``ahb_hresp`` low. Verilator runs the non-blocking
assignments of the bench's tasks as blocking ones (its ``INITIALDLY``
warning), so the case drives the bus 1 ns after each ``hclk`` edge, and the
block samples at each edge what was driven in the cycle before it. On commit
``4652e14`` the case passes.

We ran the ``reset_sweep`` run on four RTL copies, each with one change to the
start condition of ``pvr_ahb_slave.v`` (line 46, ``wire start = (state ==
IDLE) & ahb_hsel & ahb_htrans[1] & ahb_hready;``), built with the sign-off
bench's Verilator command line and seed 1 (2026-12-31, bench of commit
``4652e14``). Each run ended in ``BENCH FAIL`` with ``ahb_transfers_not_taken``
failed:

.. list-table::
   :header-rows: 1

   * - Start condition
     - Mismatches
     - What the case saw
   * - ``(state == IDLE) & ahb_hsel | ahb_htrans[1] & ahb_hready``
     - 26
     - ``ahb_hreadyout`` low in the other slave's data phases, in the IDLE
       and BUSY data phases and while the held address phase waited;
       ``READ_THRESHOLD`` read 0xBEEF, 0xCAFE and 0xCAFE after the first
       three steps in place of 0x0A5A, and 0xCAFE in place of 0x0777 after
       the held write
   * - ``ahb_hsel`` left out
     - 17
     - ``ahb_hreadyout`` low after both of the other slave's address phases;
       ``READ_THRESHOLD`` read 0xBEEF after the first step and still 0xBEEF
       after the IDLE, BUSY and held writes. One more mismatch came later in
       the run (a south output high during a core reset), and
       ``reset_sweep_core`` failed with it
   * - ``ahb_htrans[1]`` left out
     - 12
     - ``ahb_hreadyout`` low in and after the IDLE and BUSY data phases;
       ``READ_THRESHOLD`` read 0xCAFE after each
   * - ``ahb_hready`` left out
     - 4
     - ``ahb_hreadyout`` low while the held address phase waited;
       ``READ_THRESHOLD`` read 0x0BAD, the other slave's write data, in place
       of 0x0777

The bench's other AHB-Lite tasks (``ahb_transfer``) also drive in the time
step of the edge. They hold the address and control through the edge that
takes the address phase and change ``ahb_hsel`` and ``ahb_htrans`` at that
edge, so a simulator that let the block see the new values there would show
every access as never accepted, a timeout and a mismatch, not a pass.

The other AHB-Lite rules that a bus can show the register port are not
driven: SEQ transfers, a BUSY between the beats of a burst, and a transfer
to another slave while the block's own ERROR response is in its second
cycle.

Stimulus checks of the read-back claim cases
--------------------------------------------

The claim cases check their own stimulus as well as the block. Every copy, and
the other page's read-back after a one-beat read-back, must be presented
exactly the asked number of cycles after ``rb_last``. Every early read-back
must be presented in the cycle asked for, and every pass status exactly lead
cycles after that first beat. The plusarg ``+late_stimulus=`` with ``copy``,
``readback`` or ``status`` makes that kind of stimulus one cycle late and is
used for nothing else. We ran the sign-off build of the bench of commit
``a2e936b`` on 2026-12-30 from the project's root, once for each kind:

.. code-block:: sh

   build/signoff/bench/bench/obj/bench +test=readback_owner +late_stimulus=copy +period_ns=8.695

Each run ended in ``BENCH FAIL``, and each check failed in every round that it
covers. A copy at offset k is due k + 1 cycles after the cycle in which
``rb_last`` was taken. The first line from each check was:

.. list-table::
   :header-rows: 1

   * - Late
     - Line printed
   * - ``copy``
     - ``verified page, copy 0 cycles after rb_last: copy presented 2 cycles
       after rb_last`` (cycle 3204)
   * - ``copy``
     - ``read-back after a one-beat read-back: copy presented 2 cycles after
       rb_last, expected 1`` (cycle 131090)
   * - ``copy``
     - ``read-back after a one-beat read-back: read-back of page handle 0x8364
       tag 1 presented 2 cycles after rb_last, expected 1`` (cycle 131090)
   * - ``readback``
     - ``read-back 3 cycles before the pass status: the early read-back of tag
       0 was not presented at cycle 88911 and taken up to rb_last`` (cycle
       90056)
   * - ``readback``
     - ``read-back in the cycle of the pass status: the read-back of tag 0 was
       not presented at cycle 116323 and taken up to rb_last`` (cycle 116955)
   * - ``status``
     - ``read-back 3 cycles before the pass status: pass status taken at cycle
       88915, 4 cycles after the read-back's first beat`` (cycle 90055)
   * - ``status``
     - ``read-back in the cycle of the pass status: pass status taken at cycle
       116399, 1 cycles after the read-back's first beat`` (cycle 117014)

With the status one cycle late, the read-back meant for lead 0 became one of
lead 1, and the block reported it as ``UNEXPECTED_READBACK`` (``unexpected
ERROR entry 0x00000007: code 7 tag 0``), as the interface specification
requires for that lead. Its page then never verified, so the one-beat case
after it failed as well.

The three newer cases check their stimulus in the same way. We repeated the
three runs with the sign-off build of commit ``2f97640`` (from ``make
bench``), adding ``+mismatch_lines=400`` so that the lines past the first 40
mismatches are printed:

.. code-block:: sh

   build/signoff/bench/bench/obj/bench +test=readback_owner +late_stimulus=copy +mismatch_lines=400 +period_ns=8.695

Each run ended in ``BENCH FAIL``, and each new check failed in the first
round that uses that kind of stimulus, with these first lines:

.. list-table::
   :header-rows: 1

   * - Late
     - Line printed
   * - ``copy``
     - ``status 1 cycle after the read-back behind a one-beat read-back:
       read-back of tag 1 presented 2 cycles after the one-beat rb_last,
       expected 1`` (cycle 134858)
   * - ``copy``
     - ``read-back after an early rb_last: read-back behind beat 1 presented
       2 cycles after rb_last, expected 1`` (cycle 144444)
   * - ``copy``
     - ``pass status 0 cycles after the first beat right behind rb_last:
       read-back of tag 0 presented 2 cycles after rb_last, expected 1``
       (cycle 147174)
   * - ``readback``
     - ``status 1 cycle after the read-back behind a one-beat read-back:
       one-beat read-back presented 2 cycles after rb_last, expected 1``
       (cycle 129916)
   * - ``readback``
     - ``pass status on another channel 0 cycles after the first beat: the
       read-back of tag 9 was not presented at cycle 160719`` (cycle 161869)
   * - ``status``
     - ``status 1 cycle after the read-back behind a one-beat read-back:
       status taken at cycle 133467, planned for cycle 133466`` (cycle
       134671)
   * - ``status``
     - ``pass status 0 cycles after the first beat right behind rb_last:
       status taken at cycle 162511, 1 cycles after the read-back's first
       beat`` (cycle 163124)

The early ``rb_last`` case has no read-back or status stimulus of its own
timing. A one-beat read-back presented one cycle late, after a free cycle,
was not taken at once, so its reference word came before the next first
beat. The check on the status window then failed as well (``status taken at
cycle 128746, not after the first beat at cycle 128745 and no later than the
reference word at cycle 128742``), and the block reported that read-back as
``UNEXPECTED_READBACK``, as the interface specification requires for a status
taken after the check.

Gate-level runs of the final netlist
------------------------------------

Besides the sign-off command's own gate-level run of the bench, two runs of
our own take the final netlist (``build/flow/6_final.v``) in Icarus with the
kit's cell and SRAM models, read from the PDK at run time.

``make scan-sim`` shifts a pseudo-random pattern, 64 bits longer than the
chain, through each of the eight chains with ``test_mode`` and ``scan_en`` at 1
and both clocks at 25 MHz (``hclk`` a quarter period behind). Every bit must
leave ``scan_out`` exactly the chain's length later. The lengths come from the
layout's chain report, and the run also traces each chain through the netlist
from its ``scan_in`` and fails if the two disagree. With zero delay from clock
to Q, six of the seven ``clk_core`` chains lost 4 to 62 bits behind the clock
tree, so every flop and latch output gets 0.1 ns.

``make xsim`` holds every input at its idle value, holds both resets for 16
``hclk`` cycles, releases them and runs 700 ``clk_core`` cycles, which covers
the 512-cycle accumulator clear. None of the 25 control outputs
(``cmd<c>_valid``, ``sts<c>_ready``, ``wr_ready``, ``rb_ready``, ``par_valid``,
``par_last``, ``axi_arvalid``, ``axi_rready``, ``ahb_hreadyout``, ``ahb_hresp``
and ``irq``) may be X or Z after reset. Data, tags and AXI4 address fields are
left out.

Each has a bad case, run by ``make scan-sim-negative`` and
``make xsim-negative``: a netlist whose chain 3 skips one flop (the run must
report the chain one flop short) and one whose flop behind ``ahb_hreadyout``
never resets (the run must see X there), and a missing netlist for both.

On the netlist of the first routed pass both runs pass: all eight chains
(11,659 flops, 1,653 on the longest) shift in 185 s, and all 25 control
outputs are known after reset. The sign-off command's own gate-level run and
its equivalence checks against the RTL passed on the same netlist.

What is not driven or checked
-----------------------------

* DECERR on AXI4 (only SLVERR), SLVERR on a parity page's read check or on a
  removal pass, and framing faults on a parity page's read-back.
* A second status for a tag already in read check, ``hresetn`` during an
  ``ERROR`` read, a full release queue holding back a completion,
  ``PARITY_RESTART`` for a tag that is not lost, and counters wrapping.
* A mark-bad write and a firmware map write in exactly the same core cycle
  cannot be aimed from outside; the bench checks the two ordered cases strictly
  and accepts either word near the mark.
* The tracker bypasses events on one entry two and three cycles apart but not
  one cycle apart, which only a stray or repeated status could cause.
* A firmware map write does not drop a spare or current block; only mark-bad
  writes do, so firmware writes the map with the free lists empty.
* An AXI4 error on a reference word that arrives after an early ``rb_last``
  is dropped with the word.
* The read-back claim is driven only in the cases of ``readback_owner``. A
  pass status behind a one-beat read-back is driven up to the R handshake of
  that beat's reference word, and from two cycles after the block has taken
  the next first beat. In between (37 cycles in the third round of the
  ``firmware`` run) the specifications give no cycle for the check of the
  beat, so the outcome is neither derived nor driven. An early ``rb_last`` is
  driven on beats 0, 1, 16 and 510 only, with the next read-back 0 or 3
  cycles later (0 to 12 cycles for copies after beat 0). Leads 0 to 2 on a
  busy stream follow only a 16-beat unexpected read-back, not the end of a
  checked page, and a status on another channel comes only on channel 7,
  which has no command then. How soon an unexpected read-back is taken is
  printed but not judged (at most 4 cycles on an idle stream in the
  2026-12-30 runs, and 49 cycles behind a one-beat read-back), since the
  interface specification gives no bound.
* ``test_mode`` has a zero input delay and no exception in the flow's own
  constraints. The sign-off modes hold it by case analysis. Nothing checks
  that a tester keeps it steady with the clocks running, which the integration
  notes ask for.
* The gate-level runs below are zero-delay apart from 0.1 ns on every flop and
  latch output, with no SDF, and the SRAM models start with X in every word.
* The four-state run checks idle traffic only, from four ``hclk`` cycles into
  reset. An X that clears within those cycles is not seen, which is why
  removing the reset of the flops behind ``cmd5_valid`` or ``sts2_ready`` was
  not caught in trials, and the bad case uses ``ahb_hreadyout``.

The Murphi models are described, with their sizes and what they leave out, in
the model-checking document.
