# Placed timing in one sign-off mode, with its case analysis
source flow/common.tcl

# The mode's case analysis comes from MODE_SDC, and its clock periods from PVR_MODE, which
# the main constraints read. Reports are named after the mode file.
set mode_sdc $::env(MODE_SDC)
set name [file rootname [file tail $mode_sdc]]

read_libraries
read_db $::env(FLOW_BUILD)/3_3_place.odb
read_constraints [list $mode_sdc $::env(SDC_FILE) $::env(SCAN_SDC_FILE)]
estimate_parasitics -placement

set report [open [report_file place_timing_$name.txt] w]
puts $report [format "%-5s setup slow  WNS %8.3f ns  TNS %10.3f ns" $name \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "%-5s hold  fast  WNS %8.3f ns  TNS %10.3f ns" $name \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
close $report
report_checks -path_delay max -corner slow -group_path_count 10 > [report_file place_setup_paths_$name.txt]
report_checks -path_delay min -corner fast -group_path_count 10 > [report_file place_hold_paths_$name.txt]
