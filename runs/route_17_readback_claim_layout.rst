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

Detailed routing started at 03:07 and, at 05:59, was in its fifteenth pass.
The violations after each pass fell much as in run T (whose pass 0 ended at
74,630)::

    pass   0      1      2      3      4      5      6    7    8    9   10  11  12  13
         75,385 19,922 18,019 3,254  1,999  1,343  1,040 823  500  294  112 68  21  21

By the times of the router's pass reports, a pass took between 2 and 25
minutes, so the stage is slower than run T's, whose 54 passes took 93
minutes. The run goes on in its build folder, whose stages are
stamped by content, so a later ``make signoff`` of this RTL resumes from the
last finished stage.

What was not run
----------------

Run AA had not finished detailed routing, and had not reached its antenna
rounds, its ECO rounds, its final database or its sign-off run when this
record was written, so none of the sign-off figures, the clock
report, the layout checks or the hand-off views exist yet for the current
RTL. The table's run T figures are copied from the run table. The first
start's routed passes were not kept.
