Route 11: an ECO stage that repairs what sign-off counts
========================================================

Run L's final database (route 10) failed sign-off on setup, slew and
capacitance behind the ECO stage's own fanout buffers, on antennas that the
ECO reroute made, on six clock pins and on minimum area at the port pins. This
record changes the ECO stage, reruns it on run L's antenna-round database
(runs M and N), and starts a full run of the flow with the port pins fixed
(run O).

Changes to the ECO stage
------------------------

Commit 68e7555, with the shared steps in ``flow/route_rounds.tcl``:

* No fanout repair. ``repair_design`` splits every net over the library's
  fanout limit of 8, which sign-off does not count, and sizes the new buffers
  before their wires exist. Instead, each net that breaks the slew or
  capacitance limit on the extracted parasitics gets the next stronger cell of
  its driver's family that clears it (``sg13g2_buf_1`` to ``_2`` and so on);
  the net keeps its wire, so the timer's answer for it stays exact. Only a net
  that no swap clears goes to ``repair_design``, with every other signal net
  marked do-not-touch while it runs.
* Clock drivers. A buffer that drives a register, clock-gate or SRAM clock pin
  slower than 0.18 ns at the slow corner is swapped for ``sg13g2_buf_16``
  (``CLOCK_SINK_SLEW_SLOW``). Sign-off's limit is 150 ps at the typical
  corner, which the flow does not load; on run L's final database the worst
  clock pin read 0.2665 ns slow and 0.1936 ns typical, so the limit is about
  0.206 ns slow. On that database the swap of the 13 drivers of the 33 pins
  over 0.18 ns left 2 pins over it, the worst at 0.1996 ns.
* After the timing repair and the legalization of its cells, every net is
  estimated from the placement, and the new or changed nets that then break a
  limit are repaired again (none did in runs M and N).
* Antenna rounds (``ANTENNA_ROUNDS`` = 3) after the ECO route, the same
  procedure as the antenna stage's, which now also runs up to three rounds.

Later commits: 5530761 moves an SRAM whose clock leads its capture flops by
less than 0.15 ns to an earlier free-running net (``flow/sram_clock.tcl``,
shared with the clock-tree stage since cc8ec9e); ede5f96 repairs timing to
0.10 ns of setup and hold (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``); 85d689a
puts a buffer of its own between an SRAM that moves and its new net.

The clock report and the integration figures
--------------------------------------------

``scripts/layout/clock_report.tcl`` and ``scripts/integration_figures.tcl``
extracted a routed database but never read the result back: the extractor
keeps its values in the database and does not annotate the timer (the cause
that route 10 found in the flow's own reports). Both now write a SPEF per
corner, scaled as sign-off scales the kit's nominal capacitance (1.12 slow,
0.88 fast, 1.00 typical), and read it back. Sign-off's clock arrivals on run
L's final database agree with the corrected figures (for example 1.1603 ns at
``delaybuf_117_clk_core/X`` and 9.9324 ns at ``clkbuf_leaf_34_clk_core/X`` in
its setup report and in the flow's timer).

=====================================  ===================  ===================
Run L's final database                 before (no wires)    corrected
=====================================  ===================  ===================
clk_core insertion, slow               0.704 to 2.050 ns    1.097 to 3.241 ns
clk_core path skew, slow / fast        1.120 / 0.486 ns     1.673 / 0.686 ns
accumulator 0 high word lead, slow     -0.234 ns            -0.019 ns
accumulator 0 low word lead, slow      -0.129 ns            +0.096 ns
accumulator 2 high word lead, fast     +0.068 ns            +0.189 ns
=====================================  ===================  ===================

The worst setup pair behind the 1.673 ns is a launch flop of the relocation
unit (2.812 ns) and the member table's clock pin (1.097 ns): the table is
clocked 1.28 ns ahead of its capture flops by the clock-tree stage's choice,
which comes off its own input paths, not off a register-to-register path. The
clock report gives skew for information and judges the SRAM order, the
fanout and the insertion figures.

Run M
-----

Run M is ``make signoff`` of commit 68e7555 in run L's build folder: every
stage up to the extraction session had the same inputs and was reused, so the
ECO stage started from run L's antenna-round database and its SPEFs (8
threads, router at 12). A full run of the flow (run O) shared the machine.

