Monohull-PVR interface specification
=====================================

Monohull-PVR sits between the host write path, the buffer memory and the eight
channel data-path ports of the archival flash controller. It tracks every page
that is programmed, retries pages that fail their program status or their read
check, keeps the parity of three open stripes, and hands firmware the completed
stripes and the buffer handles that can be reused. This document gives what is
seen at the ports and registers. The specification gives the units behind them.

All south-edge ports are synchronous to ``clk_core``. The register port and
``irq`` are synchronous to ``hclk``. Every stream uses valid/ready: a transfer
takes place in a cycle where both are high, and a source keeps its valid and
data stable until the transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk_core``
     - Core clock, 115 MHz (8.695 ns). Every south-edge port.
   * - ``hclk``
     - AHB-Lite clock, 80 MHz (12.5 ns), asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer in ``clk_core``.
   * - ``hresetn``
     - AHB-Lite reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer in ``hclk``.
   * - ``test_mode``
     - Held low in functional use. When high, the reset synchronizers are
       bypassed, the clock gates are open and the memory enables are low.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Scan shift. Held low in functional use. Chains 0 to 6 are on
       ``clk_core`` and chain 7 is on ``hclk``.

The minimum assertion of each reset is 100 ns (eight ``hclk`` cycles), alone or
together. This covers both reset synchronizers and the bridge between the
clocks.

Core reset alone
   Every page, stripe, queue, counter and register of the core is lost, and the
   registers return to their reset values. While ``rst_core_n`` is low and for
   two ``clk_core`` cycles after it rises (the cycle in which it rises counts
   as the first), every south-edge output valid and ready is low.
   ``axi_rready`` rises at the third rising ``clk_core`` edge after
   ``rst_core_n`` rises. The blocks on the other side of the south ports (the
   channel data-path block, the host write source and the AXI4 buffer) share
   ``rst_core_n``, so no status, read-back beat, host beat or R beat of a
   transfer started before the reset arrives after it. After the reset the
   block clears the three accumulators, which takes 512 cycles, before the first
   stripe opens. An AHB-Lite access that starts while the core is in reset
   ends with an ERROR response. One that is outstanding when the core reset
   asserts also ends with ERROR, unless the core had already answered it and
   the answer reaches ``hclk`` within two ``hclk`` edges of the assertion; it
   then completes normally with that answer. An access that starts in the first
   ``hclk`` cycle after the core reset has been released in ``hclk`` (two
   rising ``hclk`` edges after ``rst_core_n`` rises) completes normally.

AHB-Lite reset alone
   The AHB-Lite slave and the ``hclk`` half of the bridge return to idle, and
   ``irq`` is low while ``hresetn`` is low. The core goes on working and keeps
   its registers. An access that was in flight may or may not have taken effect
   in the core, so firmware repeats it. A read of a popping register (``RELEASE``
   or ``ERROR``) that was in flight may have removed its entry. The slave sees
   transfers from the first ``hclk`` cycle after ``hresetn`` has been released
   in ``hclk``, two rising ``hclk`` edges after the pin rises, and an access in
   that cycle completes normally. The AHB-Lite master must start no transfer to
   the block before then, which a master released by the same synchronized
   reset meets.

Ports
-----

