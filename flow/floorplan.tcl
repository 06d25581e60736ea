# Outline, rows and routing tracks
source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_BUILD)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# one tie cell per load, then ABC's buffers out
set tielo [get_lib_pins */sg13g2_tielo/L_LO]
set tiehi [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 5 [lindex $tielo 0]
repair_tie_fanout -separation 5 [lindex $tiehi 0]
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.48

# The core was fixed at RTL freeze, 401 rows by 5,053 sites, from the synthesized area then at
# CORE_UTILIZATION and CORE_ASPECT_RATIO. A later RTL change keeps it, so the starting
# utilization moves a little instead of the outline.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)

# The margins make the die, not only the core, a 1.6:1 rectangle of the frozen area. East
# and west they are a multiple of the upright layers' track pitch (0.48 um). North and south
# they are a multiple of the row height (3.78 um, nine horizontal tracks), because the rows
# start on the row grid counted from the die's edge, and the core keeps all 401 rows. The
# south margin is also a multiple of four Metal5 tracks (72), so the reserved tracks have
# the same index counted from the die's edge as from the core's.
set margin_x $::env(CORE_MARGIN_X)
set margin_south $::env(CORE_MARGIN_SOUTH)
set margin_north $::env(CORE_MARGIN_NORTH)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + $margin_south + $margin_north}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_south [expr {$margin_x + $core_width}] [expr {$margin_south + $core_height}]]

# The starting cell area stays in the database for the floorplan check.
odb::dbDoubleProperty_create $block start_cell_area $cell_area
odb::dbDoubleProperty_create $block start_macro_area $macro_area

set report [open [report_file floorplan.txt] w]
puts $report [format "cell area       %10.0f um2 (after tie repair and buffer removal)" $cell_area]
puts $report [format "macro area      %10.0f um2" $macro_area]
puts $report [format "utilization     %10.2f" $utilization]
puts $report [format "core target     %10.0f um2" $core_target]
puts $report [format "core            %10.2f x %.2f um (%.3f:1)" $core_width $core_height [expr {$core_width / $core_height}]]
puts $report [format "core area       %10.0f um2, utilization %.2f%%" [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "die             %10.2f x %.2f um (%.3f:1), %.0f um2" $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
close $report

# routing tracks
# Metal1 to Metal5 follow the cells' grid (0.48 um across, 0.42 um along the rows). Metal5
# leaves out every fourth track from the core origin, which stays free for the chip's routing.
# The grid alone keeps the global router off those tracks. Obstructions on them are for the
# detailed router only, because the global router would count them a second time.
set tech [ord::get_db_tech]
set die_dbu_width [expr {round($die_width * $dbu)}]
set die_dbu_height [expr {round($die_height * $dbu)}]
set pitch_x [expr {round($site_width * $dbu)}]
set pitch_y [expr {round($::env(RESERVED_PITCH) * $dbu)}]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [odb::dbTrackGrid_create $block [$tech findLayer $name]]
  $grid addGridPatternX 0 [expr {$die_dbu_width / $pitch_x + 1}] $pitch_x
  if {$name ne $::env(RESERVED_LAYER)} {
    $grid addGridPatternY 0 [expr {$die_dbu_height / $pitch_y + 1}] $pitch_y
    continue
  }
  set every $::env(RESERVED_EVERY)
  set origin_track [expr {round($margin_south * $dbu) / $pitch_y}]
  for {set index 0} {$index < $every} {incr index} {
    if {$index == $::env(RESERVED_INDEX)} continue
    set first [expr {($origin_track + $index) % $every}]
    set count [expr {($die_dbu_height / $pitch_y - $first) / $every + 1}]
    $grid addGridPatternY [expr {$first * $pitch_y}] $count [expr {$every * $pitch_y}]
  }
}
# TopMetal1 tracks at the layer's real pitch (1.64 um width and spacing), so the global router
# counts no more capacity than the detailed router finds.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

save_stage 2_1_floorplan.odb
