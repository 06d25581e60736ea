Design review
=============

The plan was reviewed before any design work, by reviewers who had only the
requirements and the plan, and a second time by reading the plan against the
requirements. Each row gives the failing case, its severity, the fix that the
specification now carries, and the bench run or layout run that covers it.
Bench cases print ``CASE <name>`` lines in the named run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pass's page lands in one stripe's accumulator and another stripe's
       member list when the open stripe closes during the pass.
     - critical
     - The page reserves the open stripe's next slot at relocation, the slot
       counts toward the seven, and the pass runs into that stripe even if it
       has closed since. Accumulators are cleared after their drain.
     - bench ``test=review_r1``, cases ``R1_admission_during_pass`` and
       ``R1_flush_during_pass``, with the parity check of both stripes
   * - R2
     - A full reissue queue holds status intake, the channel holds its command
       port, and both wait for good.
     - critical
     - Every status and read-check result is taken. A relocation that finds its
       queue full is parked in its tracker entry and relocated when an entry
       frees.
     - bench ``test=review_b``, case ``R2_reissue_queue_overflow`` (eight
       fails on one channel, more than any queue depth holds)
   * - R3
     - After a core reset alone, stale statuses or half-sent pages arrive and
       are taken for new ones.
     - critical
     - The channel data-path block, the host source and the buffer share
       ``rst_core_n``. The integration notes say so, and the bench's models
       reset with it.
     - bench ``test=reset_core`` (``R3_core_reset_alone``), ``test=reset_random``
       and ``test=reset_sweep``
   * - R4
     - A parity page that keeps failing holds its stripe and, after three
       stripes, the whole block.
     - critical
     - The parity page is read-checked and retried by its buffer handle with no
       pass. At the retry limit it moves to the next channel, and after all
       eight it is reported as parity lost and waits for firmware (second
       review, case 5).
     - bench ``test=review_c``, case ``R4_parity_channel_always_fails``
   * - R5
     - An early ``wr_last`` leaves part of a page in the open stripe's parity.
     - critical
     - A removal pass XORs beats 0 to k of the page back out before its slot is
       given up.
     - bench ``test=review_a``, case ``R5_early_and_late_wr_last``
   * - R6
     - Every fourth Metal1 rail lies on a reserved Metal5 track, and a straight
       via stack to it puts vias on that track.
     - critical
     - Via stacks to those rails step two tracks on Metal4 before Via4, and
       Metal5 straps sit inside their three-track windows.
     - reserved-track check on the placed design (CI) and on the final layout
   * - R7
     - A bad block at the head of a free list takes fail-to-requeue to 9
       cycles.
     - major
     - Each channel keeps a spare block checked against the map in idle map
       cycles. The fail path needs no map read, and the mark-bad write uses the
       bit mask.
     - bench ``test=workload``, case ``R7_bad_free_list_head``, and
       ``fail_requeue_cycles``
   * - R8
     - A pass waits behind a host page or behind read-check bursts for hundreds
       of cycles.
     - major
     - A pass goes at the next host page boundary with ``wr_ready`` held low,
       and issues its reads only with no read-check burst outstanding.
       Read-check bursts are 16 beats and are issued only with room for them.
     - ``page_pass_cycles`` in ``test=workload``, case
       ``R8_pass_against_host_and_read_check``
   * - R9
     - One return bus made ``rb_ready`` wait on ``par_ready``.
     - major
     - The parity page is read-checked from its buffer copy over AXI4, so the
       drain has the return bus to itself.
     - bench ``test=review_a``, case ``R9_readback_during_parity_stall``
   * - R10
     - A flush of an empty open stripe programs stale parity.
     - minor
     - A flush of an open stripe with no member does nothing, and accumulators
       are cleared after reset and after each drain.
     - bench ``test=review_a``, case ``R10_flush_empty_stripe``
   * - R11
     - The floorplan figures understated the height of the rows and the
       distance from a channel's status register to the tracker.
     - minor
     - The specification gives both, and the fail-to-requeue path is
       registered at both ends of the long wire.
     - placed timing of the path at the slow corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A live stripe's sequence number is reused when 31 newer stripes complete
       around it, and member-table rows are overwritten before firmware reads
       them.
     - critical
     - A stripe opens only on a sequence number whose last stripe has
       completed and whose completion record firmware has acknowledged.
       ``COMPLETION`` only shows the head, and ``COMPLETION_ACK`` removes it.
     - bench ``test=sequence``, case
       ``second_review_1_sequence_held_until_ack``
   * - 2
     - Two fails in blocks of one map word, a cycle apart, each write back the
       word they read, so one mark is lost.
     - critical
     - Mark-bad writes use the macro's bit mask and need no read.
     - bench ``test=review_b``, case
       ``second_review_2_two_fails_one_map_word``
   * - 3
     - Issuing the parity command after the drain hangs a data-path block that
       waits for the command, and issuing it first lets a block program before
       the parity is stored.
     - major
     - The drain starts only after the parity command is taken, and the
       data-path block programs only after it has stored ``par_last``.
     - bench ``test=review_a``, case
       ``second_review_3_parity_stream_after_command``
   * - 4
     - After an early ``wr_last`` the ingress drops the next, correct page up
       to its ``wr_last``.
     - critical
     - Only a missing ``wr_last`` on beat 511 starts the discard. After an
       early one, the next beat is a descriptor.
     - bench ``test=review_a``, case
       ``second_review_4_page_after_early_wr_last``
   * - 5
     - A stripe whose parity page is lost on every channel still releases its
       handles, against the requirement that handles are released only after
       the parity page has programmed and verified.
     - critical
     - The stripe keeps its entries and handles, the loss is reported, and
       ``PARITY_RESTART`` relocates the parity page again.
     - bench ``test=review_c``, case
       ``second_review_5_parity_lost_then_restart``
   * - 6
     - A double-width clock trunk beside a reserved Metal5 track leaves too
       little room for a minimum wire that the chip routes on that track.
     - major
     - Metal5 clock trunks go only on tracks of index 1 mod 4, the middle of
       the three free tracks, and the reserved-track check holds every Metal5
       shape to the kit's spacing from a minimum wire on each reserved track.
     - ``make check-layout`` on the final layout (items for Metal5 trunks on
       tracks 4k + 1 and for spacing to a minimum wire on each reserved
       track), with ``make check-layout-negative`` as its bad cases; while
       the detailed router runs, each reserved track carries an obstruction
       of minimum width. On the first routed pass (one router pass, 295,652
       violations left) it fails: 1,314 trunk shapes on Metal5 lie off
       tracks 4k + 1 and 1,336 Metal5 shapes are closer to a reserved track
       than the kit's spacing. On run AA's final database both items pass
       (``runs/route_17_readback_claim_layout.rst``), as on run Y4's.

