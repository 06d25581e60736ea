# ECO on the routed database: one repair round on extracted parasitics, with incremental
# routing, where setup, hold, slew, capacitance or clock-pin slew still fail. The flow runs
# it four times (ECO_NAME eco, eco2, eco3, eco4), each round on the one before's result with
# its own extraction, since a round repairs on the old nets' parasitics and its routing
# and clock changes move clock arrivals afterwards; the last round changes no clock net
# (flow/flow.mk). ECO_SOURCE names the database read, ECO_ROUTED the one written after the
# detailed route, ECO_NAME the reports; the antenna rounds are flow/eco_antenna.tcl.
source flow/common.tcl
source flow/route_rounds.tcl
source flow/eco_steps.tcl
source flow/sram_clock.tcl
set eco $::env(ECO_NAME)
load_stage $::env(ECO_SOURCE).odb 1
pad_wide_cells
set_dont_use $::env(DONT_USE_CELLS)
# In the repair session, clock nets are not held to CLOCK_LAYERS, as the global-route and
# antenna stages hold them; the clock session below holds them. The incremental route of
# run P's first round (2,289 nets, clock layers held) was still in the global router's
# maze routing 54 minutes after its last log line; runs S and O, without the clock
# layers, stopped in the same place, and route 13 traced it to the moved SRAMs' trunk
# nets routed together with the repair's nets (handled below), not to the layers. With
# -allow_congestion on top (run R1) that route passed but left nets detoured (one 470 um
# across got three times its guides and 1.37 pF of load), and the final database read
# -4.339 ns of setup on the test-enable paths and -1.958 ns of hold behind one clock
# gate. Without the clock layers (runs M and N) the swapped clock drivers' leaf nets were
# rerouted mostly on Metal2 and Metal3, which sign-off's clock-pin slew limit counts.
# The routing layers are set before the global router's incremental session opens, and
# fill goes in before the detailed router runs, both as in the antenna round, whose
# router finished. In run K the layers were set only after that session closed and the
# router ran without fill; it stopped in its fourth pass with DRT-0206, 112 clock trunk
# nets, none of them touched by the repair, having lost a piece of their wire. Which of
# the differences caused it is not known.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/$::env(ECO_SOURCE)_$corner.spef
}
# Nets that an earlier round's incremental global route sent far round their pins (see
# detoured_nets) are routed directly before the detailed route below. Until then the
# timer reads their extracted parasitics, detour included: the electrical fixes may size
# their drivers, and repair_design then drops their extracted parasitics. Estimating them
# from the placement instead left the estimator with changes pending, and the next
# repair_design stopped (EST-0104, run U's first try).
set detours {}
foreach row [detoured_nets] {
  lappend detours [lindex $row 0]
  puts [format "detoured net %s: pins %.0f um (half perimeter), guides %.0f um long" {*}$row]
}
puts "detoured nets: [llength $detours]"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "routed: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" \
  $setup $hold $electrical]
# Cells that break the padding rule are legalized again in the repair session. Run T's
# first round placed two SRAM clock buffers without padding, since the padding was set
# before they existed, beside tie cells; its second round then stopped on them.
set misplaced [padding_offenders]
puts "cells that break the padding: [llength $misplaced]"

# repair round
# Only new and resized cells move, and only the nets whose pins changed are rerouted. The
# round has three incremental global routes, each closed before the next opens, and one
# detailed route after them: the moved SRAMs' nets, the clock drivers' swap with clock
# nets held to CLOCK_LAYERS, and the timing repair.
set slow_sinks [slow_clock_sinks $::env(CLOCK_SINK_SLEW_SLOW)]
puts "clock sinks over $::env(CLOCK_SINK_SLEW_SLOW) ns: [llength $slow_sinks]"
set late_srams [rehook_late_srams $::env(SRAM_CLOCK_ECO_LEAD) 0]
set repair [expr {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) \
  || $electrical > 0 || $late_srams > 0 || [llength $detours] || [llength $misplaced]}]
