Monohull-PVR specification
==========================

Monohull-PVR tracks every page that the archival controller programs over its
eight channels, retries the pages that fail their program status or their read
check, and keeps the parity of three open stripes in six two-port SRAMs. The
controller writes SLC NAND in 4 KiB pages and in stripes of seven data pages
and one parity page. The block is one flat level, ``monohull_pvr``, in IHP
SG13G2, with its core clock at 115 MHz. What is seen at the ports and registers
is given in the interface specification. This document gives the units, their
timing and the physical plan behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``g_ch[0..7].u_seq``
     - ``pvr_channel_seq``
     - command issue, reissue queue, new-command slot, status buffer
   * - ``u_tracker``
     - ``pvr_page_tracker``
     - 32 page entries in flops, stripe states, relocation pipeline, pass
       queue, parity pages, completion
   * - ``u_reloc``
     - ``pvr_relocation``
     - free lists, spare and current blocks, bad-block map, member table
   * - ``u_parity``
     - ``pvr_parity_engine``, ``pvr_stripe_acc`` x3
     - beat broadcast, RMW loops, pass reads, drain, clear
   * - ``u_rcheck``
     - ``pvr_read_check``
     - reference FIFO, compare, popcount, threshold
   * - ``u_axi``
     - ``pvr_axi_reader``
     - AR arbitration (ID 0 read check, ID 1 pass), R register
   * - ``u_ingress``
     - ``pvr_host_ingress``
     - descriptor decode, admission request, framing check
   * - ``u_ahb``, ``u_bridge``, ``u_regs``
     - ``pvr_ahb_slave``, ``pvr_reg_bridge``, ``pvr_regfile``
     - AHB-Lite slave (hclk), request and acknowledge crossing, registers,
       counters and queues (clk_core)
   * - wrappers
     - ``pvr_sram_2p512x32``, ``pvr_sram_1p512x32``, ``pvr_sram_1p256x32``,
       ``pvr_clock_gate``, ``pvr_sync``, ``pvr_reset_sync``
     - SRAM macros, ``sg13g2_slgcp_1`` clock gates, two-flop synchronizers,
       reset synchronizers

The top level, ``rtl/monohull_pvr.v``, fixes every signal between the units.
The rules below say what each signal does. A pulse is high for one cycle. All
units run on ``clk_core`` with the synchronized core reset, except the AHB-Lite
slave and the ``hclk`` half of the bridge.

Common rules
~~~~~~~~~~~~

* Every port input is registered before it reaches any decision, and every
  port output comes from a register, so no path runs from an input port to an
  output port.
* Error reports use one port per source: ``err_valid``, ``err_code``,
  ``err_tag``, ``err_channel``, ``err_info`` and ``err_ready``. A source holds
  its report until ``err_ready``. The register file takes one report a cycle in
  the fixed order tracker, read check, ingress, relocation, and its own.
* Registers that load rarely and are wide (tracker entries, reissue queue
  entries, reference FIFO words, queue words in the register file) are clocked
  through ``pvr_clock_gate`` with the load enable, and hold no reset. Control
  state has an asynchronous reset.

Host ingress
~~~~~~~~~~~~

States IDLE, DESC, DATA and DISCARD. In IDLE ``wr_ready`` is high while
``enable`` is set and no error report is held, every other cycle, because a
beat is decoded in the cycle after it is taken. A taken beat is a descriptor.
The beat right after a page's last data beat is taken whatever ``enable`` says,
since ``wr_ready`` is a register that is still high from DATA, and admission
then waits for the tracker's own check of ``enable``. If
it carries ``wr_last`` it is reported as ``DESCRIPTOR_LAST`` (info = handle) and
dropped. Otherwise the unit moves to DESC with ``wr_ready`` low and raises
``adm_valid`` with the channel, handle and row until ``adm_grant``, which comes
with ``adm_tag`` and ``adm_acc``. In DATA ``wr_ready`` is high and every taken
beat b is sent to the parity engine in the next cycle on ``hb_*`` (address b,
accumulator ``adm_acc``). ``host_busy`` is high from the grant to the cycle
after the last data beat. ``page_done``, ``page_late`` and ``page_early`` are
registered pulses one cycle after the last beat appears on ``hb_*``.

* Beat 511 with ``wr_last``: ``page_done`` with the tag, back to IDLE.
* Beat 511 without ``wr_last``: ``page_done`` and ``page_late``,
  ``FRAME_LATE`` reported (info = handle), then DISCARD, which takes and drops
  beats up to and including the next ``wr_last``.
* ``wr_last`` on beat k below 511: ``page_early`` with the tag and
  ``page_early_beats`` = k + 1, ``FRAME_EARLY`` reported, back to IDLE.

AXI4 reader
~~~~~~~~~~~

One AR output register. A read-check request (``rc_ar_*``, ID 0, length 16) is
taken only while ``pass_hold`` is low. A pass request (``ps_ar_*``, ID 1) is
taken whenever the AR register is empty, so requests leave at most every other
cycle. ``rc_busy`` is high while a read-check request sits in the AR
register or a read-check burst has not returned its last beat. The R channel is
registered at the port: ``axi_rready`` is a register that is high whenever the
unit is out of reset, and in the cycle after each R handshake ``rc_r_valid`` or
``ps_r_valid`` (by ID) is high with ``r_data``, ``r_last`` and ``r_err``
(``axi_rresp`` not 0).

Read check
~~~~~~~~~~

