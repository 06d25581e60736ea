Placement 8: timing- and routability-driven global placement
============================================================

The global placement stage ran ``global_placement -skip_io``. That mode is
meant for a rough placement ahead of pin placement, and it switches off both
the timing-driven and the routability-driven passes, so the whole placement
took 14 s. The pins are placed in a stage of their own before it, so the
option had no use here. Without it, and with ``-routability_driven
-timing_driven`` given, the placer ran two timing-driven rounds (repair_design
added 3.2% of cell area) and its routability rounds::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  [INFO GPL-0106] Timing-driven: worst slack -5e-09
  [INFO GPL-0041] Total routing overflow: 36.8362
  [INFO GPL-0042] Number of overflowed tiles: 929 (1.24%)
  [INFO GPL-1014] Final placement area: 1082968.87 (+3.20%)

The same RTL, constraints and later stages gave:

========================  =============  ======================
Figure                    ``-skip_io``   timing and routability
========================  =============  ======================
global placement time     14 s           109 s
func setup WNS, slow      +0.062 ns      +1.152 ns
func setup TNS, slow      0              0
func hold WNS, fast       -0.268 ns      -0.266 ns
placed utilization        60%            61%
========================  =============  ======================

Clocks are ideal in both columns. The tracker and the relocation unit now sit
next to each other, so the paths of place_07 have over 1 ns to spare.