Floorplan review
----------------

The floorplan that moves the accumulator array to the top of the core was
reviewed before its first full run, by a reviewer who had only the
requirements and the plan. The reviewer worked cut-line budgets, pin escape,
distances against the period and area through it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - With the columns 80 um apart, the beat broadcast up to rows 1 and 2
       and both drain buses down need 223 of the gap's 275 tracks (81%), and
       about 249 once the scan pins and the clock trunks' double tracks are
       counted.
     - major
     - The columns are 130 um apart, and the scan chains' pins moved to the
       north-west, so they come down the west corridor. ``scan_en`` and
       ``test_mode`` came back to the middle later (row C4) and add two nets
       to the gap.
     - ``make routing-budget`` (column gap line) and the global-route
       overflow of each full run
   * - F2
     - The band holds about 1.17 mm2 of cells in 1.67 mm2 of rows, 70% by
       area, so at a placement density of 0.6 some cells leave the band.
     - major
     - The first full pass kept a placement target of 0.60, and the band
       reached 71% on average (up to 96%) once the clock tree and hold
       buffers were in, and detailed routing converged slowly. Global
       placement now aims at 0.50. The corridors above the map and the
       table are blocked for global placement since (rows C1 to C7), so the
       band holds the rest, with the column gap and the row channels.
     - ``scripts/density_map.tcl`` on each run's databases,
       ``runs/route_06_detailed_route_density.rst``
   * - F3
     - If the bad-block map's capture flops sit with the relocation unit in
       the centre of the band, its read path runs about 1.55 mm and leaves
       about 0 ns of 8.695 ns.
     - major
     - No change to the plan yet. The placed and routed timing of the map's
       read path decides, and a region for its capture flops beside the map
       is the fix if it fails.
     - setup slack at the slow corner after global route and at sign-off
   * - F4
     - With a south margin of 22.68 um (54 Metal5 tracks, 2 mod 4), index 3
       mod 4 counted from the die's edge falls on the power straps and trunk
       tracks, not on the reserved tracks.
     - major
     - The south margin is 30.24 um (72 tracks) and the north one 18.90 um,
       so both counts agree and the die keeps its size.
     - ``make check-floorplan`` (reserved tracks) and the LEF check of the
       hand-off views
   * - F5
     - The ``hclk``, ``hresetn`` and chain 7 pins above the gap reach the
       register port's logic in the west corridor across row 2's west macro,
       about 705 um without a buffer site.
     - minor
     - Those pins and the scan chains' pins moved to the north-west beside
       the AHB-Lite port. The test controls went with them at first and came
       back to the middle (row C4).
     - ``make check-floorplan`` (pin sides) and the routed layout
   * - F6
     - A row piece between 50 and 77.8 um wide need not cross a strap of each
       supply, so its rails could float.
     - minor
     - With the 130 um gap the pieces beside the map and the table are under
       50 um and are dropped. The power-grid stage stops on any row piece
       that no strap pair feeds (PDN-0179).
     - the power-grid stage of each run, and the sign-off grid check
   * - F7
     - The clock pins on Metal2 put the root nets' first wire off the trunk
       layers.
     - minor
     - ``clk_core`` and ``hclk`` are on Metal4.
     - ``make check-layout`` (trunk layers)
   * - F8
     - The Metal5 straps over the band cross no rail of their own net and
       take 138 of its 1,658 Metal5 tracks.
     - minor
     - No change. They join the TopMetal1 straps to the SRAM grid and carry
       current along the band, and global route shows no overflow with them.
     - global-route overflow of each run, sign-off ir check

