Placement 5: full RTL through global placement
==============================================

This run takes the RTL at REISSUE_DEPTH 2 through the CI flow, then routes
it globally as a probe. Synthesis gave 35,767 cells, 2,617 of them ABC
buffers that the floorplan removes, and 11,659 flops. Every flop without a
reset gets a tie cell on its reset pin, so the floorplan adds 10,623
tie-high and 1,336 tie-low cells.

The outline follows from the synthesized area::

  cell area           875283 um2 (after tie repair and buffer removal)
  macro area         1033109 um2
  core               2425.44 x 1515.78 um (1.600:1)
  core area          3676433 um2, utilization 51.91%
  die                2485.92 x 1576.26 um

Scan replacement, port buffers and fanout repair take the placed
utilization to 60.3%. All 80 floorplan checks pass, and the mirrored-macro
case fails as it should.

Timing at placement has ideal clocks and placement parasitics. The setup
misses run from the tracker's ``entry_channel`` register to the relocation
unit's per-channel ``cur_valid`` and ``cur_page`` registers, which the
placer has put about 1 mm apart. The hold misses are the accumulators' write
data into the SRAMs (B_DIN needs 0.40 ns at the fast corner), which hold
repair after the clock tree will fix.

=================================  ==================  =========
Figure                             Value               Corner
=================================  ==================  =========
setup WNS / TNS, func, placement   -0.836 / -28.0 ns   slow
hold WNS / TNS, func, placement    -0.268 / -64.3 ns   fast
setup WNS, shift                   +30.47 ns           slow
hold WNS, shift                    +0.115 ns           fast
setup WNS / TNS, global route      -2.99 / -120.4 ns   slow
global route overflow              9,043               all
early sign-off                     PARTIAL             all
=================================  ==================  =========

Each stage took, on 8 threads (the whole CI flow from a clean build took
5 min 56 s):

=============  ======  =============  ======
Stage          Time    Stage          Time
=============  ======  =============  ======
synthesis      42 s    global place   14 s
floorplan      3 s     scan stitch    5 s
scan replace   2 s     detail place   212 s
pins           2 s     floor check    11 s
macros         2 s     negative case  11 s
power grid     5 s     global route   425 s
=============  ======  =============  ======

The global route probe (adjustment 0.2, ten rounds) leaves this overflow::

  Metal3          715759        456056           63.72%             4 /  0 / 1631
  Metal4          621579        225802           36.33%             1 /  4 / 1704
  Metal5          602577        293160           48.65%             5 /  1 / 4271
  Total          2703482       1292014           47.79%            12 / 10 / 9043

The global placer does not follow the plan's regions. All eight channel
sequencers sit east of the accumulators (x 2,095 to 2,320 um, y 730 to
1,266 um), the relocation unit sits north-west and the tracker north of the
column gap. Channels 0 to 3 have their ports at the west end of the south
edge, so their command and status buses cross the whole block, over the
accumulator rows where only Metal5 and TopMetal1 can carry them. At
REISSUE_DEPTH 4 the same placer had put the sequencers in the north-west
instead.

Channel 0's cells share 266 nets with the other seven sequencers (logic that
flat synthesis merged across channels), 66 with the tracker and 59 with the
register file, while each of its ports reaches it through one buffer. Seeding
the sequencers into their regions and restarting the placer from there
brought them back east within one run. Region constraints for the west and
east sequencers were tried as well, and the placer diverged every time
(``GPL-0305``, after it set the regions' density to -0.07, with inclusive and
exclusive regions, densities 0.6 and 0.75, a lower overflow target and a
smaller step coefficient), so the flow has none yet.

Not run: clock tree, timing repair, detailed routing and static drop.
