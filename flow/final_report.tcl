# Timing of the final database on extracted parasitics, for comparison with sign-off's;
# the database is not written again, because extraction takes the router's patches out
source flow/common.tcl
load_stage 6_final.odb 1

# The extractor stores its RC values in the database only, so the timer reads them back
# from a SPEF; before this, the stage timed the routed block without its wires and
# reported +0.777 ns where sign-off found -4.718 ns (first full pass). The kit's rules are
# nominal, and sign-off takes their capacitance times 1.12 at the slow corner and 0.88 at
# the fast one; the flow scales it the same way, one extraction for each corner.
define_process_corner -ext_model_index 0 X
foreach {corner scale} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $::env(FLOW_BUILD)/6_final_$corner.spef
  read_spef -corner $corner $::env(FLOW_BUILD)/6_final_$corner.spef
}
report_slack final_timing.txt
set report [open [report_file final_timing.txt] a]
# The fanout count is left out: on run K's database the timer crashed (signal 11) in its
# fanout check, with or without the SPEF read. Sign-off's electrical check counts fanout.
puts $report [format "max slew violations %d, max capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 > [report_file final_setup_paths.txt]
report_checks -path_delay min -corner fast -group_path_count 5 > [report_file final_hold_paths.txt]

# clock gates
# Each gate sits above its own subtree, so it sees the clock before the free-running flops.
# The paths into the enables pay for that lead, and their slack is the margin left.
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set sum 0.0
foreach flop $flops {
  set sum [expr {$sum + [get_property [get_pins [get_full_name $flop]/CLK] arrival_max_rise]}]
}
set mean [expr {$sum / [llength $flops]}]
set worst_slack 1e9
set worst_lead 0.0
foreach gate $gates {
  set slack [get_property [get_pins [get_full_name $gate]/GATE] slack_max]
  set arrival [get_property [get_pins [get_full_name $gate]/CLK] arrival_max_rise]
  set worst_slack [expr {min($worst_slack, $slack)}]
  set worst_lead [expr {max($worst_lead, $mean - $arrival)}]
}
set report [open [report_file final_timing.txt] a]
puts $report [format "clock gates %d: enable slack at least %.3f ns, clock up to %.3f ns ahead of the flops' mean arrival (%.3f ns)" \
  [llength $gates] $worst_slack $worst_lead $mean]
close $report
