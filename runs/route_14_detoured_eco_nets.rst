Route 14: detoured ECO nets and the padding of new SRAM clock buffers
=====================================================================

Route 13 left two faults in the ECO stage of e74c6d4. Sign-off of run T's
first ECO round (run T1) read setup -1.183 ns and 27 slew and 8 capacitance
pins over, on hold buffers driving up to 678 fF, which the stage's check on
placement parasitics had not seen; and the second round stopped in its first
antenna round with ``DPL-0033`` (two padding misses). This record finds both
causes on the first round's database (``5_3_eco.odb`` of run T, with its
extraction ``5_3_eco_slow.spef`` and ``5_3_eco_fast.spef``), and runs the
second round again with the fixes (run U).

The probes are OpenROAD sessions on copies of run T's databases, in a build
folder of their own; none of them writes a database.

The hold buffers' wires are global-route detours
------------------------------------------------

The two worst capacitance pins of run T1 on the first round's database:

==========  ===================  ==================  ==========  ==========
Driver      Driver at (um)       Load at (um)        Wire cap    Guides span
==========  ===================  ==================  ==========  ==========
hold33524   (1523.5, 419.6)      (1425.1, 415.8)     0.65 pF     (1282, 144) to (2009, 1030)
hold33547   (1467.4, 669.1)      (1372.3, 661.5)     0.68 pF     (1274, 281) to (2016, 1030)
==========  ===================  ==================  ==========  ==========

Each hold buffer stands about 100 um from its one load, but its net's
global-route guides run across 700 by 900 um of the die, and the detailed
router followed them: ``hold33547``'s net (``net33535``) has 3,423 um of wire
(``report_wire_length``: 349 um Metal2, 1,202 um Metal3, 814 um Metal4, 195 um
Metal5, 864 um TopMetal1). A placement estimate of such a net is short, which
is why the stage's check on placement parasitics saw nothing.

To count such nets, ``detoured_nets`` (``flow/eco_steps.tcl``) takes every
signal net without a non-default rule and compares the half perimeter of its
guides' bounding box with that of its pins': a net counts when the guides span
more than twice the pins' span plus ``DETOUR_SLACK`` (200 um).

====================================  ===============
Database                              Detoured nets
====================================  ===============
run T's routed database (5_2_route)   1
run T's first ECO round (5_3_eco)     16
====================================  ===============

The one net of the routed database (``net20974``, pins 670 um apart, guides
1,817 um) is still there after the ECO round; the fifteen new ones are ten
hold-buffer nets (``net33501`` to ``net34492``) and five other nets that the
round rerouted. Eight of them are among the 15 nets for which run T's second
round found no stronger driver (``no stronger sg13g2_dlygate4sd3 clears it``
and the like). The round's incremental global route routed 2,260 nets among
the routed nets' usage, and sent these round the crowding.

A net is routed again only when its pins move
---------------------------------------------

Destroying a net's wire inside ``global_route -start_incremental`` and
``-end_incremental`` does not reroute it: the incremental router reports
``rerouting 0 nets`` and keeps the old guides, since it reroutes only nets
whose pins moved to another routing cell; disconnecting and reconnecting a
load pin changed nothing either. ``grt::add_net_to_route`` with a plain
``global_route`` routes the listed nets alone, without other nets' usage. On
the sixteen nets this gave direct guides (``net33512``: (1426, 410) to (1534,
504); ``net33535``: (1375, 662) to (1476, 691)) in 5 s, left the other nets'
595,866 guides as they were (same count and checksum of their boxes), and left
one net just over the limit (``u_tracker.g_entry[22].slot[1]``, 634 um against
545 um). The detailed router then fits the direct routes among the routed
nets, as it does for every changed net.

With the sixteen nets' parasitics estimated from the placement and the rest
extracted, the first round's database read setup +0.149 ns (from -1.183 ns),
hold +0.046 ns, and 7 nets over a slew or capacitance limit (from 15). In the
stage, though, that estimate left the estimator with changes pending once the
electrical fixes resized a cell, and ``repair_design`` stopped with
``EST-0104`` (inconsistent parasitics state; run U's first try, commit
757324d). Commit 4a6b4d6 therefore keeps the extracted parasitics of detoured
nets until they are routed directly; the electrical fixes may size their
drivers in vain, as run T's second round did.

