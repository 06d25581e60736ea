# Detailed route with the trunk rule and the reserved Metal5 tracks held free
source flow/common.tcl
load_stage 5_1_grt.odb 1
pad_wide_cells
set_dont_use $::env(DONT_USE_CELLS)

# trunk rule
# Every clock net that drives a clock buffer or a clock gate is a trunk net, and runs at
# twice the width and spacing on Metal4 and Metal5. Its global route already keeps to
# those layers. The rule goes on only now, because the global router gives up such
# rules net by net wherever it finds congestion, and reroutes after each.
create_ndr -name clock_trunk \
  -width {Metal4 0.40 Metal5 0.40} \
  -spacing {Metal4 0.42 Metal5 0.42}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp* $master]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
      break
    }
  }
}
puts "trunk nets: $trunks"

# The reserved tracks stand as obstructions, so the router keeps every Metal5 shape at
# the kit's spacing from a minimum wire on each of them. On Metal5 that leaves a trunk
# only the middle track of each window of three.
reserve_tracks

# SRAM Metal4
# The SRAMs' own Metal4 obstructions cover about half of each macro, and the gaps hold
# their upright supply pins and the grid's vias. The global router already treats the
# whole macro as blocked there, but the detailed router jogged into the gaps and shorted
# to the supply pins (2,700 of the violations after the second pass of the first route).
# An obstruction over each macro keeps it out until the final stage takes it away.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)
# The router runs until it is clean or has made ROUTE_ITERATIONS passes (its own limit is
# 64), counting its last pass from zero. Every pass's violation count goes to a report,
# and every pass writes its markers (route_drc.rpt-N.rpt), so that a run stopped before
# it converges still shows where its violations stand.
detailed_route -output_drc [report_file route_drc.rpt] -verbose 1 \
  -droute_end_iter [expr {$::env(ROUTE_ITERATIONS) - 1}] -drc_report_iter_step 1

# The routed database is saved before the antenna round, which runs as a stage of its own
# (flow/route_antenna.tcl), so that a failed round costs no detailed route.
save_stage 5_2_drt.odb
