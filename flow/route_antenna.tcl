# Antenna rounds on the routed database
# The diodes of the global-route stage cover most nets. What the detailed route's detours
# leave gets up to ANTENNA_ROUNDS more rounds (flow/route_rounds.tcl); in run L one round
# cut 105 nets over the ratio to 10. The trunk rule, the reserved Metal5 tracks and the
# Metal4 obstructions over the SRAMs come with the database from the detailed-route stage.
source flow/common.tcl
source flow/route_rounds.tcl
load_stage 5_2_drt.odb 1
pad_wide_cells
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_thread_count $::env(ROUTE_THREADS)

set violations [check_antennas -report_file [report_file route_antenna_first.rpt]]
puts "antenna violations after routing: $violations"
for {set round 1} {$violations > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set violations [antenna_round route_antenna_$round $::env(ROUTE_ITERATIONS)]
}
puts "antenna violations after repair: $violations"

save_stage 5_2_route.odb
