Route 9: the map and the table at the corridors' north ends
===========================================================

Run H of route 8 left its last detailed-route violations in about six crowded
patches of the band, where the tracker's clock gates, their clock buffers and
dense decode stand together. The band carried 60 to 80% of its rows per 100 um
bin, while the corridors above the bad-block map and the member table, about
570,000 um2 of rows, were kept empty by soft placement blockages. They had to
be, because any logic above a macro reaches the band only across it.

Trial OC1 turns the corridors round. The map moves to the north end of the
west corridor, under the register port's pocket and its keep-out, and the
table to the north end of the east corridor, flush with the core's top edge.
Both keep R0, so their pins now face south into the corridor below them, and
the blockages are gone. The rows below the two macros join the band, and a
cell there reaches the band and the macros' pins without crossing a macro.
Only the pocket is still cut off, as before, by the map's row.

The same trial carries the scan stitch's change for review row C6: a hop
whose straight line crosses a macro starts at a flop that drives no macro pin,
and the stitch stops if one is left. On run H's placement the stitch made 19
hops across a macro, 3 of them on nets that also drive a macro pin
(``u_reloc.map_din[21]`` to the pocket, and one write-data flop each of rows 0
and 1). With the change the same placement keeps 19 hops and none on such a
net.

Trial OC1
---------

OC1 is the flow of this record from run H's pin database (commit e781bf9
with the two changes, 3 threads, in a separate build folder), judged at global
route. Setup is at the slow corner and hold at the fast one, on estimated
parasitics.

==========================================  ==============  ==============
Figure                                      Run H           Trial OC1
==========================================  ==============  ==============
design area after placement                 2,251,504 um2   2,251,773 um2
design area after the clock-tree stage      2,350,287 um2   2,361,319 um2
40 um bins over 80% (90%) after the tree    109 (6)         45 (1)
setup after the tree                        +0.856 ns       +0.591 ns
hold after the tree                         +0.050 ns       +0.050 ns
global-route overflow                       0               0
global-route wire                           7.58 m          7.68 m
TopMetal1 usage at global route             17.66%          11.31%
setup at global route                       +1.078 ns       +0.828 ns
hold at global route                        -0.040 ns       -0.112 ns
scan hops across a macro (on macro nets)    19 (3)          13 (0)
==========================================  ==============  ==============

Global placement put about 43,000 um2 of the relocation unit, 31,000 um2 of
the registers and 38,000 um2 of buffers and other top-level cells in the west
corridor below the map, and about 31,000 um2 in all in the east corridor below
the table, most of it the read check. The pocket holds the AHB-Lite slave,
the bridge and 1,900 um2 of the registers, as before, and 943 um2 of the
relocation unit. The upper half of the east corridor stays nearly empty.

The worst setup paths at global route start at ``test_mode``, which the flow
leaves free, and end at tracker and relocation flops (+0.84 ns).

OC1's global-route database was also routed in detail at 3 threads beside run
I, as an early look. Its first two passes left 73,856 and 19,011 violations,
against run H's 75,565 and 21,882, and it was stopped in pass 2 when run J
took the machine. OC1's build folder had been seeded with run H's databases
and reports, so only the marker report of pass 1 there is OC1's own, and those
of passes 2 to 10 are run H's (review row O7).

Review and trial OC2
--------------------

The review of OC1 (rows O1 to O8 of the design review) found two faults in
the SRAM clock hookup that the new floorplan brought out. The member table's
clock pin hung on a leaf net 533 um away and saw 0.37 ns of slew at the typical
corner, and accumulator 0's high word took a late leaf net, after the flops
that launch its address, so that its inputs missed hold by 0.40 ns at the slow
corner at global route. The hookup now requires an SRAM's clock to come no
later than any flop that launches its inputs, and a net more than 150 um away
reaches the SRAM through a chain of ``sg13g2_buf_8`` at most 150 um apart. The
scan hop rule now follows buffers and inverters after the flop, and a lowered
table is the new bad case of the floorplan check and the routing budget.

Trial OC2 reran OC1 from the scan stitch with these changes (2 threads).
Every SRAM clock pin then sees at most 0.135 ns of slew at the slow corner on
placement parasitics (``cts_sram_clocks.txt``). The table's clock now comes
from a net near the root through six buffers over 1,036 um, 1.48 ns ahead of
its capture flops.

=======================================  ==============  ==============
Figure                                   OC1             OC2
=======================================  ==============  ==============
setup after the tree                     +0.591 ns       +0.644 ns
hold after the tree (fast)               +0.050 ns       +0.050 ns
design area after the tree               2,361,319 um2   2,359,211 um2
global-route overflow                    0               0
global-route wire                        7.68 m          7.68 m
setup at global route                    +0.828 ns       +0.859 ns
hold at global route (fast)              -0.112 ns       -0.105 ns
SRAM clock buffers                       0               11
40 um bins over 80% (90%), tree stage    45 (1)          44 (1)
=======================================  ==============  ==============