=============================================  ===============================
ECO stage, run M                               Figure
=============================================  ===============================
on the SPEFs: setup / hold / slew and cap      -0.127 ns / -0.305 ns / 8
clock sinks over 0.18 ns (slow)                34; 12 drivers swapped
after the swap: setup / hold                   -0.191 ns / -0.343 ns
drivers sized up                               4 nets cleared (``nor4_1`` to
                                               ``nor4_2``, three ``buf_1`` to
                                               ``buf_2``); 1 net to
                                               ``repair_design``
setup repair                                   1 endpoint, 1 cell resized
hold repair (margin 0.05 ns)                   284 endpoints, 277 hold buffers
nets rerouted                                  593, and 1,308 trunk nets
router passes to 0 violations                  9 (20,000 / 1,146 / 687 / 184
                                               / 86 / 47 / 46 / 46 / 0)
antenna nets after the ECO route               16
antenna round 1                                53 diodes, 22 moved; router 0
                                               after 24 passes; 0 nets left
stage time                                     5,416 s
=============================================  ===============================

The final report of run M's final database (extracted per corner):

=================================  ==========================
Figure                             Run M final database
=================================  ==========================
setup, slow corner                 -0.008 ns (1 endpoint)
hold, fast corner                  -0.031 ns (1 endpoint)
hold, slow corner                  +0.052 ns
slew and capacitance violations    0 and 0
=================================  ==========================

The setup endpoint is the read-back path of run L's sign-off
(``u_regs.cq_read[2]`` to ``u_regs.c_rdata[3]``), now without the fanout
buffer; it still carries a hold delay cell of the clock-tree stage (0.65 ns)
and an ``sg13g2_nand3_1`` of 1.37 ns into 121 fF. The hold endpoint is a scan
path (``u_tracker.entry_retry[1]`` to ``u_parity.pass_last[7]/SCD``). Both
were repaired to 0 and +0.05 ns on the SPEFs; the antenna round and the trunk
nets' fresh routes after the repair moved them by 0.008 and 0.081 ns. A
repaired net keeps its old parasitics on the driver's side and has none on the
new one, which reads hold on the split net as better than it is.

Run N
-----

Run N repeats run M with commits 5530761 and ede5f96 (the SRAM move and the
0.10 ns margins), on a branch of those commits over run L's stages (its ECO
stage's files equal those of ede5f96).

* Accumulator 0's two SRAMs led their capture flops by -0.077/+0.023 ns (high
  word, slow/fast, after the clock-driver swap) and +0.028/+0.057 ns (low
  word). The stage moved the high word to ``delaynet_12_clk_core`` (94 um
  away, directly) and the low word to ``clknet_1_0_0_clk_core_regs``.
* The hold repair at 0.10 ns found 943 endpoints and legalized 938 new and
  resized cells; the antenna rounds went 21, 3, 1, 0 (70, 7 and 1 diodes).
  Stage time 6,512 s.
* Final report: setup +0.120 ns, hold -0.141 ns (fast) and -0.314 ns (slow),
  1 slew pin (``u_parity.u_acc2.u_hi.u_macro/B_DIN[4]``, 0.60 ns at its 0.60 ns
  limit). The hold misses are at accumulator 0's high word's address and
  data pins: its clock pins now see 0.547 ns of slew at the slow corner on a
  net with 0.39 pF of wire, which raises the SRAM's hold time from about 0.74
  to 1.25 ns. Commit 85d689a therefore gives a moved SRAM a buffer of its own.
  Scan-path hold misses of up to 0.038 ns (fast) remain after the 0.10 ns
  repair.

Run N's database was not signed off; run M's was.

Run M's sign-off run and own checks
-----------------------------------

``signoff run --record`` (1.6d, 8 jobs) of run M's final database, run from
the checkout of commit ede5f96, whose sign-off configuration, constraints and
RTL are run L's (``runs/signoff.csv`` holds its figures). Verdict: SIGNOFF
FAIL, with the pending rows of run L in force.

==========================  ==================================================
Check                       Result
==========================  ==================================================
electrical                  every pin within its slew and capacitance limits
                            at every corner; the check fails only on its
                            pending row, which is removed
