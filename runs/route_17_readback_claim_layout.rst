Route 17: the read-back claim laid out from an empty folder
============================================================

The read check's claim of a read-back (f208fc8) changes the RTL after its
freeze, so the block has to be laid out again. We took a new layout run of
the whole flow rather than a netlist ECO on run Y4's routed database, because
run Y4's build folder was not kept and rebuilding its database takes as long
as a new run. The flow is the one that closed run Y4. All runs here use the flow's
pinned thread counts (8 for the stages, 12 for the router) and were started
with `make signoff` in a clean clone, over a build folder that started empty.

The die left the frozen outline
-------------------------------

The first start, at f208fc8, placed and routed globally with no overflow, but
its floorplan report read::

    cell area           889809 um2 (after tie repair and buffer removal)
    core               2431.20 x 1519.56 um (1.600:1)
    die                2509.92 x 1568.70 um (1.600:1), 3937312 um2

The floorplan stage sized the core from the synthesized area at 52%, so the
larger RTL gave it a 402nd row, and the die left the frozen outline's window
of 3,914,500 to 3,922,400 um2, which the sign-off run's goals judge. CI's
floorplan check passed it, since it judges the aspect and the starting
utilization, not the area. We stopped that run in detailed routing (pass 6,
1,015 violations). Since 8c60333 the floorplan stage keeps the core of the
RTL freeze, 2,425.44 by 1,515.78 um, and the starting utilization follows the
RTL instead::

    core               2425.44 x 1515.78 um (1.600:1)
    core area          3676433 um2, utilization 52.30%
    die                2504.16 x 1564.92 um (1.600:1), 3918810 um2

Run AA
------

Run AA is `make signoff` of 8c60333, started at 02:57. Synthesis gives 34,400
cells without buffers and tie cells (11,744 flops), counted on its floorplan
database, against 33,150 and 11,659 in synthesis record 1 (counted from the
synthesis report there). Its stages, with run T (the RTL before f208fc8, also from an
empty folder) beside them:

==================  ===================  ===================
Stage               Run T                Run AA
==================  ===================  ===================
placement, setup    n/a                  +1.107 ns
clock tree, setup   n/a                  +1.119 ns
clock tree, hold    n/a                  +0.050 ns (fast)
global route, WNS   +0.560 ns            +0.908 ns
global route, hold  -0.114 ns (fast)     -0.132 ns (fast)
overflow            0                    0
wire                7.72 m               7.74 m
design area         2,359,307 um2        2,379,247 um2
==================  ===================  ===================

The hold figures at global route are before the ECO rounds, which repair
hold on extracted parasitics.

Detailed routing started at 03:07 and ended at 06:14 (11,401 s) with no
violation after its 33rd pass. The violations after each pass fell much as
in run T (whose pass 0 ended at 74,630)::

    pass   0      1      2      3      4      5      6    7    8    9   10  11  12  13
         75,385 19,922 18,019 3,254  1,999  1,343  1,040 823  500  294  112 68  21  21
    pass  14  15  16  17  18  19  20  21  23  24  25  26  27  28  30  31  32
          10   9   9   9   9   5   5   5   1   1   4   1   1   1   1   1   0

Run T's 54 passes took 93 minutes. Here the later passes ran on one core for
most of their time, each for 5 to 25 minutes, while a single window near
x 1,440 to 1,590 um, y 386 to 415 um (Metal2 shorts between the logic's pins)
or one on Metal5 at y 1,051 um was rerouted. The routed database has 6.49 m
of wire and 519,059 vias.

The antenna stage (started again from the routed database, since a stop
had ended it in its first round) found 98 nets over the ratio.
Its first round put in 128 diodes and left 5 nets, its second put in 9 and
left none. It took 8,376 s against run T's 4,390 s, mostly in the detailed
router's passes after each round (20,568 and 18,875 violations after their
first passes).

The first ECO round did not end twice
-------------------------------------

The ECO extraction took 114 s and the first round read setup +0.372 ns, hold
-0.221 ns and one slew or capacitance pin on the extracted parasitics. The
round moved the clocks of accumulator 0's two SRAMs to an earlier clock net,
since they led their capture flops by only 0.106 and 0.136 ns (slow) and
0.046 and 0.051 ns (fast)::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_1_clk_core_regs
    [ERROR GRT-0183] Net clknet_1_0_0_clk_core_regs: heap underflow during 3D maze routing.

The global route of the moved SRAMs' nets stopped there. The two trunk nets
that the new SRAM clock buffers join carry the tree's non-default rule, and
the router could fit neither of them with it. Commit 0944ebd takes the rule
off the nets of that route and gives it back after it, which is how the router
itself routes a net once it has dropped the rule (GRT-0273), and the detailed
router then routes them with the rule. The route then ended at once.

The clock session that follows (six clock drivers swapped to
``sg13g2_buf_16``, 12 nets, the clock layers held) then dropped the rule of
38 trunk nets one at a time, gated roots such as
``clknet_0_u_tracker.g_entry[12].u_entry.misc_clk`` among them, and had not
ended after 25 minutes. This is the slow route of route 13: with the clock
layers held, every trunk net whose detailed wires leave Metal4 and Metal5 is
routed again, and each drop reruns the maze routing. Commit 18d5b8b takes the
rule off every trunk net (1,422) for that route and gives it back for the
detailed router, which routes every trunk net afresh from its guides in any
case. The clock session then ended within the minute, and the round went on
to insert 1,104 hold buffers for 1,129 endpoints, route 27 detoured nets
directly and start its detailed route.

