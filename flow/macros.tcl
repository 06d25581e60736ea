# SRAM placement: accumulators in two columns and three rows at the top, map and member table at the corridors' north ends
source flow/common.tcl
load_stage 2_3_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Macros go on the site and row grid, so the rows cut around them stay whole.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc macro {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Every macro stands at R0, so its pins on the lower edge face south.
proc put {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# accumulators
# The array stands at the top of the core, so all logic lies in one band between it and the
# south pins. Row 2 is flush with the core's top edge, and each row's read, XOR and write
# slices sit in the channel below it, row 0's at the top of the band.
set site 0.48
set row 3.78
set gap $::env(COLUMN_GAP)
lassign [size_of [macro u_parity.u_acc0.u_lo.*]] acc_width acc_height
set west_x [snap [expr {$core_left + $core_width / 2 - $gap / 2 - $acc_width}] $site]
set east_x [snap [expr {$core_left + $core_width / 2 + $gap / 2}] $site]
set y [expr {$core_bottom + floor(($core_height - $acc_height) / $row) * $row}]
for {set index 2} {$index >= 0} {incr index -1} {
  put [macro u_parity.u_acc${index}.u_lo.*] $west_x $y
  put [macro u_parity.u_acc${index}.u_hi.*] $east_x $y
  set row0_y $y
  set y [expr {$y - $::env(ROW_CHANNEL) - $acc_height}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row) * $row}]
}

# bad-block map and member table
# They stand at the north ends of the west and east corridors, pins facing south into the
# corridors below them, which hold logic that reaches the band without crossing a macro.
# The map leaves the register port's pocket of REGISTER_POCKET under the north edge's pins.
set map [macro u_reloc.u_bad_block_map.*]
set table [macro u_reloc.u_member_table.*]
lassign [size_of $map] map_width map_height
lassign [size_of $table] table_width table_height
set corridor [expr {$west_x - $core_left}]
set core_top [expr {$core_bottom + $core_height}]
proc row_below {y} {
  upvar core_bottom core_bottom row row
  return [expr {$core_bottom + floor(($y - $core_bottom) / $row + 1e-6) * $row}]
}
set map_y [row_below [expr {$core_top - $::env(REGISTER_POCKET) - $::env(MACRO_KEEPOUT) - $map_height}]]
set table_y [row_below [expr {$core_top - $table_height}]]
put $map [snap [expr {$core_left + ($corridor - $map_width) / 2}] $site] $map_y
put $table [snap [expr {$east_x + $acc_width + ($corridor - $table_width) / 2}] $site] $table_y

# keep-outs
# Rows are cut, and the placer is blocked, for MACRO_KEEPOUT around every macro.
set keepout $::env(MACRO_KEEPOUT)
# Row pieces under 50 um beside the map and the table are dropped, because no TopMetal1
# strap pair need cross them to feed their rails.
cut_rows -halo_width_x $keepout -halo_width_y $keepout -row_min_width 50
set margin [expr {round($keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  puts [format "%-36s %9.2f %9.2f  %s" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
puts [format "logic band below the array: %.2f um of %.2f um" [expr {$row0_y - $core_bottom}] $core_height]

save_stage 2_4_macros.odb
