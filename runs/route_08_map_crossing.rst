Route 8: the traffic across the bad-block map
=============================================

Run D of route 7 fell to 69 violations and then stopped improving. 44 of them
were Metal4 wires over the bad-block map, against the Metal4 obstruction that
the detailed-route stage lays over every macro and against the map's supply
pins, and 14 more were TopMetal1 shorts over the map. The nets were the map's
own data inputs and nets of the relocation unit, driven from cells placed in
the west corridor above the map. Global placement had put about 33,000 um2 of
the relocation unit and 35,000 um2 of the registers there, because the corridor
was empty and near the register port, although the plan keeps only the port's
AHB-Lite slave, bridge and reset synchronizers there. Every net from those
cells to the band has to cross the map's row, where only TopMetal1 is open over
the map and two slots of about 22 um lie beside it.

We count the placed nets with a cell in a corridor above its macro and a cell,
a macro pin or a south pin in the band (a scratch script on the placed
database). Run C's placement (the flow of route 7) has 315 such nets in the
west corridor and 36 in the east one. Its global route puts 107 of them on
TopMetal1 over the map, which holds about 112 tracks there.

Trials
------

All trials start from run C's databases and were judged at global route, with
the setup and hold slack from estimated parasitics.

=====  ===================================================  ========  ==========  ==========  ===============
Trial  Change                                               Overflow  Wire (m)    Setup (ns)  Crossing W / E
=====  ===================================================  ========  ==========  ==========  ===============
C      none (run C)                                         0         7.50        +0.900      315 / 36
v2     Metal4 obstruction over the macros before global     0         7.50        +0.788      315 / 36
       route
v1     v2 and region adjustments below the array (die)      280       8.37        -8.078      315 / 36
G      hard blockage over the west corridor above the map   0         7.97        +0.348      86 / 248
v4     G and region adjustments below the array (core)      722       9.29        -8.662      86 / 248
T2     soft blockages over both corridors, 40% density      n/a       n/a         n/a         270 / 54
T1     soft blockages over both corridors, 0% density       0         7.58        +0.402      148 / 3
=====  ===================================================  ========  ==========  ==========  ===============

The Metal4 obstruction before global routing changed nothing: the router's
Metal4 resources are the same with and without it (677,250), so the global
router already counts the whole macro as blocked on Metal4. The wires over the
map in run D were the detailed router's own.

Region adjustments (``set_global_routing_region_adjustment``) were meant to
derate Metal2 and Metal3 in the band alone, to 0.50 and 0.35, and leave the
column gap at the budget's 0.30. Over the die's margins they wrapped
zero-capacity edges round to 65,530 tracks (100 warnings GRT-0113), and
inside the core alone they still ended with 722 overflow, most of it on Metal4
and TopMetal1, layers that they did not touch. They were dropped.

A hard blockage over the west corridor above the map (G) kept the corridor
empty, but the same logic moved above the member table, where 248 nets then
crossed, and the clock-tree stage's setup slack fell from +1.094 to +0.079 ns,
because no buffer could stand in the corridor. Soft blockages over both
corridors (T1) keep global placement out while the detailed placer may still
put the tree's, repair and hold buffers there. Clock-tree setup was then +0.661
ns, and the crossing fell to 148 nets in the west and 3 in the east. At 40%
density (T2) the crossing stayed at 270.

A global route of T1's placement with Metal3 at 0.35 (to clear the band's
Metal3 shorts of route 7 within the row channels' budget) took 29 congestion
iterations, 8.65 m of wire and -8.218 ns of setup: the band's traffic went
round the member table through the east margin. Metal3 stays at 0.20.

In T1 the register port's pocket (32 rows) held 299 free-list flops of the
relocation unit (10,723 um2), which the firmware write register beside the
bridge pulls up, and 38 of the 148 crossing nets were ``scan_en`` and
``test_mode`` fanout from their pins in the north-west.

Change
------

