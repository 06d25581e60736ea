# Final database, DEF and netlist; the routing obstructions come out first
source flow/common.tcl
load_stage 5_6_eco4.odb 1

release_tracks
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $metal4} {
    odb::dbObstruction_destroy $obstruction
  }
}
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net grid leaves pins unconnected"
  }
}

estimate_parasitics -placement
report_design_area
save_stage 6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_BUILD)/6_final.v