A read-back page starts with its first beat, which reaches the port registers
in the cycle after it is presented. After a page that ended on its first beat,
the next page's first beat reaches them only once that beat has been compared.
In that cycle the unit decides whether the page is its tag's own, from the
tracker's ``fb_check`` and ``fb_wait`` for ``fb_tag``. The page is claimed if
the entry is in CHECK and no result of ours for that tag is still on its way
into the entry (from the lookup through ``res_busy``), or if a pass status for
the tag has been taken and not yet handled (``fb_wait``). A read-back can reach
the block a few cycles before the tracker has handled its pass status, and the
second case covers it. The unit holds ``rb_ready`` low on the first beat until
it has registered the tag, put it on ``lk_tag`` and registered ``lk_ok``,
``lk_wait`` and ``lk_handle``. A claimed page waits while ``lk_wait`` is high
and goes on when ``lk_ok`` is. A page that is not claimed, or whose entry
leaves both states, is reported as ``UNEXPECTED_READBACK`` at once, and its
beats are taken and dropped up to ``rb_last``. Otherwise the unit issues 16-beat reads (ID 0) of the handle's
512 beats in order, each only when the 32-word reference FIFO has room for the
whole burst, counting beats already requested, and only while ``pass_hold`` is
low. ``rb_ready`` is high while the FIFO holds a word for the next beat. Each
beat is XORed with its reference word, and the bits set are counted (a popcount
pipeline of two or three stages) into a 16-bit page count. At the end of the
page the result goes to the tracker on ``res_valid``, ``res_tag`` and
``res_fail`` (count above ``threshold``, or a framing fault), held until
``res_ready``. The next page's first beat waits while a result is held. An
``rb_last`` before beat 511 ends the page as failed; the reference words still
to come for it are dropped as they arrive. A missing ``rb_last`` on beat 511
ends the page by count and the stream is dropped up to the next ``rb_last``.
Both are reported as ``READBACK_FRAME``. A beat with ``r_err`` is reported as
``AXI_ERROR`` once for the page, ahead of a ``READBACK_FRAME`` for the same
page. An error on a reference word that arrives after an early ``rb_last`` is
dropped with the word. The 32:1 FIFO read is built from the kit's four-input
mux (``pvr_mux4``), which synthesis otherwise maps to about four times as
many cells.

Parity engine and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``pvr_stripe_acc`` holds one stripe's 4 KiB in two ``pvr_sram_2p512x32``
(``u_lo`` for bits 31 to 0 and ``u_hi`` for bits 63 to 32 of each beat). Port A
only reads and port B only writes. Its input registers (operation, address,
beat) sit beside the macros, and every ``DOUT`` bit goes straight into a
capture flop with no logic between.

