# Congestion probe: global routing of the placed design
source flow/common.tcl
load_stage 3_3_place.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
# Ten rounds of rip-up bound the probe's run time, about ten minutes at this size.
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file [report_file congestion.rpt]

estimate_parasitics -global_routing
set report [open [report_file route_timing.txt] w]
puts $report [format "setup slow  WNS %8.3f ns  TNS %10.3f ns" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold  fast  WNS %8.3f ns  TNS %10.3f ns" [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
close $report

save_stage 3_4_global_route.odb
