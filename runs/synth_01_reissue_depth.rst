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

Per unit, a hierarchical synthesis at depth 4 (the same script, buffers
aside) gave:

======================  ==========  ==========
Unit                    Cells       Plan
======================  ==========  ==========
page tracker            10,857      6,500
channel sequencers      5,696       7,200
register file           3,941       4,000
read check              3,910       3,500
parity engine           3,162       5,500
relocation unit         2,793       2,800
host ingress            334         900
AXI4 reader             196         1,200
register bridge         186
AHB-Lite slave          133
total                   31,220      32,000
======================  ==========  ==========

The register row of the plan covers the register file, bridge and slave
together. Flat synthesis merges logic across units, so its total differs from
the sum. The tracker is over its estimate because of its 32-way reads and
searches, and the parity engine under it because the stripe states live in the
tracker.