For a beat handed to the engine in cycle t (``hb_valid``, or ``ps_r_valid`` with
the pass's accumulators), the accumulators' input registers load at the end of
t, port A reads in t + 1, the capture flops load at the end of t + 2, the XOR
register loads at the end of t + 3 and port B writes in t + 4. Since ``hb_*``
and ``ps_r_valid`` come one cycle after their port handshakes, the write takes
place five cycles after the handshake. A beat goes to one accumulator (host
page) or two (a pass: out and in), or one (a removal pass). The tracker never
sends a host beat and a pass beat in the same cycle, and never lets two
operations use one accumulator at once.

Pass. On ``pass_start`` the engine issues the handle's reads on ``ps_ar_*``:
``pass_beats`` beats from beat 0, in bursts of at most 256 beats, the second
request right after the first. Address is ``{4'b0, handle, beat, 3'b0}``. The
beats are counted as they arrive, and ``pass_done`` pulses in the cycle of the
last beat's accumulator write. ``pass_err`` is high with ``pass_done`` if any
beat of the pass had ``r_err``.

Drain. On ``drain_start`` the engine reads ``drain_acc`` from address 0 to 511
into an eight-word output FIFO ahead of the ``par_*`` output register,
issuing a read only when the FIFO has room for it counting reads in flight
(the first beat is valid six cycles after ``drain_start``), and streams the FIFO on ``par_*`` with
``par_tag`` = ``drain_tag`` and ``par_last`` on beat 511. ``drain_done`` pulses
after the ``par_last`` handshake. One return bus serves the three
accumulators, since only one drains at a time.

Clear. ``clear_start[a]`` in cycle s makes accumulator a write zero to all 512
addresses through port B, one a cycle from s + 2, and ``clear_done[a]`` pulses
in the cycle of the last write, s + 513, as ``pass_done`` does.
Clears of different accumulators may overlap each other and any other
operation on the other accumulators.

Channel retry sequencer
~~~~~~~~~~~~~~~~~~~~~~~

Status. A two-entry status buffer takes ``sts_*``, with ``sts_ready`` high while
it has room. Its head is offered on ``st_valid``, ``st_tag`` and ``st_fail``,
and leaves on ``st_grant``. ``st_took`` pulses with ``st_took_tag`` in the cycle
after each pass status is taken.

Commands. The command output register drives ``cmd_data`` and ``cmd_valid``.
When it is empty or its command is being taken, it loads the head of the
reissue queue if that entry is eligible, otherwise the new-command slot if
full. ``iss_valid`` and ``iss_tag`` pulse in the cycle after each command
handshake. ``nc_write`` fills the new-command slot (``nc_empty`` low until its
command moves to the output register; a new command is valid two cycles after
``nc_write``). ``rq_write`` appends ``rq_data`` to the
reissue queue (``DEPTH`` entries), eligible at once when ``rq_eligible`` is set.
When the queue is empty, the entry is eligible and the output register is
empty or being taken, the entry goes straight into the output register, so
``cmd_valid`` is high in the cycle after ``rq_write``. ``rq_mark`` makes the
entry whose tag is ``rq_mark_tag`` eligible. ``rq_count`` is the number of
entries held, the output register not counted.

Relocation unit
~~~~~~~~~~~~~~~

Allocators. Each channel has a four-entry free list (``fb_valid`` pushes; a push
to a full list is dropped and reported as ``PUSH_DROPPED``), a spare block and a
current block with its next page. When channel c has no valid spare and its
free list is not empty, the unit reads the map word of the list's head in a
cycle when the map port is idle, and the following cycle either makes it the
spare or drops it and reports ``BAD_SPARE`` (info = block). A mark-bad write of
the same block between the read and the decision counts as bad. ``loc_avail[c]``
says channel c has a location: a current block with pages left, or a spare.
``loc_row`` is the location that ``loc_take`` with ``loc_channel`` takes in the
same cycle: the current block's next page, or page 0 of the spare, which then
becomes the current block. Both already leave out a block that ``mark_*``
marks bad in the same cycle. A current block or spare that is marked bad is
dropped.

Bad-block map. ``mark_valid`` writes one bit (word {channel, block[10:5]},
bit block[4:0]) through the macro's bit mask, in the next cycle, ahead of every
other use of the port. Firmware reads and writes (``fw_sel`` 0, whole words)
come next, and spare checks last.

Member table. ``mt_valid`` writes the row in the next cycle, ahead of firmware
reads (``fw_sel`` 1), so ``mt_ready`` is always high. ``fw_req`` is held high
until ``fw_ack``, which pulses with ``fw_rdata`` when the access is done, and
falls in the cycle after. Firmware writes to the member table are ignored.

A spare check decides three cycles after its map read (the read, the capture
flop, the decision). A spare moves up to current block as soon as the current
block is used up or marked bad, so ``FREE_LEVEL`` shows a spare only while the
current block still has pages. Only ``mark_*`` writes drop a spare or a current
block. A firmware map write does not, so firmware writes the map while the free
lists are empty, which is its use at start-up.

Page tracker
~~~~~~~~~~~~

Entries. 32 entries, each with state, kind (data or parity), channel, row,
handle, stripe sequence number, slot, retry count, and for a parity page the
number of channels tried. The states are FREE, WRITING (host data under way),
QUEUED (command in the channel, not yet issued), ISSUED, CHECK (waiting for
read-back), VERIFIED, PARKED (relocation pending), PASS (relocated, waiting for
its pass), REMOVE (waiting for a removal pass, then freed) and LOST (parity
page at the limit on every channel). ``lk_ok`` is high when entry ``lk_tag`` is
in CHECK, with its handle on ``lk_handle``. Each entry also has a pass-waiting
bit, set by an ``st_took`` for it from the channel of its command while it is
ISSUED or being issued, and cleared when it leaves ISSUED. ``lk_wait`` is that
bit for ``lk_tag``, and ``fb_check`` and ``fb_wait`` give the two for
``fb_tag``. ``res_busy`` is high for the four cycles from a result's
``res_ready`` to its entry write.

Accumulators and stripes. Each accumulator is CLEARING, FREE, OPEN, CLOSED or
DRAINING, with its stripe's sequence number and next slot, and a count of the
passes queued or running that use it. After reset all three are CLEARING
(``clear_start`` for each). A free accumulator opens when no other is OPEN and
the next sequence number is free. A number is busy from the opening of its
stripe until ``seq_ack`` (a 32-bit busy vector), and also while the completion
of that number has not yet released its last handle. Firmware may acknowledge
a record before its handles are out, and the completion finds each member by
sequence number and slot, so a stripe that reopened the number at once could
have its relocated pages released in place of the old members. A stripe closes
when its next slot reaches 7 or on ``flush`` if an entry belongs to it.

Admission. ``adm_valid`` is granted when ``cfg_enable`` is set, an accumulator
is OPEN, an entry is FREE, ``nc_empty`` of the channel is set and no new
command for it is pending, no pass is queued or running, the parity page
creation does not want the same slot, and ``mt_ready`` is high. The entry takes
the lowest free index as tag, state WRITING, the open stripe and its next slot.
The member table row {sequence, slot} gets {1, 4'b0, channel, row}.
``page_done`` places the data command in the channel's new-command slot and
moves the entry to QUEUED. ``page_early`` queues a removal pass of
``page_early_beats`` beats (entry REMOVE) and frees its channel's new-command
slot. Its stripe slot stays empty and counts toward the seven.

Event pipeline. The events are channel statuses (``st_valid``), the read-check
result (``res_valid``), and the tracker's own work: admission, page done, early
``wr_last``, parity page creation, pass start and done, parked relocations,
parity restart and completion steps. A fail status taken at the port in cycle
0 goes through five stages:

1. Grant (cycle 1). A round-robin arbiter picks one event and registers a
   one-hot select of its entry. Grants are registered, so one source is granted
   at most every other cycle, and the tracker's own work takes at most one slot
   in six.
2. Read (cycle 2). The entry is read through the registered select and the
   event is sorted into registered flags (pass, fail, retry, removal, move to
   the next channel). An event on the same entry two or three cycles behind
   another takes its fields from the pending update.
3. Mark (cycle 3). A failure marks its block bad (``mark_*`` from registers),
   and ``loc_avail`` is registered with that mark already applied.
4. Decide (cycle 4). Everything is decided from registers. A pass status moves
   ISSUED to CHECK, a read-check pass moves CHECK to VERIFIED, and a status for
   an entry that is not ISSUED on that channel is reported as
   ``UNEXPECTED_STATUS``. A failure parks the entry (queue full counting
   relocations in flight, no location, or a take on the same channel in the
   cycle before), relocates it (``loc_take``, retry count plus one, ``loc_row``
   registered as it returns), or at the retry limit queues a removal pass (data
   page) or moves the parity page to the next channel. A relocated data page
   needs a pass unless its stripe is OPEN or no stripe is OPEN. One that needs a
   pass reserves the open stripe's next slot here, which can close the stripe.
5. Write (cycle 5). All entries load from one registered update, which also
   drives ``rq_write`` and ``rq_data``, ``nc_data``, ``mt_*``, ``pass_handle``,
   ``rel_handle`` and ``adm_tag``.

So a fail status taken in cycle 0 is valid on the command port in cycle 6, one
cycle inside the limit of 7. Each other status granted ahead of it adds a
cycle. Admission takes seven to eight cycles from ``adm_valid``. A removal
pass's report (``RETRY_LIMIT`` or ``FRAME_EARLY``) goes through the pipeline
once the pass is done, with the fields kept from the pass.

The retry count goes up at the failure decision, parked or not, and the limit
test is count at or above ``RETRY_LIMIT``, so lowering the limit takes effect
at once. A parity page moving to the next channel starts at count 0. A flush
does not count a page that waits for its removal pass as a member. A closed
stripe whose pages have all moved out or been removed still produces an
all-zero parity page and completes with member mask 0. Member-table rows of
moved or removed pages keep bit 31 set, so firmware reads the member mask.
``PARITY_RESTART`` for a tag that is not a lost parity page is ignored.

Passes. A queue of up to 32 pass requests (tag, out accumulator, in
accumulator, beats) in relocation order. While the queue is not empty
``pass_hold`` is high. The head starts (``pass_start``) once ``pass_hold`` has
been high for three cycles, no admission was granted in the last five cycles,
``host_busy`` is low and ``rc_busy`` is low. The waits cover the lag of
``rc_busy`` and ``host_busy`` behind the requests that they track. On ``pass_done``
the entry's reissue queue entry is marked eligible (``rq_mark``), or a REMOVE
entry is freed.

Parity pages. The oldest CLOSED accumulator whose stripe has every data member
VERIFIED and no pass queued or running on it becomes the parity candidate when
no accumulator is DRAINING. With a FREE entry, ``ph_valid``, the parity
channel's new-command slot empty and ``loc_avail`` for it, the tracker takes the
entry (kind parity, slot 7), pops the handle (``ph_pop``), takes the location,
writes the member table row and puts the parity command in the slot. At most
one parity page waits for its command to issue at a time. An admitted host page
reserves its channel's slot until its page done, and the parity page wins the
slot only when both want it in the same cycle. When
``iss_valid`` shows that command taken, ``drain_start`` runs and the
accumulator is DRAINING; on ``drain_done`` it is CLEARING and on ``clear_done``
FREE.

Completion. A parity page that passes read check completes its stripe: when
``cq_space`` is set and ``rel_space`` covers the stripe's entries, the tracker
pushes the record (``cq_data`` = {member mask, sequence}), then, one a cycle,
each data member's handle in slot order and the parity handle, frees the
entries, and pulses ``ev_completed``. ``ev_verified`` pulses for each page that
passes read check, ``ev_relocated`` for each relocation and ``ev_read_fail`` for
each read-check failure.

Registers and bridge
~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave registers the address phase (its capture and
``ahb_hreadyout`` decision use ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
straight from the port, since ``ahb_hreadyout`` must be low in the first data
phase cycle), and for a valid word access
raises ``h_req`` (a pulse) with ``h_write``, ``h_addr`` (word address) and,
for a write, ``h_wdata`` from the data phase. It holds ``ahb_hreadyout`` low
until ``h_done``, then returns ``h_rdata`` or the ERROR response on ``h_err``.
A bad size or alignment, or ``core_rst_n`` low, gives ERROR without a request.
``irq_level`` is synchronized into ``hclk`` by ``pvr_sync`` and registered to
``irq``.

The bridge turns ``h_req`` into a toggle, synchronized into ``clk_core`` by
``pvr_sync``, and raises ``c_req`` for one cycle with the address and data,
which the ``hclk`` half holds stable while the request is outstanding. The
register file answers with ``c_ack`` (any number of cycles later) and
``c_rdata``, and the acknowledge toggle goes back through ``pvr_sync``. The
``hclk`` half is held clear while ``hrst_n`` is low or while a registered copy
of the core reset synchronized into ``hclk`` is low, and then ends an
outstanding request with ``h_err``. The core half is held clear while the core
reset, or a registered copy of ``hresetn`` synchronized into ``clk_core``, is
low. A direct asynchronous clear by the other domain's reset could glitch the
done or request pulse, which the registered copies avoid. After ``hresetn``
alone, the answer to an access under way is dropped, and the next request
waits until the register file has finished the old one.

The register file decodes the word address, answers plain registers in one
cycle, and passes ``MEMBER_TABLE`` and ``BAD_BLOCK_MAP`` accesses to the
relocation unit over ``fw_*``. It holds the parity handle pool (4), the
completion queue (32), the release queue (32), the error queue (16) and the
counters (32 bits, wrapping), and drives ``irq_level``. A plain register access
takes eight to nine ``hclk`` cycles of data phase and an ERROR three.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional (``func``)
     - Scan shift (``shift``)
   * - ``clk_core``
     - 8.695 ns (115 MHz)
     - 40 ns
   * - ``hclk``
     - 12.5 ns (80 MHz), asynchronous to ``clk_core``
     - 40 ns

Both modes use 0.26 ns of setup and 0.05 ns of hold uncertainty and 5% OCV
derates on cells and nets, early and late. Port delays count from the
registers' mean clock arrival (``at_mean_arrival``). The sign-off modes hold
``scan_en`` and ``test_mode`` by case analysis (0 and 0 in ``func``, 1 and 1 in
``shift``). In the flow's own constraints ``scan_en`` is free, with input
delays on both clocks, so that shift paths get hold repair. ``test_mode`` is set
with the clocks stopped and held for a whole test. The flow gives it a zero
input delay, which keeps the clock gates' test enables checked and its tree
within one cycle, with no exception.

The only clock crossing is the register bridge. The request toggle goes from
``hclk`` to ``clk_core`` and the acknowledge toggle back, each through
``pvr_sync``, and the address, write data and read data are held stable while
a request is outstanding. They are bounded by one period of the capturing
clock (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``),
because the synchronized toggle that qualifies them arrives two edges later.
The interrupt level enters ``hclk`` through ``pvr_sync``. Each reset is
synchronized in its own domain and in the other one by ``pvr_reset_sync``,
whose output ``test_mode`` replaces by the pin. A reset's path to its
synchronizers is bounded by one core period.

Full scan uses eight chains. Chains 0 to 6 are on ``clk_core`` and chain 7 on
``hclk``, so no chain crosses domains. Scan flops replace the plain flops
before the power grid is built, and the chains are stitched by location after
global placement.

Clock tree
----------

The tree is built from the placed database with ``sg13g2_buf_8`` at the root
and ``sg13g2_buf_4`` and ``sg13g2_buf_8`` below it, a buffer at most every
300 um, and leaf clusters of at most eight sinks within 100 um, because
Liberty's fanout limit of 8 binds clock nets too. Offered ``sg13g2_buf_16``,
the tree builder makes every buffer of it, and the roots of the gated trees
then pile up beside their gates, where the detailed router cannot finish
(``runs/route_07_clock_buffer_piles.rst``). Every clock gate and every buffer
that drives a clock net keeps two free sites on each side for the same
reason. A few gated trees came out
with 16 loads on their root net, so the flow splits each such net between two
new buffers. At the slow corner the register tree's deepest sink is at about 3.0 ns
(2.97 ns in trial OC2 of ``runs/route_09_open_corridors.rst``, 2.68 ns in run
H of the previous floorplan), and
``runs/cts_01_tree_settings.rst`` compares the settings that were tried.

The tree builder would put the SRAMs on a separate macro tree. Their clock pins
therefore leave ``clk_core`` while the tree is built, and each SRAM then joins
a free-running net of the register tree (one that traces back to the port
through buffers only) whose clock arrives at least 0.1 ns before that of every
flop capturing the SRAM's read data, at both corners, on the final layout.
The tree stage picks with a lead of 0.25 ns, so that the routed wires may move
the arrivals by 0.15 ns. The flow finds those flops by tracing forward from the
``DOUT`` pins. The SRAM's clock must also come no later than that of any flop
launching its address, data or control, found by tracing back from its input
pins, because hold at the SRAM's inputs has no other margin (in trial OC1 an
accumulator took a late leaf net and its inputs missed hold by 0.40 ns at the
slow corner). Of the nets early enough, it takes the one with the least wire
and lead beyond that, because every picosecond of lead comes off the SRAM's own
address and write-data paths. A net more than 150 um from the SRAM reaches it
through a chain of ``sg13g2_buf_8`` at most 150 um apart, and the pick counts
0.18 ns (slow) and 0.075 ns (fast) for each. In OC1 the member table's pin
hung on a leaf net 533 um away and saw 0.37 ns of slew at the typical corner.
The stage reports every SRAM clock pin's slew and arrival in
``cts_sram_clocks.txt``.

The skew budget follows from three limits. The registers on port paths must
stay within 500 ps of their clock's mean arrival at every corner, because the
port budgets count from that mean (the sign-off rule for a block with macros).
An SRAM's clock must lead its capture flops by at least 0.1 ns, because the
read alone takes about 7.0 ns of the 8.695 ns period once derated. Between the
launching and capturing flops of an ordinary path, skew comes off the path's
slack, and with 0.26 ns of uncertainty already set aside we allow 0.3 ns on
any path that the tree's local clusters do not share. The clock report
measures it on each register endpoint's worst setup and hold path at both
corners, comparing like arrivals (the late ones on a setup path, the early
ones on a hold path), so that the 5% derates, which the timing targets carry,
do not count twice. Paths from or to an SRAM follow the SRAM clock rule
above instead, and the paths into a clock gate's enable are left to their
setup slack (the gates sit above their subtrees, below). The clock pins must see
at most 150 ps of slew at the typical corner, which the leaf clusters of eight
sinks within 100 um are sized for, and sign-off measures it on the final
layout. The tree
stage adds about 83,000 um2 of clock-tree cells (3,091 tree buffers and the
delay and split buffers) to the placed block, and hold repair about
21,000 um2 (``runs/route_07_clock_buffer_piles.rst``).

Every clock net that drives a clock buffer or a clock gate is a trunk net. The
global router keeps clock nets on Metal4 and Metal5, and the detailed router
gets a non-default rule of 0.40 um width and 0.42 um spacing for the trunks on
both layers. The clock gates sit above their own subtrees and therefore see the
clock up to about 1.3 ns before the flops of the free-running tree, which the
paths into their enables can afford.

Floorplan
---------

Cells take about 0.89 mm2 after synthesis (34,400 cells without buffers and
tie cells, of which 11,744 are flops) and the eight macros 1.03 mm2. At 52%
starting utilization and 1.6:1 the synthesized area at RTL freeze gave a core
of 2,425.44 by 1,515.78 um (401 rows of 5,053 sites), and the floorplan stage
keeps that core whatever the RTL synthesizes to since. With the current RTL
the starting utilization is 52.30%. The margins are 39.36 um east and west, 30.24 um south
and 18.90 um north, so the die is 2,504.16 by 1,564.92 um (3,918,811 um2), a
1.6:1 rectangle of the area frozen at RTL freeze. East and west the margin is a
multiple of the upright layers' track pitch (0.48 um), north and south of the
row height (3.78 um, nine horizontal tracks), because the rows are counted from
the die's edge. The core origin therefore lies on every track grid, and the
south margin is 72 Metal5 tracks, so a reserved track has the same index
counted from the die's lower edge as from the core's. Scan, port
buffers and repair take the placed utilization to about 61%.

The six accumulator macros stand in two columns and three rows at the top of
the core, every one at R0 so that its pins face south toward the logic, the
edge and the AXI4 port. Row 2 is flush with the core's top edge, and the rows
are 80 um apart. The low word of each accumulator is in the west column and
the high word in the east one, and the columns are 130 um apart, which carries
the beat broadcast up and the drain buses down (the routing budget below sets
the width). Each row's read, XOR and write slices sit in the channel below it,
row 0's at the top of the band.

Beside the array a corridor about 462 um wide runs up each side of the core.
The bad-block map stands at the north end of the west corridor and the member
table at the north end of the east one, both at R0 with their pins facing
south into the corridor below them. The table's top is within one row of the
core's top edge. The map stays clear of the register port's pocket, 75.60 um
(20 rows) deep under the core's top edge, and of its own 10 um keep-out below
the pocket, so its top is 88.38 um under the core's top (85.60 um, rounded
down to the row grid). The pocket holds the AHB-Lite slave, the bridge and the
``hclk`` reset synchronizers under their pins. All other logic lies in one
region, made of the band (about 680 um high and the full core width, between
the array and the south pins) and the two corridors below the map and the
table. Cells there reach the band, the map's
pins and the table's pins without crossing a macro. In trial OC1 the west
corridor below the map took the relocation unit's map logic and much of the
registers (about 53% of its rows after the clock tree), while the east corridor
below the table stayed nearly empty (about 9%), because little of the logic
beside it talks to the table. Global placement put the table's address and
write-enable flops at the top of the column gap, between the relocation unit
and the table, so those nets reach the table along row 2's channel. Macros are FIRM and carry
a 10 um keep-out, and row pieces under 50 um wide beside the map and the table
are dropped, because their rails would need a TopMetal1 strap pair of their
own.

