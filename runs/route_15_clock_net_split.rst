Route 15: clock nets split, detours measured by length, and a last ECO round that leaves the clock alone
=========================================================================================================

Route 14 left run W with eight clock pins over 150 ps at the typical corner
(up to 282.7 ps), on four nets: a clock leaf net detoured to the die's south
edge, a branch net with a flop 590 um from its buffer, and two leaf nets whose
sinks lie up to 726 um apart behind ``sg13g2_buf_16``, the strongest buffer.
This record changes the ECO stage for both causes (8caba97), finds that a
round's repair cannot see the clock wires that its own clock session changes,
and adds two ECO rounds for that (c482b07, 0040417).

All runs here use 12 router threads. Runs X and Z were made as run W was,
each step of the flow and of ``make signoff`` named directly, with the earlier
rounds' databases held (``make -o``); runs Y, Y2 and Y4 are ``make signoff``.

Detours measured by the guides' length
---------------------------------------

``detoured_nets`` (``flow/eco_steps.tcl``) compared the half perimeter of a
net's guides' bounding box with its pins'. The detoured leaf net of run W
(``clknet_2_0__leaf_u_tracker.g_entry[10].u_entry.misc_clk``) has guides
spanning 1,008 um against 594 um of pins, under the limit of twice the pins
plus ``DETOUR_SLACK`` (200 um), and 2,052 um of wire. The guides' length
shows it: a probe counted the global-route cells that each net's guides cover
on any layer, each once, times the cell size (7.2 um), for the 61,348 signal
and clock nets without a non-default rule of run W's final database. The sum
of the guide boxes' lengths does not serve, since the router keeps the same
cell box several times over for via stacks (245 um for a net of 7 um).

============================================  ===========
Guides' length less twice the pins' span      Nets
============================================  ===========
100 um or less                                61,310
100 to 200 um                                 23
over 200 um (the limit)                       15
============================================  ===========

Among the 15 the leaf net above has the second largest excess (2,030 um of guides for
594 um of pins). The check now takes this measure and clock nets without a
non-default rule too; a clock net among the detoured ones is routed directly
with the clock layers (Metal4 and Metal5), as the clock session routes.

Splitting clock nets behind the strongest buffer
------------------------------------------------

The clock session swapped the drivers of slow clock sinks (over 0.18 ns at
the slow corner) for ``sg13g2_buf_16``; a driver that already was one was
left. ``split_clock_nets`` now takes those nets first. It removes the net's
antenna diodes, since the net is routed again and the antenna rounds judge the
new wires. A leaf net's sinks fall in two groups by two-means on their
positions; a copy of the driver, fed from the driver's input net and placed at
the farther group's centre, drives that group, so that its sinks keep their
depth in the tree. A slow flop on a branch net (one that also drives buffers)
gets a leaf buffer (``sg13g2_buf_8``) beside it, which puts it at its
neighbours' depth. A probe on run W's first-round database, without routing,
named five nets: the branch net of ``u_parity.u_acc2.in_addr[7]``, the leaf
nets of ``u_regs.g_cq[8]`` and ``u_regs.g_cq[24]``, and those of tracker
entries 7 and 10.

Run X: the second round with the split
--------------------------------------

Run X takes run W's first ECO round (run V's, 5d2967f) and runs the second
round of 8caba97. The round counted 16 detoured nets, among them the leaf net
above, split the five nets (12 diodes removed from entry 7's), swapped one
driver (the new branch buffer), added 61 hold buffers, routed 18 detoured
nets directly (none left over the limit) and routed to 0 violations; its
antenna session cut 3 nets to 0 with 6 diodes. The round took 1,495 s and the
antenna session 2,728 s, while run Y routed beside it.

Sign-off of run X's final database found no clock pin over 150 ps (worst
119.3 ps) and failed on hold: -0.020 ns at the fast corner, one endpoint,
``u_tracker.g_entry[7].u_entry.out_acc[0]`` (scan input from entry 5's
``out_acc[0]``), in both modes; setup +0.160 ns, DRC (2,565 s), LVS and the
other items pass. The flow's final report read the same path at -0.012 ns.
Its capture clock reaches the split's new buffer's output 0.238 ns after
the output of the buffer that feeds it (wire and new buffer together, fast):
the feeding net now runs 385 um farther, to the new buffer at the far group
(0.17 pF of wire for six loads). The round repaired
hold on the old net's extraction, which has none of that wire, nor any for
the new net.

A round's repair does not see its own clock changes
---------------------------------------------------

So a third ECO round (c482b07) repairs on the second round's extracted
result. Run Z takes run X's second round and runs the third with that commit:
it found no detoured net and no slow clock sink, added 15 hold buffers and
routed them. Its sign-off:

