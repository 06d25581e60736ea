Route 10: the first routed database of the open-corridor floorplan
==================================================================

Run J of route 9 routed the open-corridor floorplan to 0 violations after pass
45 and then lost the route, because the detailed-route stage's antenna round
stopped on a padding check before the stage saved its database. Run K repeats
it with the antenna round split off and carries the database on through the
ECO stage.

Changes
-------

* The detailed-route stage saves ``5_2_drt.odb`` as soon as the router ends.
  The antenna round is a stage of its own (``flow/route_antenna.tcl``): it
  reads that database, lets ``repair_antennas`` insert its diodes, then locks
  every other cell and legalizes the new diodes alone with the padding in
  force, destroys the wires of the diodes that moved, and routes again.
  On a routed database of the first floorplan (33 nets over the ratio, 100
  diodes, 18 moved) the round added no padding violation to the 5,083 that
  database already had, and left 3 nets over the ratio.
* The ECO stage widens the placer's search for its new cells to 1,000 um
  across and 400 um up and down. On the same old database 50 of 787 hold
  buffers found no site within the default search (500 sites and 100 rows);
  with the wider one all 1,089 new cells were placed.
* The final report reads the extracted parasitics back from a SPEF before it
  times the block (see below).

Run K
-----

Run K is ``make signoff`` of commit 03c7faa in run J's build folder, 8
threads with the router at 12. Every stage up to global route had the same
inputs as in run J and was reused. The ECO stage was run three times, as
described below; the third used commit 8851187.

The detailed route repeated run J pass for pass, from 73,980 after pass 0 to
0 after pass 45, in 9,764 s (2 h 43 min, slightly slower than run J while a
second job shared the machine). Two runs of this floorplan and two of the
previous one (runs H and I) now give the same counts at a pinned thread
count.

The antenna round:

========================================  ===========
Figure                                    Run K
========================================  ===========
nets over the antenna ratio after route   105
diodes inserted                           173
diodes moved by legalization              49 (at most 43.1 um)
padding check after legalization          clean
router passes to 0 violations             7 (3,434 / 635 / 555 / 38 / 4 / 4 / 0)
nets over the ratio after the round       6
stage time                                1,201 s
========================================  ===========

Extraction and the timer
------------------------

The extraction session (``flow/eco_extract.tcl``) reported setup +0.846 ns at
the slow corner, hold -0.346 ns at the fast corner and -0.778 ns at the slow
corner. The ECO stage, which reads the same extraction back from its SPEF,
found setup +0.194 ns and hold -0.527 ns (worst over both corners) on the same
database. The extractor stores its values in the database and the SPEF only;
it does not annotate the timer, so the extraction session's report, and the
final report until this record, timed the block without its wires. That is the
cause of the first full pass's gap (+0.777 ns from the flow against -4.718 ns
from sign-off). The final report now writes the SPEF and reads it back before
it reports; the extraction session's own report is still unannotated and is
not used for any decision.

On the SPEF, the worst setup path at the slow corner runs from
``u_regs.cq_read[2]`` to ``u_regs.c_rdata[3]`` (+0.194 ns): a 0.65 ns hold
delay cell from the clock-tree stage, then a ``nand4_1`` and a ``nand3_1``
that drive 64 and 108 fF with 1.17 and 1.47 ns of slew. The launch clock
arrives 0.415 ns after the capture clock on this path.

The ECO stage
-------------

On the SPEF the routed database had 2 fanout-and-capacitance violations and
486 hold violations (worst -0.527 ns, ``u_parity.u_acc0.u_hi.u_macro/B_ADDR[7]``).
The repair round inserted 61 buffers on 48 nets (46 fanout, 2 capacitance
violations) and 466 hold buffers, the wider search placed all 527 new cells
(at most 146.3 um from where the repair put them), and 1,039 nets lost their
wires for the incremental route. Setup was +0.194 ns, so no setup repair ran.

The detailed router then stopped in its fourth pass (1,243 violations after
pass 2) with DRT-0206, "checkConnectivity error": 112 nets were broken, every
one of them a clock trunk net with the ``clock_trunk`` rule, none of them
touched by the repair. Two more ECO runs gave the same passes and the same
error: one (c94ed93) meant to retry with the broken nets' wires destroyed,
which could not work because the router prints the broken nets outside the log
that Tcl can read, and one (8851187) with the routing layers set before the
global router's incremental session and fill placed before the router, as in
the antenna round.

The cause lies before the ECO stage. A router run with no change at all on the
antenna round's database (four passes, 6 threads, a scratch session) stopped
with the same error on the same nets. The database's own wires show it, for
example ``sramclk_6_net``, the SRAM clock chain's link from ``sramclk_6`` to
``sramclk_7``:

* after the detailed route (``5_2_drt.odb``) its Metal5 trunk runs from x =
  1,575.84 to 1,628.16 um, jogs on Metal4, and runs on from 1,630.56 to
  1,667.52 um, down to ``sramclk_7``;