.. list-table:: Macro positions (placed database of trial OC1)
   :header-rows: 1

   * - Macro
     - Lower-left corner (um)
     - Upper-right corner (um)
   * - Accumulator 2, low and high word
     - (501.60, 1323.00), (1317.12, 1323.00)
     - (1187.09, 1542.77), (2002.61, 1542.77)
   * - Accumulator 1, low and high word
     - (501.60, 1024.38), (1317.12, 1024.38)
     - (1187.09, 1244.15), (2002.61, 1244.15)
   * - Accumulator 0, low and high word
     - (501.60, 725.76), (1317.12, 725.76)
     - (1187.09, 945.53), (2002.61, 945.53)
   * - Bad-block map
     - (61.92, 1266.30)
     - (478.56, 1457.64)
   * - Member table
     - (2025.60, 1425.06)
     - (2442.24, 1543.84)

Up to run H the map and the table stood beside row 0 with their pins on the
band's top edge, and soft placement blockages kept the corridors above them
free of logic, because the placer had filled the west corridor with relocation
and register logic whose nets then crossed the map on TopMetal1
(``runs/route_08_map_crossing.rst``). Those corridors were about 570,000 um2
of empty rows, while the band stood at 60 to 80% per 100 um bin and held the
detailed router's last violations. With the macros at the corridors' north
ends, the rows below them take logic that needs no wire over a macro, and the
blockages are gone.

