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

``make build/flow/6_final.gds`` of 87ee4a4 from run Q's antenna-stage database,
then the sign-off run and the own checks (the figures follow once the run has
ended).
