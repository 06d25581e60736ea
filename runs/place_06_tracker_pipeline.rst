Placement 6: tracker event pipeline
===================================

With every unit in, placement at the slow corner (ideal clocks, placement
parasitics, 0.26 ns uncertainty, 5% OCV) missed setup by 3.13 ns, and every
failing path was in the page tracker::

  Startpoint: u_tracker.s2_type[3]$_SDFF_PN0_
  Endpoint: u_tracker.g_entry[20].u_entry.row[6]$_DFF_P_
   1.43    9.64 v _36706_/Y (sg13g2_nand3_1)
   0.76   10.40 v gain13569/X (sg13g2_buf_1)
          11.17   data arrival time
          -3.13   slack (VIOLATED)

The decision stage took a location from the relocation unit and wrote the
32 entries in the same cycle. Placement put the allocators about 0.8 mm from
the tracker, so the round trip (mark, ``loc_avail``, decision, ``loc_take``,
``loc_row``) and the write broadcast to 32 entries of 62 bits could not share
one cycle; the broadcast alone took four buffer stages.

The fix splits the event pipeline into grant, read, mark, decide and write
stages. The mark stage registers ``loc_avail`` with the mark applied, the
decide stage works from registers only and registers ``loc_row`` as it
returns, and every entry loads from one registered update. The fail-to-requeue
figure goes from 5 to 6 cycles, inside the limit of 7.

=====================================  ==========  ==========
Version                                WNS (ns)    TNS (ns)
=====================================  ==========  ==========
one-cycle decision and write           -3.133      -2,426.9
entry write one cycle later            -1.143      -15.3
five stages with the mark cycle        +0.942      0
decide-cycle select registered         +1.007      0
=====================================  ==========  ==========

Hold at the fast corner stayed at -0.27 ns, in the accumulators' write data
and the bridge; hold repair comes after the clock tree, which has not been
run. The worst remaining setup paths were ``cmd7_ready`` into the channel
sequencer's issue register (+1.01 ns) and the accumulator capture flops
(+1.05 ns).