Trial OC1 of ``runs/route_09_open_corridors.rst`` took this floorplan through
global routing. The table compares it with run H, the last run of the
previous floorplan. Setup is at the slow corner and hold at the fast one. The
scan stitch of OC1 also moves a hop that crosses a macro so that it starts at
a flop that drives no macro pin, and it fails if such a hop is left.

.. list-table:: Previous floorplan (run H) against this one (trial OC1)
   :header-rows: 1

   * - Figure
     - Run H
     - Trial OC1
   * - 40 um bins over 80% cell area after the clock tree
     - 109
     - 45
   * - 40 um bins over 90% cell area after the clock tree
     - 6
     - 1
   * - Setup WNS after the clock tree
     - +0.856 ns
     - +0.591 ns
   * - Global-route overflow
     - 0 on every layer
     - 0 on every layer
   * - Global-route wire
     - 7.58 m
     - 7.68 m
   * - Setup WNS after global route
     - +1.078 ns
     - +0.828 ns
   * - Hold WNS after global route
     - -0.040 ns
     - -0.112 ns
   * - TopMetal1 usage in global route
     - 17.66%
     - 11.31%
   * - Scan hops across a macro
     - 19
     - 13
   * - Scan hops across a macro on a net that reaches a macro pin
     - 3
     - 0

