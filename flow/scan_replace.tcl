# Scan flops in place of the plain flops
source flow/common.tcl
load_stage 2_1_floorplan.odb

# OpenROAD's scan replacement crashes on IHP once the power grid exists, so it runs
# straight after the floorplan. The chains are stitched by location after global placement.
set_dft_config -max_chains [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_HCLK)}] -clock_mixing no_mix
scan_replace

# every flop has its scan twin
set plain {}
set scan 0
foreach cell [all_registers -cells -edge_triggered] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} continue
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan
  } else {
    lappend plain "[get_full_name $cell] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin:\n[join [lrange $plain 0 19] \n]"
}
puts "scan flops: $scan"

save_stage 2_2_scan_replace.odb
