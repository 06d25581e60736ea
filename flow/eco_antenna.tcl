# Antenna rounds of an ECO round over its whole routed database: the nets that the round
# rerouted, and what the antenna stage left. They run in a session of their own, as the
# antenna stage does on the detailed route: in the ECO session, after the direct route of
# detoured nets (flow/eco_steps.tcl), the global router knew only those nets, and the
# antenna repair crashed it on its first diode. ECO_ROUTED names the database read,
# ECO_RESULT the one written, ECO_NAME the reports.
source flow/common.tcl
source flow/route_rounds.tcl
set eco $::env(ECO_NAME)
load_stage $::env(ECO_ROUTED).odb 1
pad_wide_cells
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)

set violations [check_antennas -report_file [report_file ${eco}_antenna.rpt]]
puts "antenna violations after the ECO route: $violations"
for {set round 1} {$violations > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set violations [antenna_round ${eco}_antenna_$round $::env(ECO_ROUTE_ITERATIONS)]
}
puts "antenna violations after repair: $violations"
save_stage $::env(ECO_RESULT).odb
