Route 12: the ECO stage's incremental global route, and a second ECO round
==========================================================================

Run M's sign-off (route 11) failed setup and hold at one endpoint each after
the ECO stage had repaired both on its own parasitics, and failed 22 clock pins
behind the clock buffers that the ECO stage swapped. Commits after run M fix
the clock pins (2c3618b: the ECO stage's incremental global route holds clock
nets to Metal4 and Metal5), give a moved SRAM a buffer of its own (85d689a),
repair to 0.10 ns past zero (ede5f96), and make the port pins long enough for
M2.d (cc8ec9e, carried by run O). This record runs those stages on run O's
detailed route, adds a second ECO round (94c3380) and lets the ECO stage's
incremental global route end with congestion (c9a27b7).

Runs
----

All runs here start from run O's detailed route (``make signoff`` of cc8ec9e
in an empty build folder, route 11: 54 passes to one Metal5 short), copied into
a build folder of their own, with the router at 12 threads.

* Run P: the ECO stage of 6db74e6 on run O's antenna-stage database. Stopped
  (see below).
* Run Q: ``make signoff`` of 94c3380 from the antenna stage on. Its antenna
  stage (clock nets now held to Metal4 and Metal5 in its incremental global
  route) found 100 nets over the ratio after the route, 6 after its first round
  (163 diodes) and none after its second (9 diodes), in 5,705 s, and wrote a
  database identical byte for byte to run O's, whose antenna stage ran without
  the clock layers: none of the nets that the rounds rerouted is a clock net.
  Stopped in its ECO stage once run P had shown where that stage stood, and
  continued as run R.
* Run R: ``make signoff`` of c9a27b7 on run Q's antenna-stage database: both
  ECO rounds, the final stage and the sign-off steps.
* Run R1: run R's first ECO round taken directly to the final stage and the
  sign-off steps, in a build folder of its own (its first round's database
  copied in as the second round's result), so that a sign-off run of the first
  round lands in this round of work.

The routed database
-------------------

On the antenna stage's extracted parasitics (scaled as sign-off scales them)
setup is -0.764 ns, hold -0.118 ns at the fast corner and -0.265 ns at the
slow one, and 17 pins break the slew or capacitance limit. Of the 17 setup
misses, 16 are paths from ``test_mode`` to the test-enable pins (``SCE``) of
the tracker's clock gates, up to -0.764 ns at
``u_tracker.g_entry[16].u_entry.u_data_gate.u_gate``: the flow times
``test_mode`` within one cycle (``constraints/test_controls.sdc``), and
sign-off holds it constant in both modes, so these paths exist in the flow
only. The one functional miss is ``u_tracker.s3_alt_select`` at -0.050 ns.
The worst hold endpoint is an SRAM data input,
``u_parity.u_acc0.u_lo.u_macro/B_DIN[20]``.

The first ECO round
-------------------

Runs P and R repaired the same: 12 clock drivers swapped to ``sg13g2_buf_16``
for 31 clock sinks over 0.18 ns, three SRAMs moved to an earlier net through a
buffer each (accumulator 0's high word, which led its capture flops by
-0.118 ns slow, and accumulator 1's low and accumulator 2's high word, which
led by 0.128 and 0.098 ns fast), 4 gates sized up for setup (-0.764 to
+0.105 ns), 1,123 hold buffers for 1,185 endpoints under the 0.10 ns margin
(+0.8% area), 2,289 nets rerouted.

Run P, whose ECO stage ends its incremental global route as the antenna rounds
do, never left that route: its log's last line (``ECO nets rerouted: 2289``)
was written by 00:26, and at 01:05 and 01:20 the process was still in the
global router's maze routing under ``GlobalRouter::updateDirtyRoutes`` (stacks
read with gdb, six samples), at one thread; it was stopped at 01:36. The likely
cause, not proven: without ``-allow_congestion`` the incremental router keeps
rerouting the nets through overflowed cells until none is left, and with the
clock nets held to Metal4 and Metal5 (2c3618b) the overflow there may not
clear. Run N's ECO stage, without the clock layers, passed the same step.
Route 13 disproved this cause: run O's own ECO stage, without the clock
layers, had stopped in the same route, and so did run S; the route does not end
when the moved SRAMs' clock trunk nets and the repair's nets are dirty together
(``runs/route_13_split_eco_sessions.rst``).
Commit c9a27b7 ends the ECO rounds' incremental route with
``-allow_congestion``, leaving what congestion remains to the detailed router.
Run R's ECO stage reached its detailed route within 15 minutes of its start,
and the detailed router went from 30,255 violations after its first pass to
none after its eighth.
The antenna check then found 30 nets over the ratio (85 diodes in the first
round).

