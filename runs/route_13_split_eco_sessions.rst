Route 13: the ECO stage's incremental routes, split by what they route
======================================================================

Route 12 left the ECO stage of the current floorplan without a sound run: its
first round on run O's routed database (commit cc8ec9e) never left its
incremental global route when the clock nets were held to Metal4 and Metal5
(run P), and detoured the nets that it rerouted when congestion was allowed
(run R1). Route 12 named the clock layers as the likely cause of run P's
endless route. This record shows that they were not, finds the cause, and runs
the ECO stages with it removed (run S2).

All runs and probes here start from run Q's antenna-stage database (identical
byte for byte to run O's, route 12) with its extracted parasitics
(``5_2_route_slow.spef`` and ``5_2_route_fast.spef``), each in a build folder
of its own. The flow's runs use 12 router threads; the probes stop after the
incremental global route and run no detailed route.

The routed database's hold misses
---------------------------------

Endpoints by hold slack on run Q's database (``report_checks -path_delay min``,
one path per endpoint):

=========  =====  ========  ========  ========  ========
Corner     < 0    < 0.02    < 0.03    < 0.05    < 0.10
=========  =====  ========  ========  ========  ========
slow       111    124       130       148       201
fast       137    218       275       420       1,240
=========  =====  ========  ========  ========  ========

Of the 1,240 fast-corner endpoints under 0.10 ns, 948 are scan inputs
(``SCD``) and 122 SRAM inputs. The ECO stage's margin of 0.10 ns (ede5f96)
therefore asks for about nine times the buffers that the misses themselves
need.

Run S: the clock drivers in a session of their own
--------------------------------------------------

Commit 9d8860c moves the swap of the slow clock sinks' drivers out of the
repair session into an incremental route of its own, with the clock nets held
to Metal4 and Metal5 there only. Run S ran ``make build/flow/6_final.gds`` of
that commit. Its repair session found 31 clock sinks over 0.18 ns (slow),
moved three SRAMs to earlier clock nets through a buffer each (accumulator 0's
high word, accumulator 1's low and accumulator 2's high word), sized 4 gates up
for setup, inserted 1,124 hold buffers for 1,187 endpoints under the margin,
and rerouted 2,268 nets. Its incremental global route, with no clock layers,
then did not end: the log was last written at 06:01 with 62 lines of
``GRT-0273`` (the router dropping a clock net's non-default rule to relieve
congestion), and at 06:33 the process was in
``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``
(stack read with gdb). It was stopped at 06:50.

Run O's own ECO stage (commit ede5f96, before the clock layers were tried,
in route 12's build folder) had stopped in the same place: 3 SRAMs moved,
1,129 hold buffers, 2,297 nets, 62 ``GRT-0273`` lines, log last written 34
minutes before it was stopped. So the clock layers were not what kept run P's
route from ending.

Probes: which nets keep the route from ending
---------------------------------------------

Each probe runs the named part of the ECO stage in one OpenROAD session
(4 threads) and times ``global_route -end_incremental``:

====================================================  ========  =======  ===========  ===============
Probe                                                 Hold      Nets     Rule drops   Route
                                                      buffers   routed   (GRT-0273)
====================================================  ========  =======  ===========  ===============
hold repair alone, margin 0.03 ns                     276       552      0            under 1 s
hold repair alone, margin 0.10 ns                     537       2,365    0            under 1 s
repair session of 9d8860c (SRAM moves, then repair)   1,124     2,268    69           not ended after
                                                                                      20 min, stopped
repair session without the SRAM moves                 535       2,376    0            1 s
SRAM moves alone                                      0         6        3            13 s
split (87ee4a4): SRAM moves, routed                   0         6        3            9 s
split: then the repair                                1,124     2,268    0            59 s
split: then the clock session, clock layers held      0         23       7            88 s
====================================================  ========  =======  ===========  ===============

Nets routed are the nets whose wires the probe destroyed; rule drops are
those logged while the route ran (the probe without the SRAM moves logged 3
more during the repair itself, whose estimates also route incrementally). The
probe of the SRAM moves alone ran with ``-congestion_iterations 5`` and
``-allow_congestion``, the others with the flow's settings.

Every route that ended had no overflow on any layer. The six nets of the SRAM
moves are the three new buffers' nets and the three clock trunk nets that the
buffers join, which carry the tree's non-default rule; beside the SRAMs the
router fits those trunk nets only by dropping the rule net by net. Alone, or
ahead of the repair, that takes seconds. With the repair's two thousand nets
dirty at the same time it did not end: the cause that fits is that each drop
reruns the maze routing of every dirty net. The SRAM moves also double the
hold repair (1,124 buffers against 535 without them), since they move three
SRAMs' clocks by about 0.4 to 0.6 ns.

Commit 87ee4a4 therefore routes the moved SRAMs' nets globally as soon as their
buffers are legalized, closes that incremental session and opens the repair's.
The clock session of 9d8860c stays after the repair's detailed route.

Run S2
------

``make build/flow/6_final.gds`` of 87ee4a4 from run Q's antenna-stage
database. It was in its repair session's detailed route when the machine
restarted; that stopped it, and the build folders of runs O, Q and S were
lost with it. It gave no figures.

Run T: the flow from an empty build folder
------------------------------------------

``make signoff`` of 7e8e4a3 (the flow of 87ee4a4; only comments differ) in an
empty build folder, router at 12 threads, alone on the machine but for a CI
check in its first 25 minutes.

