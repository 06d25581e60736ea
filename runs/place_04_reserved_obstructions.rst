Placement 4: reserved tracks counted twice by the global router
===============================================================

The first congestion probe routed the placed design globally, with layer
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, and with the
reserved Metal5 tracks both left out of the track grid and covered by one
Metal5 obstruction each (949 across the die). The router reported::

  Layer     Direction    Resources     Resources    Reduction (%)
  Metal5     Horizontal     481013        365552          24.00%
  Metal5          365552        329707           90.19%            10 /  1 / 82075
  Total          1888649       1375126           72.81%            25 / 17 / 159723

Without the obstructions, the same track grid gives Metal5 818,963 units
of capacity, so the obstructions had taken away a further 41%. The global
router reads a 0.2 um obstruction with its spacing as one whole track, on a
grid that already holds only three tracks in four. Metal5 is the only
layer across the accumulators for horizontal signals, so this decided most
of the overflow.

The floorplan now keeps the reserved tracks out of the global router's view
through the track grid alone. The obstructions belong to detailed routing,
and the routing stage must add them after global routing. The floorplan
check holds the track grid and every supply shape to the reserved bands.

Both probes below use an adjustment of 0.2 on every layer, ten rounds of
rip-up, and the same placed database.

===========================  ====================  ===================
Figure                       With obstructions     Track grid only
===========================  ====================  ===================
Metal5 capacity (derated)    355,855               615,420
Metal5 overflow              51,241                11,288
Metal3 overflow              20,260                3,243
total overflow               82,209                18,637
global route time            635 s                 546 s
===========================  ====================  ===================

An overflow of 18,637 is still far from routable. Its causes, and what was
not tried, are in the fifth placement record.
