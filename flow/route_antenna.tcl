# Antenna round on the routed database
# The diodes of the global-route stage cover most nets. What the detailed route's detours
# leave gets one more round. The trunk rule, the reserved Metal5 tracks and the Metal4
# obstructions over the SRAMs come with the database from the detailed-route stage.
source flow/common.tcl
load_stage 5_2_drt.odb 1
pad_wide_cells
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)

set violations [check_antennas -report_file [report_file route_antenna_first.rpt]]
puts "antenna violations after routing: $violations"
if {$violations} {
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  # The repair places its diodes beside the gates and routes them, without the padding.
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 10
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend diodes $inst
      dict set origin [$inst getName] [$inst getLocation]
    }
  }
  puts "diodes inserted: [llength $diodes]"

  # Legalize the new diodes alone with the padding in force: every other cell is locked
  # for the detailed placer, and the nets of the diodes that moved are routed again.
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $diodes {
    if {[$inst getLocation] eq [dict get $origin [$inst getName]]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "diodes moved by legalization: $moved"
  global_route -end_incremental
  check_placement
  filler_placement $::env(FILL_CELLS)
  check_placement
  # Clock trunk nets are routed afresh from their guides. An incremental route that
  # redoes part of a trunk net's existing wire wrote it back with pieces missing: after
  # run K's antenna round the router found 112 trunk nets broken and sign-off 154 clock
  # nets open (sramclk_6_net lost 33 um of Metal5), while a router run on the detailed
  # route's own database found every net whole.
  set refreshed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr refreshed
    }
  }
  puts "trunk nets routed afresh: $refreshed"
  detailed_route -output_drc [report_file route_antenna_drc.rpt] -verbose 1 \
    -droute_end_iter [expr {$::env(ROUTE_ITERATIONS) - 1}]
}
set violations [check_antennas -report_file [report_file route_antenna.rpt]]
puts "antenna violations after repair: $violations"

save_stage 5_2_route.odb