Commits 78c2a96 and b040685 put soft blockages of 0% density over the west
corridor from the map's keep-out up to the register port's pocket, 20 rows
(75.60 um) under the core's top edge, and over the east corridor above the
table's keep-out. ``scan_en`` and ``test_mode`` move to the middle of the north
edge, beside ``clk_core``, so their fanout comes down the column gap (the
budget's gap line rises from 221 to 222 nets, 49.0%).

Run H, commit b040685 at 8 threads, all stages from the pins:

===========================  ================  ================
Stage                        Run C (main)      Run H
===========================  ================  ================
Placement setup / hold       +1.141 / -0.272   +1.147 / -0.266
Clock-tree setup / hold      +1.094 / +0.049   +0.856 / +0.050
Crossing nets W / E          315 / 36          111 / 4
Global-route overflow        0                 0
Wire (m)                     7.50              7.58
Global-route setup / hold    +0.900 / -0.112   +1.078 / -0.040
Cell area (um2)              n/a               2,350,745 (64%)
===========================  ================  ================

The pocket now holds the AHB-Lite slave, the bridge, the four reset
synchronizers, 2,417 um2 of the registers and the relocation unit's firmware
write register (943 um2). One placed cell still stands above the map on a map
net: the scan hop from a ``map_din`` flop to a bridge flop in the pocket.

Detailed route
--------------

Run H's detailed route, 8 threads, against run C (route 7, the flow before
the corridors) and run D (route 7's trial with 0.50 and 0.35 over the whole
core):

====  =======  =======  =======  ========
Pass  Run C    Run D    Run H    H (min)
====  =======  =======  =======  ========
0     67,929   65,292   75,565   29
1     18,799   10,525   21,882   20
2     15,904   9,427    19,566   18
3     3,471    1,136    3,948    20
4     1,713    662      2,080    12
5     1,274    335      1,556    9
6     1,081    209      1,240    11
7     881      186      1,092    10
8     n/a      155      886      14
9     n/a      123      740      22
10    n/a      106      450      33
====  =======  =======  =======  ========

Passes 0 and 10 shared the machine with a CI run. Run C was stopped after pass 7, and
run H ended with its session in pass 11. The map is clear: after pass 4 one
marker lies over it, against 74 of run D's after pass 6. What is left lies in
about six patches of the band, the same places as in runs A and C. The
fullest 40 um bins after pass 4 (lower-left corner, markers)::

  (1440, 320)  357
  (1320, 320)  199
  ( 800, 280)  198
  ( 840, 280)  136
  (1480, 440)  125
  (1280, 320)  111

Those bins hold 83 to 108 cells each with 0.16 to 0.22 signal pins per um2,
and 4 to 14 clock-tree cells and clock gates (the tracker's entry gates). By
cell area they are not the fullest: 40 um bins over 80% of their rows number 7
after placement and 109 after the clock tree and hold repair, and the fullest
(94%) lie under row 0's west macro. The band as a whole is at 60 to 80% per
100 um bin after global route (``scripts/density_map.tcl``), and the
corridors above the map and the table, about 570,000 um2 of rows, hold almost
nothing.

The clock gates' enable paths, on placement parasitics of the global-route
database: 318 gates, worst enable slack +0.950 ns (the parity engine's gate,
which is also the worst setup path), clock up to 0.968 ns ahead of the flops'
mean arrival (2.568 ns).

Run I
-----

Run I is the same flow with the detailed router pinned at 12 threads in place
of 8 (commit e781bf9), started from run H's global-route database. Its passes
0 to 9 left exactly run H's counts (75,565 down to 740), so over these passes
the router's result here does not depend on its thread count. Its pass times
were 21, 16, 15, 21, 14, 11, 12, 12, 16 and 25 minutes, against run H's 29, 20,
18, 20, 12, 9, 11, 10, 14 and 22. Only the first three passes had the machine
nearly to themselves; from pass 3 on, trials of the next floorplan and a CI run
shared it. Run I was stopped in pass 10, once the open-corridor floorplan of
``runs/route_09_open_corridors.rst`` had been reviewed and its first full run
needed the machine. This floorplan is not routed further.

Not checked
-----------

The trial figures were made at 4 threads and are not the flow's own. T2 was
stopped at global route. The scan stitch still makes hops from flops in the
band to flops in the pocket across the map.