antenna                     no net over the ratio; fails only on its pending
                            row, which is removed
slack                       setup -0.0079 ns at the slow corner in func, 1
                            endpoint (``u_regs.cq_read[2]`` to
                            ``u_regs.c_rdata[3]``); hold -0.0525 ns at the
                            fast corner in func and in shift, 1 endpoint
                            (``u_tracker.entry_retry[1]`` to
                            ``u_parity.pass_last[7]/SCD``); the other 36 items
                            pass
clocks                      22 of 11,656 clock pins over 150 ps at the typical
                            corner, up to 275.85 ps at
                            ``u_tracker.g_entry[28].u_entry.acc[1]/CLK``
drc                         M2.d 81 at the port pins on the south and north
                            edges, nothing else (2,975 s)
lvs, routing, parasitics,   pass
ir, power, grid, macros,
placement, crossings,
equiv, structure, gatesim,
mutants, coverage, bench,
corners, sdc, constrained,
exceptions, rtl, lock
==========================  ==================================================

Every clock pin over 0.20 ns at the slow corner on this database sits on a
net of one of the seven clock buffers that the ECO stage swapped for
``sg13g2_buf_16``. The ECO stage's incremental global route did not hold
clock nets to Metal4 and Metal5, and its route put those nets mostly on
Metal2 and Metal3 (in the final DEF, 53 Metal2, 49 Metal3 and 23 Metal4
segments and no Metal5 on ``g_entry[28]``'s leaf net, whose far sink went from
0.202 to 0.337 ns of slew at the slow corner). Commit 2c3618b sets the clock
layers in that route and in the antenna rounds.

The flow's own checks on the same database:

* ``make scan-sim`` and ``make xsim`` pass.
* ``make check-layout`` passes reserved tracks, TopMetal2, padding (16,336
  padded cells) and the trunk rule's width, spacing and tracks on 1,313 trunk
  nets; it fails ``trunk/layers`` with 11,996 trunk shapes off Metal4 and
  Metal5 away from the nets' pins.
* ``make clock-report`` (corrected as above): path skew 1.666 ns slow and
  0.719 ns fast; accumulator 0's high and low words lead their capture flops
  by -0.085 and +0.028 ns at the slow corner, the other six SRAMs by 0.497 to
  1.262 ns; it fails ``clock/fanout`` on two leaf nets whose extra loads are
  antenna diodes of the ECO stage's rounds (21 on
  ``g_entry[20]``'s net, 4 on ``g_cq[9]``'s), on the same rerouted nets.
* ``make current-density`` passes (22 of 22 items).
* ``make views`` builds every hand-off view from this database, ``make
  views-check`` passes (LEF size, pins, order, reserved tracks, TopMetal2;
  Liberty and netlist ports against the RTL's) and ``make
  views-check-negative`` sees every bad case fail.
* ``make integration-figures`` gives the tables of the integration notes.

``doc/final.png`` is this database.

Run O (in progress)
-------------------

Run O is ``make signoff`` of commit cc8ec9e in an empty build folder: the
port pins at 0.20 by 0.80 um, up to three antenna rounds after the detailed
route, and the shared SRAM hookup. Its detailed route ran 54 passes in 5,717 s
(1 h 35 min, sharing the machine with runs M and N) from 74,630 violations to
1, a Metal5 short of ``net21034`` with an obstruction at (1544.06, 1220.84),
which stayed from pass 20 to the end. Its antenna stage found 100 nets over the
ratio after the route, 6 after its first round (163 diodes) and none after its
second (9 diodes), in 5,441 s. Its ECO stage runs with the stages of ede5f96
(the SRAM move without a buffer of its own, and the incremental global route
without the clock layers): on its SPEFs setup was -0.764 ns, hold -0.265 ns
and 17 pins broke the slew or capacitance limit; 31 clock sinks were over
0.18 ns; it moved accumulator 0's high word (lead -0.118/-0.027 ns),
accumulator 1's low word (+0.385/+0.128 ns) and accumulator 2's high word
(+0.307/+0.110 ns) and inserted 1,129 hold buffers. The run had not reached
its final database when this record was written.
