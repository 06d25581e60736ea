Placement 7: setup repair at placement
======================================

At ``REISSUE_DEPTH`` 2 the placer put the relocation unit's allocators about
0.7 mm east of the tracker, and placement missed setup by 0.836 ns
(``make ci`` on commit 42274e4). The worst paths all started at the tracker's
decide stage::

  Startpoint: u_tracker.entry_channel[0]$_DFF_P_
  Endpoint: u_reloc.g_channel[5].cur_valid$_DFFE_PN0P_
   1.16    4.63 v _24646_/Y (sg13g2_nand4_1)
  Startpoint: u_tracker.entry_channel[0]$_DFF_P_
  Endpoint: u_tracker.update_row[12]$_DFF_P_
   1.75    7.38 v _28246_/Y (sg13g2_nand3_1)
   1.18    8.55 ^ _28249_/Y (sg13g2_nand3_1)
          -0.66   slack (VIOLATED)

The logic depth was within the budget. The time went into small gates driving
the long wires between the two units, which electrical repair leaves alone
because they meet their slew and capacitance limits. The placement stage now
runs ``repair_timing -setup`` after legalization, then legalizes again. It
removed three buffers, inserted ten and sized one gate up, and the stage took
248 s instead of 212 s.

=========================  ==============  ==============
Figure (``make ci``)       42274e4         80bb371
=========================  ==============  ==============
func setup WNS, slow       -0.836 ns       +0.062 ns
func setup TNS, slow       -28.0 ns        0
func hold WNS, fast        -0.268 ns       -0.268 ns
shift setup WNS, slow      +30.47 ns       +31.37 ns
shift hold WNS, fast       +0.115 ns       +0.115 ns
placed utilization         60%             60%
=========================  ==============  ==============

Clocks are still ideal. The hold misses are the accumulators' write data into
the SRAMs, left for hold repair after the clock tree. The margin of 0.06 ns is
small, and the tree and extraction will move it: the unit placement problem
behind it (the tracker and the relocation unit 0.7 mm apart) is still open.