* after the antenna round (``5_2_route.odb``) the router had redone the piece
  around x = 1,630 um: the new piece climbs to Metal5 at x = 1,634.40 um, and
  there the database holds only a Metal5 segment of zero length. The 33 um of
  Metal5 from 1,634.40 to 1,667.52 um are gone, and the net is open.

So the antenna round's incremental route wrote back trunk nets with pieces
missing, without an error of its own; its router reported 0 violations. Until
the flow keeps trunk nets whole through an incremental route, or does the
work of the antenna round and the hold repair before the main detailed route,
``make signoff`` stops in the ECO stage.

Sign-off of the antenna round's database
----------------------------------------

To see every class at once on this floorplan, the antenna round's database
went through the final stage unrepaired (``5_2_route.odb`` taken as the ECO
database, in a separate build folder) and through ``signoff run`` (1.6d,
8 jobs). It is not the flow's product, since the ECO stage did not run, and it
carries the broken trunk nets; its figures show where each class stands.

==========================  ==================================================
Check                       Result
==========================  ==================================================
lvs                         154 opens, all clock nets (for example
                            ``clknet_3_5_0_u_parity.u_acc0.data_clk`` in two
                            pieces); nothing else
routing                     154 open nets, Min_Area 141 on Metal4 and 169 on
                            Metal5 at the broken trunk pieces; other rules clean
parasitics                  154 of 61,597 loaded nets with partial parasitics
                            (the same open nets)
antenna                     6 nets over the ratio (up to 268.8 against 200)
setup, slow corner          -0.332 ns, 2 endpoints (``u_regs.cq_read[2]`` to
                            ``u_regs.c_rdata[3]``)
hold, func                  -0.500 ns slow (208 endpoints), -0.288 ns typical,
                            -0.183 ns fast, at ``u_parity.u_acc0``'s SRAM
                            address; the ECO stage's repair did not run
hold, shift                 -0.165 ns slow (55 endpoints, scan inputs of the
                            read check)
electrical                  3 pins 0.003 ns over the 2.507 ns slew limit at the
                            slow corner, 1 pin at 345 fF against 300 fF
clocks                      6 of 11,656 clock pins over 150 ps at the typical
                            corner (181 ps at ``u_regs.cq_read[3]``)
drc                         minimum area only: M2.d 81, all within 2 um of
                            the die's south or north edge, where the port pins
                            are; M4.d 141 and M5.d 169 at the stray trunk
                            pieces; 3,089 s
ir, power, grid, macros,    pass
placement, crossings,
equiv, structure, gatesim,
mutants, coverage, bench
==========================  ==================================================

Flow against sign-off
---------------------

On the same database (before the fix of the final report described below):

======================  ==============  ==============
Figure                  Flow (SPEF)     Sign-off
======================  ==============  ==============
setup, slow corner      +0.194 ns       -0.332 ns
hold, slow corner       -0.527 ns       -0.500 ns
hold, typical corner    n/a             -0.288 ns
hold, fast corner       -0.171 ns       -0.183 ns
======================  ==============  ==============

Hold agrees within 0.03 ns. Setup differs by 0.53 ns, for a reason that
sign-off states: the kit's extraction rules are nominal only, and sign-off
times the slow corner with their capacitance times 1.12 and the fast corner
with it times 0.88, while the flow had used the nominal values at both. The
final report now extracts once for each corner and scales the capacitance the
same way before it reads each corner's SPEF.

The picture of the routed block (``doc/routed.png``) is this database, drawn
by ``scripts/layout_picture.py`` from the final stage's DEF.

Run L
-----

Run L is run K's build folder carried on from the detailed route with the
later commits of this record: the trunk nets routed afresh in the antenna
round and the ECO stage, and the per-corner SPEFs in the extraction session,
the ECO stage and the final report (flow of commit 8aab6b3, 8 threads, router
at 12).

=======================================  ==================  ==================
Figure                                   Antenna round       ECO stage
=======================================  ==================  ==================
trunk nets routed afresh                 1,320               1,323
router passes to 0 violations            8 (20,759 / 1,259   10 (23,302 / 1,500
                                         / 794 / 272 / 225   / 942 / 145 / 114
                                         / 62 / 9 / 0)       / 86 / 49 / 44 /
                                                             44 / 0)
stage time                               1,393 s             2,105 s
nets over the antenna ratio afterwards   10                  29
=======================================  ==================  ==================

Both routes ended without a connectivity error, so routing the trunk nets
afresh kept them whole where run K's antenna round had broken 154. On the
antenna round's database, read back from the two corner SPEFs, setup was
-0.127 ns (1 endpoint) and hold -0.105 ns (fast) and -0.305 ns (slow). The
ECO stage's repair round then found 2 slew, 46 fanout and 3 capacitance
violations and 1 setup and 279 hold endpoints; it inserted 62 buffers on 51
nets and 272 hold buffers, and rerouted their 664 nets.