The padding misses are two SRAM clock buffers
---------------------------------------------

The placement check on the first round's database, with the padding that the
stage sets, names two tie cells:
``u_parity.u_acc0.wr_data[45]$_SDFF_PP0__4232`` and
``u_parity.u_acc1.cap_data[13]$_DFF_P__4334`` (both ``sg13g2_tiehi``). Each
abuts an SRAM clock buffer that the first round inserted (``sramclk_10`` and
``sramclk_11``, ``sg13g2_buf_8``) when it moved two SRAMs to earlier clock
nets. The stage pads clock buffers once, when it loads the database, so the new
buffers were legalized without padding; the second round, which pads them at
load, then found the tie cells inside their padding. On the routed database
(``5_2_route``) the same check passes.

Commit 757324d pads the clock cells again after the SRAM moves, before their
legalization, and the stage legalizes the cells that the placement check names
(``padding_offenders``) in its repair session. A probe legalizing the two tie
cells alone moved them by 12.4 um at most, and the placement check then
passed.

A probe also showed that the legalizer moves a new cell placed inside a scan
flop's padding (by one site), so the antenna rounds' diodes keep the padding.

Changes
-------

- ``detoured_nets`` and ``route_directly`` (``flow/eco_steps.tcl``): after
  the repair session's incremental route, every detoured net, old or new, loses
  its wire and gets guides from a global route of its own (757324d).
- ``pad_clock_cells`` after the SRAM moves; ``padding_offenders`` read at the
  round's start and legalized with the repair's cells; a placement check after
  the repair session's route, so that a miss stops the stage before its
  detailed route (757324d).
- Detoured nets keep their extracted parasitics until then (4a6b4d6).
- ``destroy_wires`` serves the four places that removed wires (2247ec3).
- The ECO stage's own steps move to ``flow/eco_steps.tcl``, and
  ``flow/route_rounds.tcl``, which the antenna stage shares, is again as in
  e74c6d4; the cells that break the padding are taken out of the repair's
  snapshot rather than passed to the legalizer (commit after 4a6b4d6, below).
  Neither changes what the stage does. Changed, the shared file had made
  ``make`` redo the antenna stage (73 minutes in run T) for procedures that
  only the ECO stage calls (ac7b4e0).
- The ECO round's antenna rounds run in a session of their own
  (``flow/eco_antenna.tcl``), on the round's routed database, which the ECO
  session now writes as ``5_3_eco_route.odb`` (``5_4_eco2_route.odb`` in the
  second round). Run U's second try (ac7b4e0) routed the sixteen detoured nets
  directly and its detailed route reached 0 violations, but the antenna
  repair then crashed OpenROAD (signal 11 in ``GlobalRouter::addDirtyNet``,
  called from ``dbITerm::connect`` as it inserted the first diode): after the
  plain global route of sixteen nets the global router held those nets alone.
  A fresh session, as in the antenna stage, loads every net (5d2967f).
- Nets that no stronger driver clears get a buffer at their driver in place
  of ``repair_design``, and detoured nets count pins by their shapes
  (7c12f22, below).

Run U: run T's first round, second round with 4a6b4d6
-----------------------------------------------------

Run U takes run T's first ECO round (e74c6d4) as it stands and runs the second
round, the final stage and the sign-off steps with commit 5d2967f, 12 router
threads, in a build folder copied from run T's. Its first try (757324d)
stopped on ``EST-0104`` and its second (ac7b4e0) on the crash above.

The second round found the sixteen detoured nets and the two tie cells,
repaired 50 hold endpoints with 22 buffers, routed the sixteen nets directly
(one stayed just over the limit: ``u_tracker.g_entry[22].slot[1]``, 583 um
against 545 um), reached 0 violations in its detailed route, and its antenna
session cut 2 nets to 0 in one round. The flow's final report read setup
+0.154 ns, hold +0.087 ns (fast) and 15 slew violations.

