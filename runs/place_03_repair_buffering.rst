Placement 3: repair time at placement
=====================================

The placement stage took 730 s, and almost all of it went to
``repair_design`` after the port buffers::

  Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
          0 |     +0.0% |       0 |       0 |             0 |     50833
      final |     +2.9% |     216 |    7634 |          1263 |         0
  [INFO RSZ-0035] Found 857 fanout violations.

The kit's Liberty limits every output to a fanout of 8, so the 12,800 scan
enables, the resets and every wide decode in the tracker need a buffer tree.
The default repair builds each tree from Steiner routes. Gain-based
buffering (``-pre_placement``, formerly ``-buffer_gain``) builds them by
load, which was much quicker on the same database.

==========================  ===============  ===================
Figure                      Default repair   Gain-based buffering
==========================  ===============  ===================
repair_design time          606 s            248 s
buffers inserted            7,634            6,971
design area                 2,246,023 um2    2,325,033 um2
==========================  ===============  ===================

Gain-based buffering costs 3.5% of area at this stage, and the CI flow keeps
it for its run time. Timing repair comes after the clock tree, where the
buffer sizes are set again.
