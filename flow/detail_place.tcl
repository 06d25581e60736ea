# Port buffers, electrical repair and legal placement, then the flow's own checks
source flow/common.tcl
load_stage 3_2_scan_stitch.odb
pad_wide_cells

# repair
# Gain-based buffering (-pre_placement) repairs the fanout limit of 8 in a third of the
# default's time.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -pre_placement

# legal placement
detailed_placement

# timing repair
# Weak gates that drive the long wires between the tracker, the relocation unit and
# the channel sequencers miss setup by up to 0.84 ns, so setup is repaired here,
# before the clock tree, by resizing and buffering.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -max_passes 5
detailed_placement
check_placement -verbose

# Every endpoint must be constrained and every supply pin on the grid.
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "unconstrained endpoints"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net grid leaves pins unconnected"
  }
}

# timing at placement, with scan enable and test mode free
set report [open [report_file place_timing.txt] w]
puts $report [format "setup slow  WNS %8.3f ns  TNS %10.3f ns" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold  fast  WNS %8.3f ns  TNS %10.3f ns" [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 > [report_file place_setup_paths.txt]
report_checks -path_delay min -corner fast -group_path_count 5 > [report_file place_hold_paths.txt]
report_design_area

save_stage 3_3_place.odb
