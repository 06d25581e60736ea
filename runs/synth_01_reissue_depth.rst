Synthesis 1: reissue queue depth
================================

The specification plans about 33,000 cells and lets the reissue queue depth
move between 2 and 6. We synthesized the full RTL twice with the flow's own
synthesis (ORFS, ``ABC_AREA`` 1, the slow and fast views), once at each of the
two depths below, and counted cells without ABC's buffers and the tie cells,
which the floorplan stage removes and rebuilds.

============  ============  ========  ==========  ==================
Depth         Cells         Buffers   Without     Distance to 33,000
============  ============  ========  ==========  ==================
4             42,541        7,197     35,344      +2,344
2             35,769        2,619     33,150      +150
============  ============  ========  ==========  ==================

A step of depth moves about 1,100 cells (a 48-bit command for each of eight
channels, and the tracker's room counters), so depth 3 would give about
34,250. Depth 2 comes nearest, and the RTL's default is now 2. The bench's
queue case fails eight pages on one channel, more than any allowed depth holds,
and the ``limits`` run parks eight relocations behind a held command port, so
both still exercise a full queue. All twelve bench runs pass at depth 2.

The page tracker is the largest unit at about 10,400 cells against the plan's
6,500, and read check is about 4,100 against 3,500. The parity engine (3,200
against 5,500) and the host ingress (400 against 900) are smaller than planned.