Run R1: the first round's final database
----------------------------------------

Run R's first round took 8,226 s (2 h 17 min, sharing the machine with run P
until 01:36): repair, the detailed route (8 passes to none), and three antenna
rounds (30 nets over the ratio after the route, 85, 3 and 2 diodes, none left).
Run R1 took its database to the final stage.

==========================================  =========================  =====================
Run R1's final database, flow report        Figure                     Run O's routed database
==========================================  =========================  =====================
setup, slow                                 -4.339 ns (TNS -187.0)     -0.764 ns (TNS -7.5)
hold, fast                                  -1.405 ns (TNS -82.8)      -0.118 ns (TNS -5.5)
hold, slow                                  -1.958 ns (TNS -70.3)      -0.265 ns (TNS -9.9)
slew and capacitance violations             48 and 10                  17 in all
==========================================  =========================  =====================

Both misses come from nets that the ECO route detoured, read on the final
database with its own SPEFs:

* Setup: the 16 test-enable paths again, now 14.178 ns long where they were
  10.601 ns. ``place24992`` (``sg13g2_buf_4``, 8 loads in a box of 469 by
  348 um) drives 1.371 pF and its next stage takes 4.669 ns. Its net
  ``net24991`` has 191 route guides where run O's database had 65 for the
  same pins.
* Hold: the flops behind ``u_tracker.g_entry[10].u_entry.u_misc_gate`` see
  the clock at 5.590 ns (slow) where their neighbours see it at about
  2.5 ns: the gate's root buffer (``sg13g2_buf_8``) drives 0.802 pF, and the
  next buffer takes 2.761 ns. Sign-off's worst hold endpoints are these
  flops' scan and data inputs (-1.958 ns in shift, slow; -1.559 ns at the
  fast corner in both modes).

The incremental route with congestion allowed is the cause that fits: the
nets that the repair touched were routed around overflowed cells with no limit
on the detour. The ECO rounds now route as run N's did (commit a7caceb): no
clock layers and no ``-allow_congestion`` in the incremental global route, with
the second round, the SRAM buffer and the 0.10 ns margins kept. The clock-pin
slew behind the swapped clock drivers (route 11) is open again; two fixes
have been tried, the clock layers (run P) and the clock layers with congestion
allowed (run R1), and both failed as above.

Run R was stopped in its second round, which started from this database (its
extraction read the same -4.339 and -1.958 ns and it inserted 335 hold
buffers); a second round cannot mend the detoured nets, which no repair step
reroutes.

Run R1's sign-off (``signoff run --record`` in its own checkout; its figures
are not carried into ``runs/signoff.csv``, which stays run M's):

* slack: setup -2.614 ns at the slow corner in func (19 of 24,053 endpoints,
  33.69 ns in all; ``u_tracker.g_entry[16].u_entry.acc[0]`` to
  ``u_tracker.g_acc[1].state[2]``); hold -1.958 ns slow, -1.559 ns fast
  (128 of 24,048 endpoints at the fast corner), all behind the detoured nets;
* electrical: up to 48 slew pins (6.039 ns at ``gain28841/A``) and 9
  capacitance pins (859.9 fF at the hold buffer ``hold33524``), at the slow
  corner;
* clocks: 23 of 11,656 clock pins over 150 ps at the typical corner, up to
  1,774.5 ps at ``u_parity.u_acc2.in_addr[7]``; port skew 1.408 ns slow at
  ``u_parity.u_acc2.cap_data[48]``;
* DRC: clean (3,797 s); its item failed only because the pending row of run
  M's 81 M2.d markers found nothing under it. The port pins of cc8ec9e clear
  them, and the row is removed;
* passed: antenna, LVS, routing, parasitics, placement, grid, IR, power,
  macros, equivalence, structure, crossings, gate simulation, bench,
  coverage, constraints and exceptions.

Run R1's own checks that bear on the fixes of route 11 and 12:

* SRAM clock order: all eight SRAMs lead their earliest capture flop, by
  0.388 to 1.715 ns at the slow corner and 0.163 to 0.735 ns at the fast one
  (run M: accumulator 0 at -0.085 and +0.028 ns slow). The ECO stage's moves
  through a buffer of their own (85d689a) did what they were for.
* Scan shift and the four-state reset run pass on the final netlist; reserved
  tracks, TopMetal2, padding and the trunk rule's width, spacing and tracks
  are clean; 12,992 trunk shapes lie off Metal4 and Metal5; clock fanout
  fails on 5 nets (up to 32 loads, on a leaf net of ``u_parity.pass_clk``;
  their loads were not sorted into flops and diodes); clk_core path skew
  3.396 ns slow, behind the detoured clock nets.
