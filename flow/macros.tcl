# SRAM placement: accumulators in two columns and three rows, map and member table in the north band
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
# Row r holds acc<r>, low word west and high word east. The channel below each row takes
# that row's read, XOR and write slices. The south channel also holds the host ingress,
# parity front, read check and AXI reader.
set site 0.48
set row 3.78
set gap $::env(COLUMN_GAP)
lassign [size_of [macro u_parity.u_acc0.u_lo.*]] acc_width acc_height
set west_x [snap [expr {$core_left + $core_width / 2 - $gap / 2 - $acc_width}] $site]
set east_x [snap [expr {$core_left + $core_width / 2 + $gap / 2}] $site]
for {set index 0} {$index < 3} {incr index} {
  set y [snap [expr {$core_bottom + $::env(SOUTH_CHANNEL) + $index * ($acc_height + $::env(ROW_CHANNEL))}] $row]
  put [macro u_parity.u_acc${index}.u_lo.*] $west_x $y
  put [macro u_parity.u_acc${index}.u_hi.*] $east_x $y
}
set rows_top [expr {$y + $acc_height}]

# north band
# The map stands over the west column and the member table over the east one, both 30 um
# below the core's top edge, with the tracker and relocation unit between and below them.
set core_top [expr {$core_bottom + $core_height}]
set map [macro u_reloc.u_bad_block_map.*]
set table [macro u_reloc.u_member_table.*]
lassign [size_of $map] map_width map_height
lassign [size_of $table] table_width table_height
put $map [snap [expr {$west_x + ($acc_width - $map_width) / 2}] $site] \
  [snap [expr {$core_top - 30 - $map_height}] $row]
put $table [snap [expr {$east_x + ($acc_width - $table_width) / 2}] $site] \
  [snap [expr {$core_top - 30 - $table_height}] $row]

# keep-outs
# Rows are cut, and the placer is blocked, for MACRO_KEEPOUT around every macro.
set keepout $::env(MACRO_KEEPOUT)
cut_rows -halo_width_x $keepout -halo_width_y $keepout
set margin [expr {round($keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  puts [format "%-36s %9.2f %9.2f  %s" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
puts [format "accumulator rows end at %.2f um of %.2f um" [expr {$rows_top - $core_bottom}] $core_height]

save_stage 2_4_macros.odb