Sign-off of run U (``signoff run --record``, both modes, every item):

==========================  ===========================================
Item                        Run U
==========================  ===========================================
setup, slow                 met, +0.208 ns (run T1: -1.183 ns)
hold, every corner          met, +0.089 ns
slack item                  fails only on the pending row for run M's
                            misses, which no longer fail
slew, slow                  15 pins over: ``B_DIN[27]`` of accumulator 0's
                            low word (1.585 ns against 0.595 ns), 4 nets
                            of ``sg13g2_nand4_1`` and ``sg13g2_o21ai_1``
                            drivers (up to 2.974 ns against 2.507 ns),
                            ``B_DIN[28]`` (0.674 ns)
slew, typical and fast      1 pin, ``B_DIN[27]``
capacitance                 none over (run T1: 8)
clock pins, typical         5 of 11,656 over 150 ps, up to 176.6 ps
DRC, LVS, router's rules,   pass (DRC 2,555 s)
antenna, parasitics, IR,
power, gate simulation,
equivalence and the rest
==========================  ===========================================

The own checks of the signoff steps on run U: scan shift and the four-state
reset run pass; the layout check fails only on trunk shapes off Metal4 and
Metal5 (12,285); the clock report passes every SRAM's clock order (each SRAM
leads its capture flops by 0.443 to 1.558 ns slow and 0.185 to 0.637 ns fast)
and fails on two clock leaf nets over 8 loads (18 and 15, antenna diodes
included); current density and the views' checks pass.

The slew misses on run U's database (signoff's parasitics, OpenROAD probe):

====================  ===========================  ==========  ===========
Net                   Driver                       Pins apart  Wire cap
====================  ===========================  ==========  ===========
``net33450``          ``hold33462``, delay cell    94 um       0.18 pF
``net33479``          ``hold33491``, delay cell    82 um       0.07 pF
``_10744_``           ``sg13g2_o21ai_1``           495 um      0.19 pF
``_06982_``           ``sg13g2_nand4_1``           406 um      0.16 pF
``_06893_``           ``sg13g2_nand4_1``           420 um      0.16 pF
``_10826_``           ``sg13g2_nand4_1``           366 um      0.15 pF
====================  ===========================  ==========  ===========

``net33450`` (into ``B_DIN[27]``) is a detour that ``detoured_nets`` missed,
because it spanned the SRAM's outline in place of its pin; counted by pin
shapes it reads 96 um of pins and 569 um of guides. The four weak drivers
have no stronger cell of their family; the stage gave their nets to
``repair_design``, which does not see their extraction and changed nothing.
They were over in run T's routed database already (the first round's log
names them). Commit 7c12f22 counts pins by their shapes and puts a buffer
(``ECO_BUFFERS``, the weakest of ``sg13g2_buf_2``, ``_4`` and ``_8`` that
clears the net) at each such driver. On run U's database, with sign-off's
parasitics, that cleared all five nets that were not detoured with
``sg13g2_buf_2`` each, and left setup at +0.154 ns by the flow's timer.

The five clock pins over 150 ps sit on leaf nets whose driver is already
``sg13g2_buf_16``. The worst, ``clknet_1_0__leaf_u_regs.g_cq[8].gclk``,
carries 0.20 pF of wire to six register flops spread over 726 um (x from 1,167
to 1,893 um): its flops are placed near their logic, far apart, and one
buffer serves them all. Splitting such nets is not yet in the stage.

Run V and run W
---------------

Run V is ``make signoff`` of 5d2967f over run T's routed database, so that
both ECO rounds run the new stage. Its first round found one detoured net
(``net20974``), routed the sixteen that its incremental route left detoured
directly, and read on its own extraction setup -0.149 ns and hold +0.025 ns
(run T's first round: -1.183 ns and +0.046 ns).

Run V's first round took 1,384 s to its routed database (28 detailed-route
passes to 0) and 2,833 s for its antenna session (two rounds, 40 and 6
diodes, 18 passes in all); run T's first round had taken 7,815 s for both.
Its second round found no detoured net (counting pins by their cells'
outlines, as 5d2967f does), gave the seven nets
that no stronger driver cleared to ``repair_design`` as before, and routed
to 0. Sign-off of run V: setup +0.162 ns and hold +0.085 ns, met; DRC, LVS
and the rest pass; 14 slew pins over at the slow corner, on the four weak
drivers' nets (up to 3.011 ns at ``_26979_/A``); 8 clock pins over 150 ps, up
to 282.7 ps.