The final report of run L's final database:

=================================  ==========================
Figure                             Run L final database
=================================  ==========================
setup, slow corner                 -2.841 ns (TNS -92.934 ns)
hold, fast corner                  +0.035 ns
hold, slow corner                  +0.045 ns
slew and capacitance violations    147 and 22
clock gates' enable slack          at least 1.661 ns
=================================  ==========================

Hold is met at both corners, as the repair asked (margin 0.05 ns). The
report's worst setup paths start at ``scan_en``, which the flow's constraints
leave free so that shift paths get hold repair, and which sign-off's two modes
hold constant; sign-off's worst setup is the read-back path below. Setup
collapsed through the repair round's fanout fixes: the worst paths run from
``scan_en`` through a new ``sg13g2_buf_1`` (``fanout33506``, 3.93 ns) to the
scan-enable pins of the ingress and register flops. The repair sized these
buffers without wire parasitics ("no estimated parasitics. Using wire load
models", EST-0027), so the smallest buffer came to drive a long routed net.
The fanout violations had been there since the global-route stage, and
sign-off's electrical check did not count them on run K's database; the
ECO stage's repair of fanout is what broke setup, slew and capacitance here.

Trial ECO-P repeated run L's ECO stage on run L's antenna-round database, in a
separate build folder, with every net's parasitics estimated from the
placement (``estimate_parasitics -placement``) before the repair, in place of
the SPEFs. The repair then inserted 68 buffers on 46 nets and only 19 hold
buffers, and the final report gave setup -0.859 ns (TNS -1.953 ns), hold
-0.105 ns (fast) and -0.308 ns (slow), 28 slew and 10 capacitance violations:
the placement's estimate hides most of the hold misses that the SPEFs show,
and setup is no better. The committed ECO stage stays as in run L. The next
change is to keep its repair to what sign-off counts (slew, capacitance, setup
and hold, not fanout).

Run L's sign-off run and own checks
-----------------------------------

``signoff run --record`` (1.6d, 8 jobs) of run L's final database, the first
sign-off of a database that the flow builds through its ECO stage on this
floorplan (``runs/signoff.csv`` holds its figures):

==========================  ==================================================
Check                       Result
==========================  ==================================================
lvs, routing, parasitics    clean; their pending rows from run K's measurement
                            were the only failures, and are removed
drc                         M2.d 81 at the port pins on the south and north
                            edges, nothing else (2,776 s)
slack                       hold met at every corner in both modes (worst
                            +0.033 ns): review row O2 is closed. Setup -0.854
                            ns at the slow corner in func, 2 endpoints
                            (``u_regs.cq_read[2]`` to ``u_regs.c_rdata[3]``,
                            through the ECO stage's ``fanout33462``, an
                            ``sg13g2_buf_1`` of 1.36 ns into 319 fF)
electrical                  147 pins over the 2.507 ns slew limit at the slow
                            corner (up to 6.16 ns, the scan-enable pins behind
                            the ECO stage's fanout buffers) and 3 over 300 fF
antenna                     29 nets over the ratio (up to 314.0)
clocks                      6 of 11,656 clock pins over 150 ps at the typical
                            corner (up to 193.6 ps)
ir, power, grid, macros,    pass
placement, crossings,
equiv, structure, gatesim,
mutants, coverage, bench,
corners, sdc, constrained,
exceptions, goals, lock
==========================  ==================================================

The picture of run L's final database is ``doc/final.png``, drawn by
``scripts/layout_picture.py`` from the final stage's DEF.

The flow's own checks on the same database: ``make scan-sim`` passes (all
eight chains shift their length exactly), ``make xsim`` passes. ``make
check-layout`` passes reserved tracks, TopMetal2, padding (16,336 padded
cells) and the trunk rule's width, spacing and tracks on 1,313 trunk nets, and
fails ``trunk/layers``: 11,506 trunk shapes lie off Metal4 and Metal5 away from
the nets' pins (Metal3 jogs of ``clk_core`` and others; the first full pass had
12,696). ``make clock-report`` gives a register-tree path skew of 1.120 ns
(slow) and 0.486 ns (fast), no clock net over 8 loads, and accumulator 0's two
SRAMs clocked 0.129 and 0.234 ns after their earliest capture flops at the
slow corner (accumulator 2's high word 0.164 ns before, under 0.1 ns at the
fast corner); the other five SRAMs lead by 0.255 to 0.692 ns.

Correction: the clock report's figures above were timed without the wires.
The report extracted the database but did not read the extraction back, and
the extractor does not annotate the timer. On its wires, run L's final
database has a clk_core path skew of 1.673 ns (slow) and 0.686 ns (fast), and
accumulator 0's high and low words lead their capture flops by -0.019 and
+0.096 ns at the slow corner; accumulator 2's high word leads by 0.484 and
0.189 ns. The run record "Route 11: an ECO stage that repairs what sign-off
counts" gives the corrected report.
