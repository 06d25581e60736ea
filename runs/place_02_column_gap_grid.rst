Placement 2: power grid in the column gap
=========================================

With the full RTL the core grew to 2,455.68 by 1,534.68 um, and pdngen
stopped::

  [WARNING PDN-0178] Remaining channel (1228.3200, 177.4400) - (1287.8400, 419.8000) on Metal1 for nets: VDD
  [WARNING PDN-0178] Remaining channel (1228.3200, 479.8400) - (1287.8400, 722.2000) on Metal1 for nets: VDD
  [ERROR PDN-0179] Unable to repair all channels.

The rows in the 80 um gap between the two accumulator columns are cut off on
both sides by the macro keep-outs, so their Metal1 rails reach the grid only
through a TopMetal1 strap that crosses the gap. With the straps at a fixed
offset of 13.6 um from the core edge, only a VSS strap fell inside the 60 um
of rows, and the VDD rails there had no connection. On the smaller
development netlist the phase had happened to work.

The power grid script now derives the TopMetal1 offset from the macro
positions, so that a VSS strap sits 18.9 um west of the gap's centre and a
VDD strap 18.9 um east of it, whatever the outline. The pitch (75.6 um) and
width (2.2 um) are unchanged.

=========================  ================  =====================
Figure                     Before            After
=========================  ================  =====================
TopMetal1 offset           13.60 um          from the gap
channels left unrepaired   3 (VDD)           0
check_power_grid           not reached       VDD and VSS connected
=========================  ================  =====================

The static drop of the grid is not checked before routing.