Corridor review
---------------

The blockages over the corridors above the bad-block map and the member table
were reviewed twice by a reviewer with no part in the change: its first
version (a hard blockage over the west corridor only, with band-only
global-route adjustments) before its first run, and its second version (soft
blockages over both corridors, Metal3 at 0.35) while its first full run was in
placement. The third version, which the rows below describe, came from those
findings. The reviewer worked the crossing nets, the pocket, the density of
the band and the global route's timing on the placed databases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - With the west corridor alone blocked, the registers and the read check
       moved above the member table: the east corridor's cells rose from
       40,000 to 105,400 um2 and its crossing nets from 36 to 248.
     - major
     - Both corridors are blocked above their macros.
     - ``runs/route_08_map_crossing.rst`` (crossing counts per trial)
   * - C2
     - A hard blockage leaves no buffer site in about 710 um of the west
       corridor: clock-tree setup fell from +1.094 to +0.079 ns on the
       ``test_mode`` path.
     - major
     - The blockages are soft, so the detailed placer may put the tree's,
       repair and hold buffers there (clock-tree setup +0.661 ns), and
       ``test_mode`` and ``scan_en`` moved beside ``clk_core``.
     - the clock-tree stage's timing report of each run
   * - C3
     - Metal3 at 0.35 over the whole core sent the band's traffic round the
       member table: 29 congestion iterations, 8.65 m of wire, setup
       -8.218 ns.
     - major
     - Metal3 stays at 0.20.
     - the global-route stage's log and timing report
   * - C4
     - TopMetal1 over the map still held 90 to 94 of its about 104 free
       tracks, 38 of the 148 crossing nets being ``scan_en`` and
       ``test_mode`` fanout from the north-west.
     - major
     - The two test controls moved to the middle of the north edge.
     - global-route guides over the map and the detailed router's markers
       there
   * - C5
     - A pocket of 32 rows filled with 299 free-list flops of the relocation
       unit (10,723 um2), whose reads then crossed the map.
     - major
     - The pocket keeps 20 rows, about the register port's own need.
     - unit areas in the pocket on the placed database
   * - C6
     - The scan stitch joins ``u_reloc.map_din[23]`` in the band to a
       register flop in the blocked rows, and hold repair put a buffer above
       the map on the net that also drives the map's ``A_DIN[23]``, the shape
       that held 25 of run D's violations over the map.
     - major
     - The stitch moves a hop across a macro so that it starts at a flop
       that drives no macro pin, directly or through buffers, and stops if
       one is left (row O6). On run H's placement 3 of 19 such hops were on
       macro nets, none after the change.
     - ``reports/scan_chains.txt`` of each run, ``make scan-hops-negative``
   * - C7
     - The band reaches 67.2% after the clock tree (peak bin 83%, 59 bins at
       70% or more), and the column gap and row channels took only about
       25,000 of the 120,000 um2 moved out of the corridors.
     - minor
     - None before the detailed route. If the fullest bins hold its
       violations, the gap and channel rows get a share of the logic.
     - the detailed router's markers in those bins
   * - C8
     - Region adjustments wrapped zero-capacity edges to 65,530 tracks
       (GRT-0113) and overflowed by 722 even inside the core; an obstruction
       over each macro's Metal4 before global routing changed no capacity.
     - minor
     - Both were dropped.
     - ``runs/route_08_map_crossing.rst``