==========================  ===========================================
Item                        Run Z sign-off
==========================  ===========================================
setup, slow                 met, +0.158 ns
hold, every corner          met, +0.088 ns
clock pins, typical         none over 150 ps (worst 121.8 ps)
electrical                  pass at every corner, both modes
DRC                         pass (2,509 s)
LVS, antenna, IR, power,    pass
gate simulation and the
rest
==========================  ===========================================

Its summary line::

    SIGNOFF PASS monohull_pvr: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Run Z's rounds come from three commits: the first round of 5d2967f (run V),
the second of 8caba97 (run X), the third of c482b07, the sign-off steps of
59f53e2 (which only removed the pending row for the clocks).

Run Y (``make signoff`` of 8caba97 over run V's build folder, whose routed
database is run T's) ran both rounds with the new stage. Its first round
split nothing (no slow sink had a ``sg13g2_buf_16`` driver yet) and swapped
12 drivers; its second split three nets and swapped six. Run Y2 took over
the same build folder with ``make signoff`` of 59f53e2 (the third round): that
round found six slow sinks (up to 0.192 ns, slow) and split two more nets
(``u_regs.g_cq[17]``, tracker entry 22), and the final report read hold
-0.094 ns at the fast corner. Run Y2 was stopped there. So the last round must
change no clock net: a fourth round (0040417) runs with its clock-sink limit
above any slew, so it swaps and splits nothing, and its repair sees every
clock change of the rounds before, extracted.

Run Y4
------

Run Y4 is ``make signoff`` of 0040417 in a copy of run Y2's build folder,
taken once run Y2 had written its third round: every stage up to the third
round's result was current by its content stamps, so only the fourth round,
the final stage and the sign-off steps ran. The fourth round read setup
+0.165 ns and hold -0.094 ns (fast) on the third round's extraction, found no
slow clock sink (limit 100 ns) and one detoured net
(``u_tracker.g_entry[3].slot[2]``, which the direct route of the third
round had also left over the limit), added 21 hold buffers, rerouted 42
nets and routed to 0 violations in 7 passes (691 s); its antenna session cut
2 nets to 0 with 2 diodes (511 s). The flow's final report read setup
+0.155 ns, hold +0.095 ns (fast) and no slew or capacitance violation.

Stage times of run Y's build (seconds; the first three rounds ran beside runs
X and Z, so with fewer free cores):

=====================  =======  =====================  =======
Stage                  Time     Stage                  Time
=====================  =======  =====================  =======
first round            2,605    its antenna rounds     2,224
second round           1,842    its antenna rounds     1,652
third round            687      its antenna rounds     31
fourth round           691      its antenna rounds     511
final stage            66       final report           79
=====================  =======  =====================  =======

==========================  ===========================================
Item                        Run Y4 sign-off
==========================  ===========================================
setup, slow                 met, +0.155 ns
hold, every corner          met, +0.085 ns
clock pins, typical         none over 150 ps; worst 149.96 ps
electrical                  pass at every corner, both modes
DRC                         pass (2,456 s)
LVS                         pass (503 s)
antenna, IR, power, gate     pass (static drop 0.10%)
simulation and the rest
==========================  ===========================================

Its summary line::

    SIGNOFF PASS monohull_pvr: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The worst clock pin is 0.04 ps under the limit, so the clock pins pass with
no margin to spare; the fourth round leaves the clock as the third left it,
and the third round's limit for slow sinks (0.18 ns at the slow corner) let
sinks just under it stand. The flow's final report and sign-off agree
on setup (+0.155 ns both) and read hold 0.010 ns apart (+0.095 against
+0.085 ns).

The own checks
--------------

On run Y4's final database scan shift through all eight chains, the
four-state reset run, reserved tracks, padding, TopMetal2, the trunk rule's
width, spacing and tracks, clock fanout (no clock net over 8 loads), SRAM
clock order (every SRAM 0.445 ns or more ahead of its capture flops, slow,
and 0.180 ns or more, fast), current density and the views' checks pass, and
each check's bad case fails. One fails: 12,969 trunk shapes lie off Metal4
and Metal5 away from the nets' pins (12,647 in run Z), since the detailed
router has no per-net layer range. Run Z's clock report failed on clock
fanout: ``clknet_1_1__leaf_u_regs.g_cq[4].gclk`` drove 9 loads, six flops
over about 700 um and three antenna diodes that the antenna rounds added; the
split takes only nets with a slow sink, and in run Y4 no clock net drives
more than 8 loads.

The path skew that the clock report prints is 2.090 ns at the slow corner
(run Z 2.052 ns), against the 0.3 ns that the specification's skew budget
allows on a path that the local clusters do not share; the report prints it
and does not judge it. Insertion runs from 0.741 to 3.288 ns at the slow
corner (run Y4); which branches make the spread was not traced here.