Every output is driven from a register or through a short path from registers,
and no output depends combinationally on an input.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``cmd<c>_data``, ``cmd<c>_valid``, ``cmd<c>_ready``
     - out, out, in
     - 48, 1, 1
     - Program command for channel c (c = 0 to 7).
   * - ``sts<c>_data``, ``sts<c>_valid``, ``sts<c>_ready``
     - in, in, out
     - 16, 1, 1
     - Program status from channel c.
   * - ``wr_data``, ``wr_last``, ``wr_valid``, ``wr_ready``
     - in, in, in, out
     - 64, 1, 1, 1
     - Host write stream: a descriptor beat, then 512 data beats.
   * - ``rb_data``, ``rb_tag``, ``rb_last``, ``rb_valid``, ``rb_ready``
     - in, in, in, in, out
     - 64, 5, 1, 1, 1
     - Read-back stream: 512 beats of a programmed page.
   * - ``par_data``, ``par_tag``, ``par_last``, ``par_valid``, ``par_ready``
     - out, out, out, out, in
     - 64, 5, 1, 1, 1
     - Parity output stream: 512 beats of a stripe's parity page.
   * - ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``,
       ``axi_arburst``, ``axi_arvalid``, ``axi_arready``
     - out (6), in
     - 1, 32, 8, 3, 2, 1, 1
     - AXI4 read address channel to the buffer.
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``,
       ``axi_rvalid``, ``axi_rready``
     - in (5), out
     - 1, 64, 2, 1, 1, 1
     - AXI4 read data channel.
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs.
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - AHB-Lite slave outputs.
   * - ``irq``
     - out
     - 1
     - Interrupt, a level in ``hclk``.

Formats
-------

Rows and blocks
   A row address is 24 bits. Bits 5 to 0 are the page within its block (64
   pages), bits 16 to 6 the block (2,048 blocks a channel), and bits 23 to 17
   are carried unchanged. A relocated row has bits 23 to 17 at zero.

