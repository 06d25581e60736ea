Placement 5: full RTL through global placement
==============================================

This run takes the RTL as it stood at the first integration (REISSUE_DEPTH
4) through the CI flow, then routes it globally as a probe. Synthesis gave
41,848 cells, 7,091 of them ABC buffers that the floorplan removes, and
12,367 flops. Every flop without a reset gets a tie cell on its reset pin,
so the floorplan adds 11,286 tie-high and 1,336 tie-low cells.

The outline follows from the synthesized area::

  cell area           924484 um2 (after tie repair and buffer removal)
  macro area         1033109 um2
  core               2455.68 x 1534.68 um (1.600:1)
  core area          3768683 um2, utilization 51.94%
  die                2516.16 x 1595.16 um

Scan replacement, port buffers and fanout repair take the placed
utilization to 60.5%. All 80 floorplan checks pass, and the mirrored-macro
case fails as it should.

Timing at placement has ideal clocks and placement parasitics. Earlier
versions of the tracker missed by up to 5.9 ns in the stage-2 decode that
feeds every entry's row and the relocation unit's page counters. The version
here meets setup, and the hold misses are the accumulators' write data into
the SRAMs (B_DIN needs 0.40 ns at the fast corner), which hold repair after
the clock tree will fix.

=================================  ================  =========
Figure                             Value             Corner
=================================  ================  =========
setup WNS / TNS, func, placement   +0.493 / 0 ns     slow
hold WNS / TNS, func, placement    -0.273 / -63 ns   fast
setup WNS, shift                   +31.8 ns          slow
hold WNS, shift                    +0.104 ns         fast
setup WNS / TNS, global route      -1.52 / -42 ns    slow
global route overflow              14,045            all
early sign-off                     PARTIAL           all
=================================  ================  =========

Each stage took, on 8 threads:

=============  ======  =============  ======
Stage          Time    Stage          Time
=============  ======  =============  ======
synthesis      38 s    global place   15 s
floorplan      3 s     scan stitch    4 s
scan replace   1 s     detail place   209 s
pins           1 s     floor check    11 s
macros         2 s     negative case  11 s
power grid     5 s     global route   491 s
=============  ======  =============  ======

The global route probe (adjustment 0.2, ten rounds) leaves this overflow::

  Metal3          740221        475464           64.23%             6 /  1 / 2188
  Metal5          615420        328164           53.32%             7 /  1 / 8935
  Total          2787327       1351734           48.50%            16 / 14 / 14045

The global placer does not follow the plan's regions. Seven of the eight
channel sequencers sit west of the accumulators between y 850 and 1,290 um,
next to the relocation unit, the eighth (channel 5) over the west column,
and the tracker sits east of the member table. Their ports are on the south edge, so the placement pulls the
wide command and status buses up across the accumulator rows, where only
Metal5 and TopMetal1 can carry them. This, together with the column gap,
is where the global route overflows. Region constraints for the west and
east sequencers were tried and the placer diverged every time
(``GPL-0305``, with inclusive and exclusive regions, densities 0.6 and 0.75,
a lower overflow target and a smaller step coefficient), so the flow has
none yet.

Not run: clock tree, timing repair, detailed routing and static drop.
