# Writes the cells of the worst setup paths at the slow corner, one path a line, for the layout picture
source flow/common.tcl
read_libraries
read_db $::env(FLOW_BUILD)/3_3_place.odb
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FLOW_BUILD)/reports/worst_paths.txt w]
set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
if {![llength $paths]} {
  error "no timing paths found"
}
foreach path $paths {
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || $inst eq ""} continue
    set box [$inst getBBox]
    lappend points [format "%.2f,%.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  puts $out "[format %.3f [get_property $path slack]] [join $points { }]"
}
close $out