Open-corridor review
--------------------

The move of the bad-block map and the member table to the corridors' north
ends, with the corridor blockages taken away and the scan stitch's hop rule
(row C6), was reviewed before its first full run by a reviewer with no part in
it, on the databases of trial OC1 (``runs/route_09_open_corridors.rst``)
against run H's. The reviewer worked the macros' read and write paths, the
pocket's escape over the map, the table's nets, density per 40 and 100 um bin,
the power grid at the moved macros, the SRAM clock pins after the tree, and the
scan hops. Trial OC2 carries the fixes of rows O1 and O2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - The member table's clock pin joined a leaf net 533 um away, because
       no tree net runs through the nearly empty east corridor: 0.37 ns of
       slew at the typical corner against 150 ps (run H 0.08 ns). Two
       accumulators were over the limit too (0.20 and 0.16 ns).
     - major
     - A net more than 150 um away reaches an SRAM through a chain of
       ``sg13g2_buf_8`` at most 150 um apart. In OC2 every SRAM clock pin has
       at most 0.135 ns at the slow corner on placement parasitics.
     - ``reports/cts_sram_clocks.txt``, sign-off's clock-pin slew check
   * - O2
     - Accumulator 0's high word took a late leaf net (2.461 ns slow), later
       than the flops that launch its inputs: hold -0.40 ns at the slow
       corner at global route (run H -0.05 ns).
     - major
     - The hookup also requires the SRAM's clock no later than any flop that
       launches its inputs, at both corners. In OC2 that SRAM's clock comes
       0.31 ns before its address flops', but its own hold time at the slow
       corner is 0.74 ns, and a fresh global route of OC2 still shows -0.44
       ns there (+0.07 ns on placement parasitics). Open until the ECO
       stage's hold repair, with both corners loaded, is seen to take it.
       Sign-off of run K's antenna-round database, before that repair: -0.500
       ns at the slow corner, 208 endpoints, worst at accumulator 0's
       ``B_ADDR[7]``. The ECO stage's repair round inserted 466 hold buffers
       for 486 endpoints, but its route stopped on broken trunk nets. In
       run L the stage inserted 272 hold buffers and routed them, and its
       sign-off run met hold at every corner in both modes (worst +0.033 ns):
       closed (run record "Route 10: the first routed database of the
       open-corridor floorplan").
     - the timing reports, which now give hold at the slow corner too, and
       sign-off's hold check
   * - O3
     - Setup at global route fell from +1.078 to +0.828 ns with no cause
       given, and the register tree's deepest sink reached 2.93 ns.
     - minor
     - The two paths (``test_mode`` into the tracker, accumulator 0's read)
       meet and are named in the specification and the run record.
     - the setup report of each run
   * - O4
     - The table's address and write-enable flops sit at the top of the
       column gap, so about ten of its nets cross row 2's channel east,
       which the budget does not count.
     - minor
     - Row 2's east line then carries about 98 nets of 262 tracks (37%). The
       specification says so.
     - the table's net ends by region on the placed database
   * - O5
     - The floorplan check's new corridor verdicts and the budget's table
       guard had no bad input.
     - minor
     - ``tests/cases/table_lowered.tcl`` lowers the table by ten rows, and
       the two negative targets expect both failures.
     - ``make check-floorplan-negative``, ``make routing-budget-negative``
   * - O6
     - The hop rule looked at the flop's own Q net only, so a flop that
       reaches a macro pin through a buffer passed (two such hops in run H).
     - minor
     - The rule follows buffers and inverters after the flop.
     - ``make scan-hops-negative``
   * - O7
     - The OC1 build folder held run H's marker reports of passes 1 to 10,
       copied with its databases.
     - minor
     - The run record names only reports that the OC1 route wrote.
     - ``runs/route_09_open_corridors.rst``
   * - O8
     - The east corridor took almost no logic (about 9% of its rows), about
       288,000 um2 stay empty, and Metal2 and Metal3 demand rose (40.0% and
       54.6% against 37.2% and 51.8%).
     - minor
     - None before the detailed route. The specification says so. The
       detailed route of this floorplan then converged: runs J and K ended at
       0 violations after pass 45, and the run that repeats it with 0.80 um
       port pins (run O) at 1 after pass 54; the ECO routes of runs L, M and
       N ended at 0. The empty rows cost no routing, so the row is closed
       with the area left empty (run records "Route 10: the first routed
       database of the open-corridor floorplan" and "Route 11: an ECO stage
       that repairs what sign-off counts").
     - markers per layer of the first detailed route of this floorplan