=====================  ========  ==========================================
Stage                  Time (s)  Result
=====================  ========  ==========================================
synthesis to global    540       global route as run O's: setup +0.560 ns,
route (12 stages)                hold -0.114 ns (fast), design area
                                 2,359,307 um2, 0 overflow, 7,717,190 um
detailed route         5,557     54 passes, the same count at every pass as
                                 run O's, 74,630 violations to 1 (the Metal5
                                 short of ``net21034`` at a reserved track)
antenna stage          4,390     100 nets, 6 after the first round (163
                                 diodes), 0 after the second (9 diodes), as
                                 runs O and Q
ECO extraction         73
=====================  ========  ==========================================

So the committed files rebuild run O's routed database on a new machine, pass
for pass.

On run T's detailed route (``5_2_drt.odb``), ``make check-layout`` counts
9,444 trunk shapes off Metal4 and Metal5 away from their pins, on 1,118 of the
1,359 trunk nets: 3,148 Metal3 wires (26.8 mm, median 4.5 um, nine in ten
under 19.4 um), 2,278 Metal2 wires (9.3 mm, median 1.9 um), 74 TopMetal1
wires (5.2 mm) and 3,944 vias (2,418 Via3, 1,375 Via2, 151 TopVia1). The
detailed router has no layer range per net, so the global router's clock
layers do not bind it.

The clock session after a detailed route does not end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run T's first ECO round (flow of 87ee4a4) found what runs P, R, S and O had
found: setup -0.764 ns, hold -0.265 ns, 17 slew and capacitance pins, 31 clock
sinks over 0.18 ns; it moved the same three SRAMs (3 rule drops, route
ended), inserted 1,124 hold buffers for 1,187 endpoints, and its incremental
route of 2,268 nets ended. Its detailed route reached 0 violations in 10
passes. The clock session that follows (23 nets, clock layers held) then
dropped the rule of 30 trunk nets in 12 minutes and was in the global router's
maze routing when it was stopped. 29 of those 30 nets have detailed wires off
Metal4 and Metal5 in run T's detailed route (the thirtieth name was cut off in
the log): once the round's detailed route has run, holding the clock layers
makes the global router route again every trunk net whose wires leave them.
The probe of the split sessions had run no detailed route between them.

Commit e74c6d4 therefore runs the clock session before any detailed route of
the round: the SRAM moves, the clock drivers' swap (clock layers held) and the
repair, each in an incremental global route of its own, then one detailed
route. The swap's new clock arrivals are then in the timing that the repair
reads.

Run T's ECO rounds (e74c6d4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` resumed at the ECO stage with e74c6d4. The first round moved
the same three SRAMs, swapped the clock drivers in a route of 23 nets that
ended after 10 rule drops, read setup -0.767 ns and hold -0.221 ns after both,
inserted 1,123 hold buffers for 1,186 endpoints, rerouted 2,260 nets, and its
detailed route reached 0 violations in 28 passes; two antenna rounds followed
(17 nets, 51 diodes; 3 nets, 3 diodes). The round took 7,815 s.

The second round read, on its own extraction, setup -1.183 ns, hold
+0.046 ns and 35 slew and capacitance pins; it moved no SRAM and swapped no
clock driver, inserted 22 hold buffers, rerouted 104 nets, and stopped in its
first antenna round with ``DPL-0033`` (two padding misses when the diodes were
legalized). So ``make signoff`` of e74c6d4 ends in the second ECO round, and
the flow builds no final database without a change.

Run T1, the first round's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first round's database taken directly to the final stage (copied in as
the second round's result, in a build folder of its own), then ``signoff run
--only slack,clocks,electrical,antenna,parasitics,corners,routing,lvs``:

==========================  ===========================================
Item                        Run T1
==========================  ===========================================
setup, slow                 -1.183 ns, 14 of 24,053 endpoints,
                            ``u_tracker.g_entry[16].u_entry.acc[0]`` to
                            ``u_tracker.g_acc[1].state[2]``
hold, every corner          met, +0.046 ns
clock pins, typical         4 of 11,656 over 150 ps, up to 167.6 ps
                            (run M: 22, up to 275.9 ps)
slew, slow                  27 pins over, up to 4.57 ns at a scan input
capacitance, slow           8 pins over, up to 678.4 fF at hold buffers
slew, typical and fast      4 and 2 pins, accumulator 0's low word's
                            ``B_DIN[26]`` and ``B_DIN[27]``
antenna, parasitics,        pass
corners, router's rules,
LVS
==========================  ===========================================

The flow's own figures on the round's extraction (the second round's first
line) equal sign-off's: -1.183 ns and +0.046 ns. The clock session did what it
was for (22 pins over to 4, and hold met at every corner, as in run L), but the round left setup and electrical misses that
run M's round had not: hold buffers driving up to 678 fF, and a setup path
1.2 ns short. Run T1's worst setup path (sign-off's slow-corner report, func)
runs from ``u_tracker.g_entry[16].u_entry.acc[0]`` through the hold buffer
``hold33524`` (``sg13g2_dlygate4sd3_1``), which drives 656.2 fF in 3.014 ns
into ``gain28841`` (2.201 ns at 4.115 ns of input slew); ``hold33524`` and
``hold33547`` also head the capacitance list. So the setup and electrical
misses come from hold buffers that ended up driving long wires, which the
stage's check on placement parasitics (0 changed nets over a limit) did not
see. Why the estimate missed them (placement, or the detailed route's
detours) has not been read; the other 13 setup endpoints and 25 slew pins
were not read one by one.