Run W takes run V's first round and runs the second round, the final stage
and the sign-off steps with 7c12f22, each sign-off step made directly with
the earlier databases held (``make -o``; the ``signoff`` target's sub-makes
do not pass ``-o`` on, and run U's first sign-off attempt began to rebuild
the first round before it was stopped). Its second round counted three
detoured nets by pin shapes (``net33450`` into ``B_DIN[27]``, ``net33457``,
``net33630``) and routed them directly (``net33630`` stayed just over the
limit, 482 um against 428 um), buffered the five nets that no stronger
driver cleared with ``sg13g2_buf_2`` each, added 61 hold buffers, and routed
to 0 in 7 passes; its antenna session cut 1 net to 0 in one round (4
diodes). The round took 1,348 s and its antenna session 869 s. The flow's
final report read setup +0.160 ns, hold +0.089 ns (fast), and no slew or
capacitance violation.

==========================  ===========================================
Item                        Run W sign-off
==========================  ===========================================
setup, slow                 met, +0.160 ns
hold, every corner          met, +0.086 ns
electrical                  pass at every corner, both modes
clock pins, typical         8 of 11,656 over 150 ps, up to 282.7 ps
DRC                         pass (2,564 s)
LVS, router's rules,        pass
antenna, parasitics, IR,
power, gate simulation,
equivalence and the rest
==========================  ===========================================

Its summary line::

    SIGNOFF FAIL monohull_pvr (not signed off): 27 passed; failed: slack;
    open: clocks; not applicable: frozen, rebuilt, levels, faults, record

The slack item failed only on its pending row, which named run M's misses
(``nothing fails under the pending row monohull_pvr:slack: remove the row``);
the row is removed after this run. Setup (+0.160 ns) equals the flow's final
report; hold reads +0.086 ns against the flow's +0.089 ns. The signoff steps'
own checks on run W: scan shift and the four-state reset run pass, current
density passes, the views' checks pass and their bad cases fail; the layout
check fails only on trunk shapes off Metal4 and Metal5 (12,245), and the
clock report only on two clock leaf nets over 8 loads (18 and 9, antenna
diodes counted), every SRAM leading its capture flops by 0.456 ns or more
(slow) and 0.183 ns or more (fast).

The eight clock pins, from sign-off's typical-corner register table: four
flops of ``u_tracker.g_entry[10]`` (0.250 to 0.283 ns), ``u_parity.u_acc2.
in_addr[7]`` (0.201 ns), two flops of ``u_tracker.g_entry[7]`` (0.181 ns) and
``u_regs.g_cq[8].record[3]`` (0.161 ns). The first four share
``clknet_2_0__leaf_u_tracker.g_entry[10].u_entry.misc_clk``, a leaf net
without a non-default rule, driven by ``sg13g2_buf_16`` since the first
round's clock session, whose guides run from its flops (y 410 to 558 um)
down to the die's south edge: 2,052 um of wire (1,315 um of it Metal4) and
0.39 pF for six flops within 446 by 148 um. ``detoured_nets`` takes signal
nets only, and would not have named it either: its guides span 1,008 um
against about 590 um of pins (half perimeters), under twice; with the clock nets
without a non-default rule (2,232) counted as signal nets, it names none of
them in run W's final database (probe). The net's length, 2,052 um of wire
against those 590 um, shows the detour; the guides' bounding box does not. ``in_addr[7]`` hangs directly on a branch
net of accumulator 2's gated tree (0.28 pF of wire, 635 um up to five leaf
buffers), and ``u_regs.g_cq[8]``'s leaf net serves six flops over 726 um.
A detour check on the guides' length rather than their span, over clock
nets too, and splitting such leaf nets are the next changes; neither has
been made.
