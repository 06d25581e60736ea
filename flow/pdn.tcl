# Power grid: Metal1 rails, Metal5 straps between reserved tracks, TopMetal1 straps as supply pins
source flow/common.tcl
load_stage 2_4_macros.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# A Metal5 strap is 0.84 um wide, centred on track 4k+1 from the core origin, so it fills
# the three free tracks of its window and keeps clear of the reserved tracks on both sides.
# Straps alternate VSS and VDD every 15.12 um (36 tracks).
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width 0.84 -pitch 30.24 -spacing 14.28 -offset 2.10

# The rows in the gap between the accumulator columns are cut off from the rest, so the
# TopMetal1 pattern is phased to put a VSS and a VDD strap 37.8 um apart in the gap's middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[$block findInst u_parity.u_acc0.u_lo.u_macro] getBBox]
set east [[$block findInst u_parity.u_acc0.u_hi.u_macro] getBBox]
set gap_centre [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_offset [expr {fmod($gap_centre - 18.90 - $core_left, 75.60)}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -spacing 35.60 -offset $strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAMs
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4 and meet the Metal5 straps.
set srams [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
define_pdn_grid -macro -name sram_grid -cells $srams -grid_over_pg_pins
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}

pdngen

# rail stacks
# A row is 3.78 um, nine Metal5 tracks, so rail m lies on track 9m and every fourth rail on a
# reserved track. The Via4, Metal5 pad and TopVia1 of each rail stack therefore move to the
# centre of the nearest free window (track 4k+1), and a Metal4 jog joins them to the Via3 below.
set pitch [expr {round($::env(RESERVED_PITCH) * $dbu)}]
set rail_step [expr {round(3.78 * $dbu)}]
set origin [[$block getCoreArea] yMin]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set window_shift {0 1 1 0 2 -1 3 -2}
set moved 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    set jogs {}
    foreach box [$swire getWires] {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($centre - $origin) % $rail_step != 0} continue
      set shift [dict get $window_shift [expr {(($centre - $origin) / $pitch) % 4}]]
      if {$shift == 0} continue
      set offset [expr {$shift * $pitch}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {[$via getBottomLayer] ni [list $metal4 $metal5]} continue
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $via $x [expr {$y + $offset}] [$box getWireShapeType]
        if {[$via getBottomLayer] eq $metal4} {
          lappend jogs [list [$box xMin] [$box xMax] $y [expr {$y + $offset}]]
        }
      } elseif {[$box getTechLayer] eq $metal5 && [$box getDY] < $rail_step / 4} {
        odb::dbSBox_create $swire $metal5 [$box xMin] [expr {[$box yMin] + $offset}] \
          [$box xMax] [expr {[$box yMax] + $offset}] [$box getWireShapeType]
      } else {
        continue
      }
      odb::dbSBox_destroy $box
      incr moved
    }
    set half [expr {round(0.22 * $dbu)}]
    foreach jog $jogs {
      lassign $jog left right from to
      odb::dbSBox_create $swire $metal4 $left [expr {min($from, $to) - $half}] \
        $right [expr {max($from, $to) + $half}] NONE
    }
  }
}
puts "moved $moved shapes of the rail stacks"

# every supply connected
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "$net grid is not connected"
  }
}

save_stage 2_5_pdn.odb