Host descriptor beat (``wr_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - channel
   * - 7:3
     - reserved, ignored
   * - 23:8
     - buffer handle
   * - 47:24
     - row address
   * - 63:48
     - reserved, ignored

Program command (``cmd<c>_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - tag (page tracker entry)
   * - 6:5
     - kind: 0 data page, 1 parity page
   * - 7
     - zero
   * - 23:8
     - buffer handle
   * - 47:24
     - row address

Program status (``sts<c>_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - tag
   * - 5
     - 1 for a program failure, 0 for a pass
   * - 15:6
     - reserved, ignored

Buffer addresses
   The 4 KiB of a handle start at byte address ``handle * 4096``. Beat b (0 to
   511) of a page lies at ``handle * 4096 + b * 8``. Every AXI4 read has
   ``axi_arsize`` 3 (eight bytes) and ``axi_arburst`` 1 (INCR), and bits 31 to
   28 of the address are zero.

Page life at the ports
----------------------

Admission
   The host write source sends a descriptor beat followed by exactly 512 data
   beats, with ``wr_last`` on the last data beat. The descriptor is taken when
   ``CONTROL.ENABLE`` is 1, and the beat right after a page's last data beat is
   taken whatever it is. A page is admitted only while ``ENABLE`` is 1. The
   data beats are taken once the page has been admitted, which needs a free
   tracker entry, an open stripe, an empty new-command slot on the page's
   channel and no page pass waiting or running.
   Once the first data beat is taken, ``wr_ready`` stays high for all 512 data
   beats. The page's tracker index becomes its tag, and the page takes the next
   slot of the open stripe. Its data is XORed into that stripe's parity.

Program command
   After the last data beat, the page's data command (kind 0) is placed in its
   channel's new-command slot. A channel presents the head of its reissue queue
   first, if that entry is ready to issue, and otherwise its new-command slot.
   Commands on one channel are issued one at a time through its port, without
   waiting for the statuses of earlier ones.

Program status
   ``sts<c>_ready`` is high except while the channel's two-entry status buffer
   is full, which it can only be for at most 32 cycles in a row. A status whose tag has no
   command issued on that channel is reported as ``UNEXPECTED_STATUS`` and
   dropped. A pass status sends the page to read check. A fail status starts a
   relocation.

Read check
   After a pass status, the channel data-path block returns the page on the
   read-back stream: 512 beats with the page's tag on every beat and ``rb_last``
   on beat 511. Pages follow one another and do not interleave. A read-back
   is the page's own when the page's pass status has been taken on the
   channel of its command no later than the cycle in which the read-back's
   first beat is presented, and no earlier read-back of the page has been
   taken since. After a read-back that ended on its first beat, the next
   read-back's first beat counts as presented once the block has checked that
   beat. A read-back may start before the block has handled its pass status,
   and ``rb_ready`` then stays low on its first beat until it has. The block
   reads the page's buffer data over AXI4 with ID 0 in 16-beat bursts, XORs
   each read-back beat with its buffer beat and counts the bits that differ. A
   page is judged against the ``READ_THRESHOLD`` that holds when its last beat
   has been counted. A count at or below it marks the page verified. A higher
   count starts a relocation. Every other read-back, such as one that starts
   before its page's pass status or a second read-back of a page, is for a tag
   that is not waiting for read-back. It is reported as
   ``UNEXPECTED_READBACK`` at once, and its beats are taken and dropped up to
   ``rb_last`` with no AXI4 read and no change to the page. An ``rb_last`` before beat 511 ends the page, which then
   counts as failed, and is reported as ``READBACK_FRAME``. A page with no
   ``rb_last`` on beat 511 is checked on its 512 beats, reported as
   ``READBACK_FRAME``, and the stream is dropped up to the next ``rb_last``.

Relocation
   The failed block (row bits 16 to 6 of the failed location) is marked bad in
   the bad-block map, and the page gets a new location from its channel's
   allocator. The relocated command (same tag, kind and handle, new row) enters
   the channel's reissue queue. A data page needs a page pass before its
   relocated command may issue, unless its stripe is the open stripe or no
   stripe is open; in those two cases it keeps its slot and issues without a
   pass. At the moment of relocation a page that needs a pass reserves the next
   slot of the open stripe, and that slot counts toward the stripe's seven
   members. If the reissue queue is full, or the allocator has no location, the
   page waits as relocation pending and is relocated when a queue entry or a
   location becomes free.

Retry limit
   Every relocation adds one to the page's retry count. A data page that fails
   with a retry count equal to ``RETRY_LIMIT`` is not relocated. Its data is
   XORed out of its stripe by a page pass that reads the buffer, its tracker
   entry is freed, and then it is reported as ``RETRY_LIMIT`` with its handle,
   so that firmware reuses the handle only after the pass has read it. The failed block is still marked bad.

Page pass
   A pass reads the page's 512 beats from the buffer with AXI4 ID 1, as two
   bursts of 256 beats (``axi_arlen`` 255), and XORs each beat into the parity
   of its old stripe and of its reserved stripe in the same cycle. A pass that
   only removes a page (retry limit, framing error) XORs into the old stripe
   alone. Passes run one at a time in the order of their relocations. A pass
   waits for the end of the host page in progress, and host data beats are not
   taken while a pass waits or runs. A pass issues its reads only when no read
   check burst is outstanding, and no read check read is issued while a pass
   waits or runs. ``axi_rready`` is high whenever the block is out of reset.
   The accumulator write of a beat takes place five cycles after its R
   handshake. After the pass, the page's relocated command may issue.

Stripes
   A stripe has a 5-bit sequence number, starting at 0 after reset and counting
   up by one for each stripe that opens. Three accumulators hold the parity of
   up to three stripes. One stripe is open whenever an accumulator is free and
   the sequence number that it would take is free. A sequence number is free
   once firmware has acknowledged the completion record of the stripe that last
   had it (``COMPLETION_ACK``) and that stripe's parity handle has entered the
   release queue. Firmware may acknowledge a record as soon as it reads it, so
   either can come last. Until both have happened no stripe opens with that
   number, and admission waits. The open stripe closes when it holds seven
   slots (pages admitted plus slots reserved by passes), or on a write to
   ``FLUSH``. A flush when the open stripe has no member does nothing. For one
   cycle after the open stripe closes no stripe is open, so a relocation in
   that cycle keeps its slot.

Parity page
   A closed stripe produces its parity page once every data member is verified,
   no pass into or out of its accumulator is waiting or running, no other
   stripe's parity is draining, a tracker entry is free and the parity handle
   pool is not empty. The parity page takes a tracker entry (its tag), the next
   parity handle and a location on the parity channel (``CONTROL.PARITY_CHANNEL``,
   or the sequence number's low three bits when ``CONTROL.PARITY_ROTATE`` is
   set). Its command (kind 1) is placed in the parity channel's new-command
   slot, ahead of a host page waiting for the same slot. The parity stream
   starts only after that command has been accepted: 512 beats on ``par_data``
   with ``par_tag`` set to the parity page's tag and ``par_last`` on beat 511.
   The channel data-path block stores the stream in the buffer under the parity
   handle, and starts programming only after it has stored the ``par_last``
   beat. The parity page then returns a status and a read-back like any data
   page, is read-checked against the buffer by its handle, and needs no pass.
   After the stream the accumulator is cleared, which takes 512 cycles. A
   closed stripe whose members have all moved out or been removed still
   programs its parity page, which is all zeros, and completes with member
   mask 0.

Parity failures
   A failed parity page is relocated on its channel until its retry count
   equals ``RETRY_LIMIT``. Its next failure moves it to the next channel (c + 1
   modulo 8) with the count cleared. When it has reached the limit on all eight
   channels, it is reported as ``PARITY_LOST`` and waits. Its stripe keeps its
   tracker entries and handles. A write of the tag to ``PARITY_RESTART``
   relocates it again on the channel after the last one tried, with its counts
   cleared.

Completion
   When a stripe's parity page is verified, the stripe completes. Its record
   (sequence number and member mask) enters the completion queue, each
   member's handle enters the release queue in slot order followed by the
   parity handle, and the stripe's tracker entries are freed. A completion
   waits while the release queue has no room for all its handles. The record
   enters its queue before the first handle, and a ``COMPLETION_ACK`` written
   while the handles are still entering changes neither their order nor
   their values.

Host framing errors
   An early ``wr_last``, on data beat k below 511, ends the page. Beats 0 to k
   are XORed back out of its stripe by a pass that reads k + 1 beats of the
   page's handle, its slot stays empty, its tracker entry is freed, and then it
   is reported as ``FRAME_EARLY``, for the same reason. The next beat is decoded as a descriptor. A
   missing ``wr_last`` on data beat 511 is reported as ``FRAME_LATE``. The page
   is programmed as usual, and the stream is dropped up to and including the
   next beat with ``wr_last``. A descriptor beat with ``wr_last`` set is dropped
   and reported as ``DESCRIPTOR_LAST``.

Allocators
   Each channel has a free list of up to four blocks, which firmware fills
   through ``FREE_BLOCK``, a spare block, and a current relocation block. The
   spare is the head of the free list once its bit in the bad-block map has
   been read as good. A block read as bad is dropped and reported as
   ``BAD_SPARE``. A location is the next unused page (0 to 63) of the current
   block. When the current block has no page left, or it is marked bad, the
   spare becomes the current block. A spare that is marked bad is dropped and
   the next free block is checked. A relocated command whose new block is
   marked bad after it was allocated is still issued, and fails like any
   other. The bad-block map's contents are undefined
   after power-up, so firmware clears it before it fills the free lists.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Statuses on several channels in one cycle, fail or pass
     - All are taken. They are handled one a cycle in round-robin order. The
       order between channels is free. On one channel they are handled in
       order.
   * - A fail status and a read-check failure in one cycle
     - Both are relocated. The order is free.
   * - A relocation needing a pass while a host page is in progress
     - The pass runs after the host page's last data beat and before the next
       host page's data beats.
   * - A relocation whose reservation takes the open stripe's seventh slot
     - The stripe closes, and the pass still runs into it. Host pages are not
       admitted while a pass is queued, so no host page takes a slot between
       a reservation and its pass.
   * - A flush after a pass has reserved a slot in the open stripe
     - The stripe closes and the pass still runs into it.
   * - A pass and read check on AXI4
     - The pass waits for the outstanding read-check bursts. Read check issues
       no read while a pass waits or runs, so ``rb_ready`` can be low.
   * - A parity stream and read check
     - Independent. ``par_ready`` never holds ``rb_ready`` low.
   * - Two closed stripes ready to drain
     - The stripe that closed first drains first, one at a time.
   * - A parity command and a host command for one new-command slot
     - The parity command first.
   * - A reissued command and a new command on one channel
     - The reissued command first, once its pass has run.
   * - A mark-bad write and a firmware write to one map word in one cycle
     - The mark-bad write changes only its own bit. The firmware write replaces
       the whole word and comes after it.
   * - ``FREE_BLOCK`` or ``PARITY_HANDLE`` written while full
     - The value is dropped and reported as ``PUSH_DROPPED``.
   * - Reading ``COMPLETION``, ``RELEASE`` or ``ERROR`` when empty
     - ``COMPLETION`` and ``RELEASE`` read with bit 31 low, ``ERROR`` reads 0.
       Nothing changes.
   * - ``COMPLETION_ACK`` written when the completion queue is empty
     - Nothing changes.
   * - An error while the error queue is full
     - The error is dropped, and the next entry taken has its overflow bit set.
   * - AHB-Lite access while the core is in reset
     - ERROR response, no effect.

Registers
---------

The register port takes a transfer only when ``ahb_hsel`` is high,
``ahb_htrans`` is NONSEQ or SEQ and ``ahb_hready`` is high. It answers an IDLE
or BUSY transfer with a zero-wait OKAY response and no effect, and outside the
data phases of its own transfers it holds ``ahb_hreadyout`` high and
``ahb_hresp`` low. It takes 32-bit accesses (``ahb_hsize`` 2) at word
addresses. Any other size or an unaligned address gets an ERROR response. Every access to a
register takes a few ``hclk`` cycles, with ``ahb_hreadyout`` low, because it
crosses to ``clk_core``. An ERROR response is the usual two cycles. Addresses
not listed read as 0 and ignore writes. Bits outside the listed fields read as
0, and writes ignore them. WO registers read as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D505652
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ENABLE, [1] PARITY_ROTATE, [6:4] PARITY_CHANNEL
   * - 0x008
     - ``READ_THRESHOLD``
     - RW
     - 64
     - [15:0] largest count of flipped bits in a page that still passes
   * - 0x00C
     - ``RETRY_LIMIT``
     - RW
     - 3
     - [3:0] relocations allowed for a page
   * - 0x010
     - ``FLUSH``
     - WO
     - 
     - any write closes the open stripe if it has a member
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] completion, [1] error
   * - 0x018
     - ``IRQ_STATUS``
     - RO
     - 0
     - [0] completion queue not empty, [1] error queue not empty
   * - 0x01C
     - ``FREE_BLOCK``
     - WO
     - 
     - [10:0] block, [18:16] channel; pushed on the channel's free list
   * - 0x020
     - ``FREE_LEVEL``
     - RO
     - 0
     - [3c+2:3c] entries in channel c's free list, [24+c] channel c has a spare
   * - 0x024
     - ``PARITY_HANDLE``
     - WO
     - 
     - [15:0] handle pushed on the parity handle pool (four entries)
   * - 0x028
     - ``QUEUE_LEVEL``
     - RO
     - 0
     - [2:0] parity pool, [13:8] completion queue, [21:16] release queue,
       [28:24] error queue
   * - 0x02C
     - ``COMPLETION``
     - RO
     - 0
     - head of the completion queue (32 entries), not removed: [31] valid,
       [22:16] member mask (bit s for slot s), [4:0] sequence number
   * - 0x030
     - ``COMPLETION_ACK``
     - WO
     - 
     - any write removes the head record and frees its sequence number
   * - 0x034
     - ``RELEASE``
     - RO, pops
     - 0
     - release queue (32 entries): [31] valid, [15:0] handle
   * - 0x038
     - ``ERROR``
     - RO, pops
     - 0
     - error queue (16 entries): [3:0] code, [8:4] tag, [11:9] channel,
       [12] overflow, [31:16] handle or block
   * - 0x03C
     - ``PARITY_RESTART``
     - WO
     - 
     - [4:0] tag of a parity page reported as ``PARITY_LOST``
   * - 0x040
     - ``PAGES_VERIFIED``
     - RO
     - 0
     - pages that passed read check, parity pages included
   * - 0x044
     - ``RELOCATIONS``
     - RO
     - 0
     - relocations made, a parity page's move to the next channel and each
       restart included
   * - 0x048
     - ``READ_FAILS``
     - RO
     - 0
     - pages that failed read check
   * - 0x04C
     - ``STRIPES_COMPLETED``
     - RO
     - 0
     - completed stripes
   * - 0x400 to 0x7FC
     - ``MEMBER_TABLE``
     - RO
     - undefined
     - word {sequence number mod 32, slot}: [23:0] row, [26:24] channel, [31] 1.
       Slot 7 is the parity page.
   * - 0x800 to 0xFFC
     - ``BAD_BLOCK_MAP``
     - RW
     - undefined
     - word {channel, block[10:5]}, bit block[4:0]; 1 is bad

The member table row of a slot is written when the page takes the slot and
again at each relocation, so after completion it holds each member's last
location. A slot whose page moved to another stripe or was removed has its bit
clear in the member mask. Such a slot keeps the row it last had, with bit 31
set. A stripe's rows stay valid until its completion is acknowledged.

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, a few
``hclk`` cycles after the queue changes.

Error codes
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Tag, channel, handle or block
   * - 1
     - ``FRAME_EARLY``
     - the page's tag, channel and handle
   * - 2
     - ``FRAME_LATE``
     - the page's tag, channel and handle
   * - 3
     - ``DESCRIPTOR_LAST``
     - tag 0, the descriptor's channel and handle
   * - 4
     - ``RETRY_LIMIT``
     - the page's tag, channel of the last failure, handle
   * - 5
     - ``PARITY_LOST``
     - the parity page's tag, last channel tried, parity handle
   * - 6
     - ``UNEXPECTED_STATUS``
     - the status's tag and channel
   * - 7
     - ``UNEXPECTED_READBACK``
     - the read-back tag
   * - 8
     - ``READBACK_FRAME``
     - the read-back tag
   * - 9
     - ``AXI_ERROR``
     - the tag of the page being read, for a beat with ``axi_rresp`` not 0
       (the data is used as read)
   * - 10
     - ``PUSH_DROPPED``
     - channel for ``FREE_BLOCK``, block or handle in [31:16]
   * - 11
     - ``BAD_SPARE``
     - channel, block in [31:16]

Throughput figures
------------------

The testbench's sustained workload reports three figures, each the worst case
over its run.

``host_page_cycles``
   From the first to the last data beat of a host page, both counted, for a
   page that met no pass, no stripe wait and no gap from the source. At most
   512.

``page_pass_cycles``
   From the cycle of a pass's first AR handshake to the cycle of its last
   accumulator write (five cycles after its last R handshake), for a pass whose
   buffer reads were not stalled. With the buffer's first beat eight cycles
   after AR, this is 524. At most 540.

``fail_requeue_cycles``
   From the cycle of a fail status handshake to the first cycle in which the
   relocated command is valid on the command port, for a page that needs no
   pass, on a channel with an empty reissue queue and an idle command port, and
   with no other relocation, status or read-check result under way, and with
   a location ready on the channel (pages left in a current block other than
   the failed one, or a checked spare). At most 7. This includes one cycle
   from the queue write to the port.