A fresh global route of OC2's database with timing at both corners still
shows hold at -0.44 ns at the slow corner on accumulator 0's high-word
address pins. The SRAM's clock now comes 0.31 ns before that of its address
flops, but the SRAM's hold time at the slow corner is 0.74 ns. On placement
parasitics the same path has +0.07 ns. The global-route stage repairs setup
only, and hold is repaired in the ECO stage on extracted parasitics with
both corners loaded, so this stays open until a full run shows it repaired. The flow's timing reports now give
hold at the slow corner as well.

The floorplan check (81 verdicts), the routing budget and their bad cases,
and the scan hop check's bad case passed on OC2's databases.

Run J
-----

Run J is the first full run of this floorplan: ``make signoff`` of commit
0225a59 from an empty build folder (synthesis reused), 8 threads and the
router at 12. Up to global route it repeats OC2 exactly (the same SRAM hookup,
7,675,178 um of global-route wire, setup +0.859 ns, hold -0.105 ns at the fast
corner), and the timing report now also gives hold at the slow corner: -0.411
ns, TNS -18.344 ns.

A fresh global route of run J's database, timed at the slow corner, has 156
hold violations. 138 of them are accumulator SRAM inputs (119 ``B_DIN``, 10
``B_ADDR``, 9 ``A_ADDR``), on every accumulator but row 2's low word, down to
-0.44 ns. The SRAMs' hold time at the slow corner is about 0.74 ns, more than
the clock lead and the short paths from their write-data and address flops
cover once the wires are estimated from the global route. The global-route
stage repairs setup only, so these go to the ECO stage's hold repair on
extracted parasitics (review row O2).

Trial OC3 asked, for this record only, that each SRAM's clock come 0.5 ns
(slow) and 0.2 ns (fast) before its earliest input launch flop, rather than
no later than it. Accumulator 0's two words then took nets near the root
(1.48 and 1.57 ns at the slow corner), the others kept theirs. At global route
setup was +0.866 ns and hold -0.102 ns (fast) and -0.180 ns (slow, TNS -5.878
ns), and the fresh global route left 78 violating SRAM inputs, down to -0.18
ns, against run J's 138. A lead over the launch flops alone does not clear the
SRAMs' 0.74 ns hold time, so the committed flow leaves the rest to the ECO
stage, and the trial's setting is not in it.

Run J's detailed route, against run H of the previous floorplan (8 threads,
same router settings):

====  =======  =======  ========
Pass  Run H    Run J    J (min)
====  =======  =======  ========
0     75,565   73,980   17
1     21,882   19,309   13
2     19,566   16,911   13
3     3,948    3,081    12
4     2,080    1,300    7
5     1,556    821      7
6     1,240    650      8
7     1,092    459      7
8     886      295      5
9     740      203      6
10    450      120      12
11    n/a      70       15
12    n/a      51       <1
13    n/a      31       <1
14    n/a      31       <1
15    n/a      29       <1
16    n/a      29       <1
17    n/a      34       7
18    n/a      14       2
19    n/a      14       2
20    n/a      11       8
21    n/a      11       8
45    n/a      0        <1
====  =======  =======  ========

After pass 16, 10 of the 29 markers lay in the same bin, and the rest were
scattered, one to four to a bin. By what they join: 19 signal nets, 7 signal
and obstruction, 2 signal and supply, 1 clock. From pass 12 on the router
works only around its few markers, and most passes took under a minute. It
left 34, 14, 14, 11 and 11 after passes 17 to 21, then 1 to 4 for twenty-three
passes, and **0 after pass 45**, 2 hours 37 minutes after it started.

The stage then lost the route. The antenna check found 105 nets over the
ratio, the stage's antenna round inserted 173 diodes, and its placement check
failed on 51 padding violations (DPL-0011, then DPL-0033), so the stage
stopped before it saved its database::

  antenna violations after routing: 105
  [INFO GRT-0015] Inserted 173 diodes.
  [WARNING DPL-0011] Padding check failed (51).
  [ERROR DPL-0033] detailed placement checks failed.

``repair_antennas`` legalized six cells itself and placed its diodes without
the padding that the flow keeps beside clock cells and wide cells. Two changes
follow for the next run: the stage saves the routed database before its
antenna round, and the diodes are legalized with the padding in force
(detailed placement of the changed cells) before the check. Neither has been
made or run yet.