TopMetal1 carries about a third less wire, while Metal2 and Metal3 carry a
little more (40.0% and 54.6% of their global-route resources, against 37.2%
and 51.8%). Setup slack drops by about 0.25 ns at both stages, on two paths
that still meet: the ``test_mode`` reset path into the tracker, whose fanout
now spans the corridors, and accumulator 0's read path, whose SRAM clock lead
fell. The worst hold slack moves from -0.040 to -0.112 ns at the fast corner,
and to -0.40 ns at the slow corner at accumulator 0's inputs, whose SRAM had
taken a late leaf net. That case and the member table's clock slew led to the
hookup rules of the clock-tree section, which trial OC2 of the same record
runs.

Global placement spreads the cells to a density of 0.50. The clock tree, the
hold buffers and the antenna diodes come later and add about 15% to the cell
area. At a target of 0.60 the band reached 71% on average and 96% in places,
and detailed routing fell only slowly, to 1,090 violations after ten passes
(``runs/route_06_detailed_route_density.rst``).

The first floorplan put the array in the lower part of the core and the
tracker, relocation unit and registers in a north band above it. Every channel
sequencer then had its pins at the south edge and most of its traffic with the
tracker in the north, so about 1,300 nets had to cross the array, where only
TopMetal1 and three quarters of Metal5 are open, and global routing overflowed
beside the array's lower corners. With the array at the top, the sequencers,
the tracker and every unit with pins on the south edge share the band, and the
nets that leave it are the accumulator slices of rows 1 and 2, the register
port and the clock and test pins. The routing budget below counts them.

