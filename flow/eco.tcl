# ECO on the routed database: one repair round on extracted parasitics, with incremental
# routing, where setup, hold, slew or capacitance still fail
source flow/common.tcl
load_stage 5_2_route.odb 1
pad_wide_cells
set_dont_use $::env(DONT_USE_CELLS)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_2_route_$corner.spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "routed: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" \
  $setup $hold $electrical]

# repair round
# Only new and resized cells move, and only the nets whose pins changed are rerouted.
if {$setup < 0 || $hold < 0 || $electrical > 0} {
  set block [ord::get_db_block]
  remove_fillers
  # The routing layers are set before the global router's incremental session opens, and
  # fill goes in before the detailed router runs, both as in the antenna round, whose
  # router finished. In run K the layers were set only after that session closed and the
  # router ran without fill; it stopped in its fourth pass with DRT-0206, 112 clock trunk
  # nets, none of them touched by the repair, having lost a piece of their wire. Which of
  # the differences caused it is not known.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_thread_count $::env(ROUTE_THREADS)
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$electrical > 0} {
    repair_design
  }
  if {$setup < 0} {
    repair_timing -setup -skip_pin_swap -max_passes 5
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]
        && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  # On a routed database of an earlier floorplan, 50 of 787 hold buffers found no free
  # site within the placer's default search (500 sites and 100 rows) around the place
  # where the repair put them. With the search widened to 1,000 um across and 400 um up
  # and down, all 1,089 new cells of that round were placed. A cell that still finds no
  # site is listed with its position, and the stage stops. The placer's own report goes
  # to eco_placement.txt.
  set failed [catch {tee -variable placer_log \
    [list detailed_placement -max_displacement {1000 400}]} message]
  set report [open [report_file eco_placement.txt] w]
  puts $report $placer_log
  close $report
  if {$failed} {
    set dbu [$block getDbUnitsPerMicron]
    foreach {- name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $placer_log] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lassign [$inst getLocation] x y
        puts [format "not placed: %s %s at (%.2f, %.2f)" $name \
          [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    error $message
  }
  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO nets rerouted: [dict size $touched]"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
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
  detailed_route -output_drc [report_file eco_drc.rpt] -verbose 1 \
    -droute_end_iter [expr {$::env(ECO_ROUTE_ITERATIONS) - 1}]
  check_antennas -report_file [report_file eco_antenna.rpt]
}
save_stage 5_3_eco.odb
