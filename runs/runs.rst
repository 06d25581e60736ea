Runs
====

Flow runs that decided something, newest last. WNS and TNS are setup at the
slow corner and hold is at the fast one, with ideal clocks up to placement and
propagated clocks from the clock tree on. Overflow is from global routing, and
the DRC count from the detailed router's last iteration (for the
route_06 rows, the last pass before the run was stopped: pass 9 at 0.60 and
pass 4 at 0.50; for route_07, pass 9 of run A, pass 7 of run C and pass 16 of run D;
for route_08, pass 10 of run H, which ended with its session, and pass 9 of
run I, which was stopped in pass 10; for route_09, pass 45 of run J, whose stage then
stopped in its antenna round; for route_11's run O and route_13's run T, pass 54, the router's last; for
route_17's run AA, pass 32, its last).

=======================================  ================  ========  =========  ======  ========  =======  ==========
Record                                   Stage reached     WNS (ns)  TNS (ns)   Hold    Overflow  DRC      Area (um2)
=======================================  ================  ========  =========  ======  ========  =======  ==========
place_01_test_controls (before)          detail placement  -10.485   -19,020.1  -0.270  n/a       n/a      2,246,023
place_01_test_controls (after)           detail placement  -5.913    -5,255.1   -0.268  n/a       n/a      2,280,163
place_02_column_gap_grid (before)        power grid        n/a       n/a        n/a     n/a       n/a      n/a
place_03_repair_buffering                detail placement  n/a       n/a        n/a     n/a       n/a      2,325,033
place_04_reserved_obstructions (before)  global route      n/a       n/a        n/a     82,209    n/a      n/a
place_04_reserved_obstructions (after)   global route      n/a       n/a        n/a     18,637    n/a      n/a
place_05_full_rtl                        detail placement  -0.836    -28.0      -0.268  n/a       n/a      2,217,265
place_05_full_rtl                        global route      -2.987    -120.4     -0.267  9,043     n/a      2,217,265
place_06_tracker_pipeline (before)       detail placement  -3.133    -2,426.9   -0.269  n/a       n/a      n/a
place_06_tracker_pipeline (after)        detail placement  +1.007    0          -0.267  n/a       n/a      n/a
synth_01_reissue_depth (depth 4)         synthesis         n/a       n/a        n/a     n/a       n/a      1,930,000
synth_01_reissue_depth (depth 2)         synthesis         n/a       n/a        n/a     n/a       n/a      1,840,000
place_07_setup_repair (before)           detail placement  -0.836    -28.0      -0.268  n/a       n/a      2,217,265
place_07_setup_repair (after)            detail placement  +0.062    0          -0.268  n/a       n/a      2,217,472
place_08_global_placement_mode (before)  detail placement  +0.062    0          -0.268  n/a       n/a      2,217,472
place_08_global_placement_mode (after)   detail placement  +1.152    0          -0.266  n/a       n/a      2,250,639
cts_01_tree_settings (tree a)            clock tree        -2.000    n/a        n/a     n/a       n/a      n/a
cts_01_tree_settings (tree d)            clock tree        +0.931    0          +0.048  n/a       n/a      2,431,464
route_01_global_route (first route)      global route      -8.002    -22.9      -0.365  0         n/a      2,431,464
route_01_global_route (with hold fix)    global route      -4.005    -15.9      -3.160  2,211     n/a      2,440,095
route_01_global_route (without)          global route      +0.775    0          -0.255  0         n/a      n/a
route_02_detailed_route (iteration 0)    detail route      n/a       n/a        n/a     0         118,064  n/a
route_02_detailed_route (iteration 1)    detail route      n/a       n/a        n/a     0         50,885   n/a
route_03_violation_sources (pass 2)      detail route      n/a       n/a        n/a     0         50,885   n/a
route_03_violation_sources (TopMetal1)   global route      -2.045    -5.8       -1.601  1,305     n/a      n/a
route_04_first_full_pass (global route)  global route      -2.195    -12.0      -1.000  827       n/a      2,445,275
route_04_first_full_pass (pass 0)        detail route      n/a       n/a        n/a     827       137,027  n/a
route_04_first_full_pass (antenna pass)  detail route      n/a       n/a        n/a     827       295,652  n/a
route_04_first_full_pass (extracted)     ECO report        +0.777    0          -0.468  n/a       295,652  2,450,838
route_04_first_full_pass (sign-off)      sign-off run      -4.718    -92.3      -0.694  n/a       56,749   n/a
route_05_array_at_top (80 um gap)        global route      n/a       n/a        n/a     0         n/a      n/a
route_05_array_at_top (130 um gap)       global route      +0.552    0          -0.276  0         n/a      2,423,105
route_06_detailed_route_density (0.60)   global route      +0.287    0          -0.083  0         n/a      2,419,333
route_06_detailed_route_density (0.60)   detail route      n/a       n/a        n/a     0         1,090    n/a
route_06_detailed_route_density (0.50)   global route      +0.921    0          -0.087  0         n/a      2,426,091
route_06_detailed_route_density (0.50)   detail route      n/a       n/a        n/a     0         2,143    n/a
route_07_clock_buffer_piles (run A)      detail route      n/a       n/a        n/a     0         710      n/a
route_07_clock_buffer_piles (trial 2)    clock tree        +1.095    0          +0.049  n/a       n/a      2,355,644
route_07_clock_buffer_piles (run C)      global route      +0.900    0          -0.112  0         n/a      2,355,714
route_07_clock_buffer_piles (run D)      global route      +0.899    0          -0.109  0         n/a      2,356,001
route_07_clock_buffer_piles (run C)      detail route      n/a       n/a        n/a     0         881      n/a
route_07_clock_buffer_piles (run D)      detail route      n/a       n/a        n/a     0         69       n/a
route_08_map_crossing (run H)            global route      +1.078    0          -0.040  0         n/a      2,350,745
route_08_map_crossing (run H)            detail route      n/a       n/a        n/a     0         450      n/a
route_08_map_crossing (run I)            detail route      n/a       n/a        n/a     0         740      n/a
route_09_open_corridors (OC1)            global route      +0.828    0          -0.112  0         n/a      2,362,027
route_09_open_corridors (OC2)            global route      +0.859    0          -0.105  0         n/a      2,359,929
route_09_open_corridors (run J)          global route      +0.859    0          -0.105  0         n/a      2,359,929
route_09_open_corridors (run J)          detail route      n/a       n/a        n/a     0         0        n/a
route_10_routed_database (run K)         detail route      n/a       n/a        n/a     0         0        n/a
route_10_routed_database (run K)         antenna round     n/a       n/a        n/a     0         0        2,360,871
route_10_routed_database (measurement)   sign-off run      -0.332    -0.4       -0.500  n/a       310      n/a
route_10_routed_database (run L)         antenna round     -0.127    -0.1       -0.305  0         0        n/a
route_10_routed_database (run L)         final report      -2.841    -92.9      +0.035  n/a       0        2,365,775
route_10_routed_database (run L)         sign-off run      -0.854    -1.3       +0.033  n/a       0        n/a
route_11_eco_scope (run M)               final report      -0.008    -0.008     -0.031  n/a       0        n/a
route_11_eco_scope (run M)               sign-off run      -0.008    -0.008     -0.052  n/a       0        n/a
route_11_eco_scope (run N)               final report      +0.120    0          -0.141  n/a       0        n/a
route_11_eco_scope (run O)               global route      +0.560    0          -0.114  0         n/a      2,359,307
route_11_eco_scope (run O)               detail route      n/a       n/a        n/a     0         1        n/a
route_12_second_eco_round (run Q)        antenna round     -0.764    -7.5       -0.118  n/a       0        n/a
route_12_second_eco_round (run R1)       final report      -4.339    -187.0     -1.405  n/a       0        n/a
route_13_split_eco_sessions (run T)      global route      +0.560    0          -0.114  0         n/a      2,359,307
route_13_split_eco_sessions (run T)      detail route      n/a       n/a        n/a     0         1        n/a
route_13_split_eco_sessions (run T1)     sign-off run      -1.183    -12.08     +0.046  n/a       0        n/a
route_14_detoured_eco_nets (run U)       sign-off run      +0.208    0          +0.089  n/a       0        n/a
route_14_detoured_eco_nets (run V)       sign-off run      +0.162    0          +0.085  n/a       0        n/a
route_14_detoured_eco_nets (run W)       sign-off run      +0.160    0          +0.086  n/a       0        n/a
route_15_clock_net_split (run X)         sign-off run      +0.160    0          -0.020  n/a       0        n/a
route_15_clock_net_split (run Y2)        final report      +0.165    0          -0.094  n/a       0        n/a
route_15_clock_net_split (run Z)         sign-off run      +0.158    0          +0.088  n/a       0        n/a
route_15_clock_net_split (run Y4)        sign-off run      +0.155    0          +0.085  n/a       0        n/a
route_16_trunk_layers_and_skew (rel.)    detail route      n/a       n/a        n/a     0         1        n/a
route_16_trunk_layers_and_skew (Y4 rel)  sign-off run      +0.155    0          +0.085  n/a       0        n/a
route_17_readback_claim (f208fc8)        global route      +0.684    0          -0.168  0         n/a      2,375,009
route_17_readback_claim (run AA)         global route      +0.908    0          -0.132  0         n/a      2,379,247
route_17_readback_claim (run AA)         detail route      n/a       n/a        n/a     0         0        n/a
route_17_readback_claim (run AA)         ECO round 1       +0.353    0          -0.008  n/a       0        n/a
route_17_readback_claim (run AA)         ECO round 2       +0.349    0          +0.037  n/a       0        n/a
route_17_readback_claim (run AA)         ECO round 3       +0.353    0          +0.095  n/a       0        n/a
route_17_readback_claim (run AA)         sign-off run      +0.356    0          +0.088  n/a       0        n/a
=======================================  ================  ========  =========  ======  ========  =======  ==========

The ECO round row is the next round's reading of that round's result on
extracted parasitics, with hold the worst of both corners. Area is the design area that the placement stage reports (cells and
macros), or for synthesis the chip area that Yosys reports. The sign-off row
counts the markers of the sign-off run's own router check, and its hold is
the worst over all corners. The tracker
pipeline rows were run at depth 4 in a separate build folder, before the
depth-2 run of place_05, which is the state of the committed RTL. The RTL changed between these runs, so only the rows of one record
compare with each other.