Pins are on Metal2. The south edge holds, west to east, channels 0 to 3 (command
then status each), the host write stream, the parity output, AXI4 and
read-back, then channels 4 to 7, spread over the core width. The north edge
holds the AHB-Lite port, ``irq``, ``hclk``, ``hresetn`` and the scan chains'
inputs and outputs above the register port's pocket, then ``clk_core``,
``rst_core_n``, ``scan_en`` and ``test_mode`` in the middle, above the column
gap. The two test controls reach nearly every flop and clock gate, and from
the north-west they crossed the bad-block map.

Routing budget
~~~~~~~~~~~~~~

We count the nets between units from the RTL, elaborated with its hierarchy
kept. Every unit instance of the top level is a node, and so is every pin group
(each channel, each other south interface, the AHB-Lite port, and the clock and
test pins). Inside the parity engine each accumulator splits into a low-word
and a high-word slice, and inside the relocation unit the bad-block map and the
member table are nodes of their own. A net counts once on a line however many
of its loads lie beyond it, so a clock is one net.

Each node has a region. The sequencers of channels 0 to 3 sit in the west of
the band and those of channels 4 to 7 in the east, beside their pins. The
tracker, relocation unit, parity front, read check, AXI4 reader, ingress,
registers and core reset synchronizers sit in the centre of the band, with row
0's slices along its top. The band and the corridors below the map and the
table are one logic region, and the map's and the table's pins face into it,
so their nets cross no line, except the table's address and write enable from
the top of the column gap (about ten nets in OC1, along row 2's channel
east of the gap, which the table below does not count). The AHB-Lite slave, the bridge and the ``hclk``
reset synchronizers stand in the pocket above the map. The clock and test pins
come down the column gap from the north edge. The slices of rows 1 and 2 are
reached up the column gap and then along their row channel. The row channels
now also open at their outer ends onto the corridors, except that most of the
west end of row 2's channel faces the map. We still count every slice net up
the gap, so the gap's figure is the worst case and any net that takes an outer
end lowers it.

The band's top edge is the logic region's edge toward the array and the pocket.
It runs along the bottom of row 0 across the array, counted over row 0's
height, and through the map's row across the west corridor. The pocket's nets
to the rest cross the map's row, over the map on TopMetal1 or through the slots
of 22.56 and 23.04 um between the map and the corridor's sides, and the map's
row is also a line of its own, counted over the map's height. Only the core's
edge lies above the table, so the east corridor has no line, and the budget
fails if the table's top stands a row or more under the core's top. The column
gap is counted over row 0's height. A row channel has a line on each side of
the gap, where the slice nets turn into the channel. Over the array a net can
cross the columns upright on TopMetal1, or cross the west column on Metal5 (and
on Metal3 in the row channels).

A line's capacity is the number of tracks of the database's own grid that cross
it. These are Metal2 and Metal4 at 0.48 um and TopMetal1 at 3.28 um across a
horizontal line, and Metal3 and Metal5 at 0.42 um across an upright one. The
Metal5 grid already leaves out the reserved tracks. A track is lost where a
supply strap of the database, widened by the layer's spacing and half a wire,
or an SRAM lies on it within the line's reach, and the SRAMs block Metal1 to
Metal4. The rest is scaled by the global router's layer adjustments. The
counted nets may take at most half of a line's tracks, because the cells placed
along the line need the other half for their own wiring, repair buffers and
detours.

The tables are generated by ``scripts/routing_budget.py`` (``make
routing-budget``) from the placed database of trial OC1 (core 2,425.44 by
1,515.78 um, columns 130 um apart, commit b873499) and pasted here. The first
gives the usable tracks of each layer.