The round's detailed route reached no violation, and the round ended at
11:32 (6,365 s). Its antenna round found 5 nets, put in 10 diodes and left
none (2,294 s). The second round's extraction (102 s) read::

    routed: setup 0.353 ns, hold -0.008 ns, 0 slew and capacitance violations

It moved no SRAM, split three clock nets, swapped three clock drivers, and
its clock session (9 nets, 1,422 trunk nets without their rule) ended.

The later rounds
----------------

The second round's detailed route ended with no violation after 13 passes,
and the round took 4,618 s in all. Each round reads its source on extracted parasitics first, and
its repair then inserts hold buffers up to the ECO hold margin of 0.1 ns.
The four rounds, with the next round's reading of each result on extracted
parasitics (hold the worst of both corners)::

    round  reads setup/hold (ns)  clock changes                      hold buffers  nets rerouted  stage (s)  antenna round
    1      +0.372 / -0.221        2 SRAMs moved, 6 drivers swapped         1,104          2,209      6,365  5 nets, 10 diodes, 2,294 s
    2      +0.353 / -0.008        3 clock nets split, 3 drivers swapped      161            322      4,618  7 nets, 12 diodes, 3,570 s
    3      +0.349 / +0.037        none                                        20             40      3,436  no net, 45 s
    4      +0.353 / +0.095        none (its clock-sink limit is 100 ns)        8             16      3,282  1 net, 1 diode, 1,615 s

The second round's splits were the last clock changes, so the third round
repaired what they left and the fourth changed only eight hold buffers. Each
detailed route and each antenna round ended at no violation. The antenna
rounds' detailed routes again started near 20,000 violations after their
first pass, however few diodes went in, and took most of their time in the
late passes. The final stage (103 s) and its report (99 s) read::

    setup slow  WNS    0.356 ns  TNS      0.000 ns
    hold  fast  WNS    0.094 ns  TNS      0.000 ns
    hold  slow  WNS    0.218 ns  TNS      0.000 ns
    max slew violations 0, max capacitance violations 0


Sign-off
--------

The final stage's database passed the sign-off run in both modes (``make
signoff-run`` within ``make signoff``, ended 19:56, commit ca26280, whose RTL and
flow stages are those that run AA built)::

    SIGNOFF PASS monohull_pvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ===================  ===================
Figure                      Run Y4 (old RTL)     Run AA
==========================  ===================  ===================
setup, slow corner          +0.155 ns            +0.356 ns
hold, worst corner          +0.085 ns            +0.088 ns
clock pin slew, typical     149.96 ps            117.53 ps
static IR drop              0.10%                0.12% (VDD)
wire                        6.54 m               6.53 m
power                       58.2 mW              58.8 mW
==========================  ===================  ===================

The DRC, LVS, antenna, router-rule, parasitics and electrical items passed,
and so did the bench, coverage and mutants of ca26280, whose bench has three
more read-back claim cases than the RTL's commit. The project's own steps
then ran on the final database: the scan shift and four-state reset runs,
the current density check and the hand-off views with their checks passed,
each bad case failed as it should, and two own checks failed as in run Y4.
The layout check found 13,349 trunk shapes off Metal4 and Metal5 (12,969 in
run Y4), and the clock report read::

    FAIL clock/skew_slow_setup worst 0.514 ns into u_parity.u_acc1.cap_addr[0]$_DFF_P_/SCD against 0.300 ns
    FAIL clock/skew_slow_hold worst 0.465 ns into u_regs.g_err[0].entry[17]$_DFF_P_/SCD against 0.300 ns
    PASS clock/skew_fast_setup worst 0.237 ns into u_parity.u_acc1.cap_addr[0]$_DFF_P_/SCD against 0.300 ns
    PASS clock/skew_fast_hold worst 0.214 ns into u_regs.g_err[0].entry[17]$_DFF_P_/SCD against 0.300 ns

The worst skew fell from 0.845 to 0.514 ns at the slow corner with no change
to the tree stage, and the fast corner now meets the budget. We have not
traced why, so this is no fix of the skew. Both items stay in the pending
list with these figures.

What was not run
----------------

The release run (``signoff run signoff/monohull_pvr.toml --release``, 4 jobs)
was run afterwards on run AA's database in the same checkout of ca26280 and
gave ``SIGNOFF PASS monohull_pvr: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` in 28 minutes, with the same setup and hold. As on
run Y4, its DRC left out the kit's extra rules and density at this size
(its notes), which the full sign-off run above ran clean, density aside. The
release itself is not made. Run AA's stages were built in three parts over one
build folder, stamped by content: the stages up to the first ECO round by the
flow of 8c60333, the ECO rounds by the ECO stage of 18d5b8b, and the final
stage and the sign-off steps in a checkout of ca26280, whose flow scripts are
those of 18d5b8b. No build of the current commit from an empty folder has
been made. The first start's routed passes were not kept, and the table's run
T figures are copied from the run table.
