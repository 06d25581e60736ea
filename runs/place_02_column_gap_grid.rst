Placement 2: power grid in the column gap
=========================  ================  =====================
Figure                     Before            After
=========================  ================  =====================
TopMetal1 offset           13.60 um          from the gap
channels left unrepaired   3 (VDD)           0
check_power_grid           not reached       VDD and VSS connected
=========================  ================  =====================

The static drop of the grid is not checked before routing.