.. list-table::
   :header-rows: 1

   * - Cut line
     - Nets
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - Share
   * - Band top edge
     - 302
     - 254
     -
     - 318
     -
     - 489
     - 28%
   * - Map row
     - 81
     - 65
     -
     - 84
     -
     - 117
     - 30%
   * - Column gap
     - 222
     - 189
     -
     - 234
     -
     - 30
     - 49%
   * - Row 1 channel west
     - 89
     -
     - 149
     -
     - 113
     -
     - 34%
   * - Row 1 channel east
     - 88
     -
     - 149
     -
     - 113
     -
     - 34%
   * - Row 2 channel west
     - 89
     -
     - 149
     -
     - 113
     -
     - 34%
   * - Row 2 channel east
     - 88
     -
     - 149
     -
     - 113
     -
     - 34%
   * - Array on TopMetal1
     - 0
     - 0
     -
     - 0
     -
     - 342
     - 0%
   * - Array on Metal5
     - 3
     -
     - 305
     -
     - 1084
     -
     - 0%

.. list-table:: Band top edge
   :header-rows: 1

   * - Nets
     - Count
   * - u_parity to u_acc1, u_acc2
     - 82
   * - u_acc1 to u_parity
     - 64
   * - u_acc2 to u_parity
     - 64
   * - u_bridge to u_regs
     - 44
   * - u_regs to u_bridge
     - 33
   * - other
     - 15
   * - Total
     - 302

.. list-table:: Map row
   :header-rows: 1

   * - Nets
     - Count
   * - u_bridge to u_regs
     - 44
   * - u_regs to u_bridge
     - 33
   * - AHB-Lite pins to u_rst_h_in_core
     - 1
   * - u_rst_core to u_bridge
     - 1
   * - u_regs to u_ahb
     - 1
   * - other
     - 1
   * - Total
     - 81

.. list-table:: Column gap
   :header-rows: 1

   * - Nets
     - Count
   * - u_parity to u_acc1, u_acc2
     - 82
   * - u_acc1 to u_parity
     - 64
   * - u_acc2 to u_parity
     - 64
   * - u_parity to u_acc1
     - 2
   * - u_parity to u_acc2
     - 2
   * - other
     - 8
   * - Total
     - 222

.. list-table:: Row 1 channel west
   :header-rows: 1

   * - Nets
     - Count
   * - u_parity to u_acc1
     - 52
   * - u_acc1 to u_parity
     - 32
   * - core clock pins to u_acc1
     - 1
   * - test control pins to u_acc1
     - 1
   * - u_rst_core to u_acc1
     - 1
   * - other
     - 2
   * - Total
     - 89

.. list-table:: Row 1 channel east
   :header-rows: 1

   * - Nets
     - Count
   * - u_parity to u_acc1
     - 52
   * - u_acc1 to u_parity
     - 32
   * - core clock pins to u_acc1
     - 1
   * - test control pins to u_acc1
     - 1
   * - u_rst_core to u_acc1
     - 1
   * - other
     - 1
   * - Total
     - 88

.. list-table:: Row 2 channel west
   :header-rows: 1

   * - Nets
     - Count
   * - u_parity to u_acc2
     - 52
   * - u_acc2 to u_parity
     - 32
   * - core clock pins to u_acc2
     - 1
   * - test control pins to u_acc2
     - 1
   * - u_rst_core to u_acc2
     - 1
   * - other
     - 2
   * - Total
     - 89

.. list-table:: Row 2 channel east
   :header-rows: 1

   * - Nets
     - Count
   * - u_parity to u_acc2
     - 52
   * - u_acc2 to u_parity
     - 32
   * - core clock pins to u_acc2
     - 1
   * - test control pins to u_acc2
     - 1
   * - u_rst_core to u_acc2
     - 1
   * - other
     - 1
   * - Total
     - 88

.. list-table:: Array on Metal5
   :header-rows: 1

   * - Nets
     - Count
   * - core clock pins to u_bridge
     - 1
   * - core clock pins to u_rst_core_in_h
     - 1
   * - test control pins to u_rst_core_in_h, u_rst_h
     - 1
   * - Total
     - 3


Power grid
----------

The grid is Metal1 followpins (0.44 um), Metal5 straps of 0.84 um centred on
track 4k + 1 of the free window between two reserved tracks, alternating every
15.12 um, and TopMetal1 straps of 2.2 um at a pitch of 75.6 um, which are the
block's supply pins. The TopMetal1 pattern is phased so that a VSS and a VDD
strap lie in the middle of the gap between the accumulator columns. The SRAMs'
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run upright on Metal4 and meet the
Metal5 straps through a macro grid.

A row is 3.78 um, exactly nine Metal5 tracks of 0.42 um, so rail m lies on track
9m and every fourth rail on a reserved track. The Via4, the Metal5 pad and the
TopVia1 of each such rail stack move to the middle of the nearest free window,
and a Metal4 jog joins them to the Via3 below.

Manufacturability rules
-----------------------

Signals use Metal1 to Metal5 and TopMetal1. TopMetal2 stays empty. On Metal5
every fourth track from the core origin (index 3 mod 4) is reserved for the
chip: the track grid of the global router leaves it out, and while the detailed
router runs, each carries an obstruction exactly as wide as a minimum Metal5
wire. The router therefore keeps every Metal5 shape at the kit's spacing from
such a wire, and the obstructions come out again before the final database is
written. Metal5 clock trunks may use only tracks
of index 1 mod 4, the middle of each free window, so that a double-width trunk
still leaves the kit's spacing to a minimum wire on the neighbouring reserved
track. Clock nets above the last buffer level route on Metal4 and Metal5 at
double width and double spacing. Scan flops and every cell with four or more
inputs carry one site of placement padding on each side, set by master so that
resized and new cells keep it.