if {$repair || [llength $slow_sinks] > 0} {
  set block [ord::get_db_block]
  remove_fillers
  # Fill goes in before the detailed router runs, as in the antenna round.
  set before [snapshot_cells]
}
if {$repair} {
  global_route -start_incremental
  # An SRAM whose clock no longer leads its capture flops by the specification's 0.1 ns
  # and SRAM_CLOCK_ECO_LEAD - 0.1 ns for its new wire moves to an earlier net. Run L's
  # routed clock put accumulator 0's high word 0.019 ns after its capture flops (slow).
  set moved [rehook_late_srams $::env(SRAM_CLOCK_ECO_LEAD)]
  puts "SRAMs moved to an earlier clock net: $moved"
  # The new SRAM clock buffers get the clock cells' padding before they are legalized.
  pad_clock_cells
  # The moved SRAMs' buffers are legalized and their nets routed globally at once, while
  # they are the only dirty nets. The clock trunk nets that they join carry a
  # non-default rule, and beside the SRAMs the global router can fit them only by
  # dropping the rule net by net (GRT-0273); with the repair's nets dirty as well, each
  # drop reran the maze routing of every dirty net. In run S (and run O) the incremental
  # route of 2,268 nets was still in the maze routing after an hour, while the SRAM nets
  # alone routed in 13 s and the repair's nets without them in 1 s (route 13 probes).
  # The global router dropped the rule of one trunk net that a moved SRAM joins
  # (GRT-0273) and then stopped on the other (GRT-0183, heap underflow in its 3D maze
  # routing) in run AA's first round. So these nets are routed globally without their
  # rule, as GRT-0273 would route them, and get it back for the detailed router.
  set held_rules {}
  if {$moved > 0} {
    legalize_changed $before ${eco}_sram_placement.txt
    set sram_nets [dict values [changed_nets $before]]
    destroy_wires $sram_nets
    set held_rules [hold_net_rules $sram_nets]
    puts "SRAM nets routed globally without their rule: [expr {[llength $held_rules] / 2}]"
  }
  global_route -end_incremental
  restore_net_rules $held_rules
}
# Clock session: the drivers of the slow clock sinks are swapped for the strongest buffer
# in an incremental route of their own, with clock nets held to CLOCK_LAYERS as in the
# global-route and antenna stages. Swapped inside the repair's route, their leaf nets were
# rerouted mostly on Metal2 and Metal3 (runs M and N: 22 clock pins over 150 ps, every one
# on such a net); run P held the clock layers in that route, which did not end, for the
# cause above. This session comes before any detailed route of the round: opened after
# one (run T), the clock layers made the global router reroute the trunk nets whose
# detailed wires leave Metal4 and Metal5, dropping their rule net by net, and it had not
# ended after 12 minutes. The swap also moves clock arrivals, which the repair below
# then sees.
if {[llength $slow_sinks] > 0} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_LAYERS)
  set clock_start [snapshot_cells]
  global_route -start_incremental
  # Nets whose driver is already the strongest buffer are split first, so that the swap
  # below leaves their drivers as they are.
  set split [split_clock_nets $slow_sinks $::env(CLOCK_STRONG_BUF) $eco]
  upsize_clock_drivers $slow_sinks $::env(CLOCK_STRONG_BUF)
  pad_clock_cells
  legalize_changed $clock_start ${eco}_clock_placement.txt
  set touched [changed_nets $clock_start]
  foreach net $split {
    dict set touched [$net getName] $net
  }
  destroy_wires [dict values $touched]
  puts "clock session nets rerouted: [dict size $touched]"
  # Every trunk net is routed globally without its rule here. In run AA's first round
  # this route dropped the rule of 38 trunk nets one at a time (GRT-0273), each drop
  # rerunning the maze routing, and had not ended after 25 minutes. The detailed router
  # routes every trunk net afresh from its guides with the rule given back.
  set held_rules [hold_net_rules [[ord::get_db_block] getNets]]
  puts "trunk nets routed globally without their rule: [expr {[llength $held_rules] / 2}]"
  global_route -end_incremental
  restore_net_rules $held_rules
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {$repair} {
  global_route -start_incremental
  # Cells that break the padding count as new, so that they are legalized and their nets
  # rerouted with the repair's.
  set repair_start [snapshot_cells]
  foreach name $misplaced {
    dict unset repair_start $name
  }
  # The SRAMs' new nets and the swapped clock drivers move clock edges, so slack is read
  # again.
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "after the SRAM and clock-driver changes: setup %.3f ns, hold %.3f ns" $setup $hold]
  # Nets that no stronger driver clears get a buffer at their driver, except the
  # detoured ones, which the direct route below shortens. Run T's rounds gave such nets
  # to repair_design, which changed nothing on them (it sees the extraction of no net
  # that it changes) and left four of them over the slew limit in run U.
  if {$electrical > 0} {
    set weak {}
    foreach name [size_up_drivers [electrical_violator_nets]] {
      if {$name ni $detours} { lappend weak $name }
    }
    if {[llength $weak]} {
      set left [buffer_drivers $weak $::env(ECO_BUFFERS) $eco]
      if {[llength $left]} { puts "nets still over a limit: $left" }
    }
  }
  # The repair aims past zero: the antenna rounds and the trunk nets' fresh routes after
  # it move clock arrivals and loads, and in run M, repaired to 0 ns of setup and 0.05 ns
  # of hold, the final database read -0.008 ns of setup and -0.031 ns of hold (fast).
  if {$setup < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -skip_pin_swap -max_passes 5 -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {$hold < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
  }
  legalize_changed $repair_start ${eco}_placement.txt
  # The repair sizes its new cells before their wires exist (EST-0027: the extracted
  # parasitics cover the old nets only): in run L a hold buffer placed 260 um from its
  # load drove 0.41 pF. Once the new cells stand, every net is estimated from the
  # placement, and the new or changed nets that then break a limit are repaired again.
  estimate_parasitics -placement
  set changed [changed_nets $before]
  set again {}
  foreach name [electrical_violator_nets] {
    if {[dict exists $changed $name]} { lappend again $name }
  }
  puts "changed nets over a limit on placement parasitics: [llength $again]"
  if {[llength $again]} {
    set placed [snapshot_cells]
    set left [size_up_drivers $again]
    if {[llength $left]} {
      repair_design_on $left
    }
    legalize_changed $placed ${eco}_placement_2.txt
  }
  set touched [changed_nets $repair_start]
  destroy_wires [dict values $touched]
  puts "ECO nets rerouted: [dict size $touched]"
  global_route -end_incremental
  check_placement
  # Nets that this round's incremental route, or an earlier one, sent far round their
  # pins are routed directly.
  set detours {}
  foreach row [detoured_nets] {
    lappend detours [lindex $row 0]
  }
  puts "detoured nets routed directly: [llength $detours]"
  if {[llength $detours]} {
    # Clock nets among them keep to CLOCK_LAYERS, as in the clock session.
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(CLOCK_LAYERS)
    route_directly $detours
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach row [detoured_nets] {
      puts [format "still detoured: %s: pins %.0f um, guides %.0f um long" {*}$row]
    }
  }
}
if {$repair || [llength $slow_sinks] > 0} {
  filler_placement $::env(FILL_CELLS)
  refresh_trunk_nets
  detailed_route -output_drc [report_file ${eco}_drc.rpt] -verbose 1 \
    -droute_end_iter [expr {$::env(ECO_ROUTE_ITERATIONS) - 1}]
}
# The antenna rounds follow in a session of their own (flow/eco_antenna.tcl): after the
# direct route of detoured nets the global router holds those nets alone, and the
# antenna repair's first diode then crashed it (GRT addDirtyNet, run U's second try).
save_stage $::env(ECO_ROUTED).odb
