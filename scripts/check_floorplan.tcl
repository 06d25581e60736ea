# Holds the placed design and the flow settings to the floorplan and scan targets
source flow/common.tcl

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_BUILD)/3_3_place.odb"}]
read_libraries
read_db $odb
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set passes 0

proc verdict {name ok {detail ""}} {
  if {$ok} {
    incr ::passes
    puts "PASS $name $detail"
  } else {
    incr ::failures
    puts "FAIL $name $detail"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# flow settings
verdict settings/utilization [expr {$::env(CORE_UTILIZATION) == 52}] "CORE_UTILIZATION $::env(CORE_UTILIZATION)"
verdict settings/aspect [expr {$::env(CORE_ASPECT_RATIO) == 1.6}] "CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO)"
verdict settings/top_layer [expr {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
verdict settings/bottom_layer [expr {$::env(MIN_ROUTING_LAYER) in {Metal1 Metal2}}] "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER)"
verdict settings/reserved [expr {$::env(RESERVED_LAYER) eq "Metal5" && $::env(RESERVED_PITCH) == 0.42 \
  && $::env(RESERVED_EVERY) == 4 && $::env(RESERVED_INDEX) == 3}] "one Metal5 track in four, index 3"
verdict settings/padding [expr {$::env(PAD_SITES) == 1 && $::env(PAD_MIN_INPUTS) == 4}] \
  "$::env(PAD_SITES) site, cells of $::env(PAD_MIN_INPUTS) inputs and more"
verdict settings/chains [expr {$::env(SCAN_CHAINS_CORE) == 7 && $::env(SCAN_CHAINS_HCLK) == 1}] \
  "$::env(SCAN_CHAINS_CORE) on clk_core, $::env(SCAN_CHAINS_HCLK) on hclk"

# outline and utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline/core_aspect [expr {abs($aspect - 1.6) <= 0.01}] [format "%.2f x %.2f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]
set die [$block getDieArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline/die_aspect [expr {abs($die_aspect - 1.6) <= 0.01}] \
  [format "%.2f x %.2f um, %.3f:1, %.0f um2" [um [$die dx]] [um [$die dy]] $die_aspect [expr {[um [$die dx]] * [um [$die dy]]}]]
set start_cells [[odb::dbDoubleProperty_find $block start_cell_area] getValue]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![[$inst getMaster] isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start [expr {100.0 * ($start_cells + $macro_area) / $core_area}]
verdict outline/start_utilization [expr {abs($start - 52.0) <= 0.5}] [format "%.2f%% from %.0f um2 of synthesized cells and %.0f um2 of macros" $start $start_cells $macro_area]
puts [format "INFO placed utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macros/count [expr {[llength $macros] == 8}] "[llength $macros] macros"
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [box_of [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  verdict macros/orientation/$name [expr {[$inst getOrient] eq "R0"}] [$inst getOrient]
  verdict macros/fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  verdict macros/inside/$name [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}]
  verdict macros/grid/$name [expr {($x0 - [$core xMin]) % round(0.48 * $dbu) == 0 && ($y0 - [$core yMin]) % round(3.78 * $dbu) == 0}] \
    [format "at %.2f %.2f um" [um $x0] [um $y0]]

  # Every signal pin lies on the macro's south edge.
  set off_edge 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[[$iterm getBBox] yMin] != $y0} {
      incr off_edge
    }
  }
  verdict macros/pins_south/$name [expr {$off_edge == 0}] "$off_edge signal pins off the south edge"

  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_of [$other getBBox]]]} {
      verdict macros/overlap/$name 0 [$other getName]
    }
  }
  set halo [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
  set intruders 0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [overlaps $halo [box_of [$cell getBBox]]]} {
      incr intruders
    }
  }
  verdict macros/keepout/$name [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_KEEPOUT) um"
}

# accumulator rows, top row first, and the map and table at the north ends of the corridors
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [box_of [$inst getBBox]]
    }
  }
  error "no macro $pattern"
}
set row_bottom [$core yMax]
for {set row 2} {$row >= 0} {incr row -1} {
  lassign [macro_box u_parity.u_acc${row}.u_lo.*] lo_x0 lo_y0 lo_x1 lo_y1
  lassign [macro_box u_parity.u_acc${row}.u_hi.*] hi_x0 hi_y0 hi_x1 hi_y1
  set gap [um [expr {$hi_x0 - $lo_x1}]]
  set above [um [expr {$row_bottom - $lo_y1}]]
  set limit [expr {$row == 2 ? 3.78 : $::env(ROW_CHANNEL) + 4}]
  verdict arrangement/acc$row [expr {$lo_y0 == $hi_y0 && abs($gap - $::env(COLUMN_GAP)) <= 1.0 \
    && $above < $limit && ($row == 2 || $above >= $::env(ROW_CHANNEL) - 4)}] \
    [format "column gap %.2f um, %.2f um below the row or core edge above" $gap $above]
  set row_bottom $lo_y0
}
set array_west $lo_x0
set array_east $hi_x1

# The map leaves the register port's pocket and its own keep-out under the core's top edge.
set pocket [expr {$::env(MACRO_KEEPOUT) + $::env(REGISTER_POCKET)}]
foreach {name side reserved} [list u_reloc.u_bad_block_map.* west $pocket u_reloc.u_member_table.* east 0] {
  lassign [macro_box $name] x0 y0 x1 y1
  set beside [expr {$side eq "west" ? $x1 < $array_west : $x0 > $array_east}]
  set below [expr {[um [$core yMax]] - [um $y1] - $reserved}]
  verdict arrangement/corridor_north/[lindex [split $name .] 1] [expr {$beside && $below > -0.005 && $below < 3.78}] \
    [format "at %.2f, %.2f um, %s of the array, top %.2f um under the core's top (%.2f um reserved)" \
      [um $x0] [um $y0] $side [expr {$below + $reserved}] $reserved]
}

# pins
proc channel {index} {
  return [list cmd${index}_data cmd${index}_valid cmd${index}_ready sts${index}_data sts${index}_valid sts${index}_ready]
}
set south [concat [channel 0] [channel 1] [channel 2] [channel 3] \
  wr_data wr_last wr_valid wr_ready par_data par_tag par_last par_valid par_ready \
  axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arvalid axi_arready \
  axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready \
  rb_data rb_tag rb_last rb_valid rb_ready \
  [channel 4] [channel 5] [channel 6] [channel 7]]
set north {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hrdata ahb_hreadyout ahb_hresp irq clk_core hclk rst_core_n hresetn scan_en test_mode scan_in scan_out}
set die [$block getDieArea]
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base index
  set box [$bterm getBBox]
  set side [expr {[$box yMin] == [$die yMin] ? "south" : ([$box yMax] == [$die yMax] ? "north" : "other")}]
  dict lappend pins $base [list [expr {$index eq "" ? -1 : $index}] [expr {([$box xMin] + [$box xMax]) / 2}] $side [$bterm getName]]
}
verdict pins/all_listed [expr {[lsort [dict keys $pins]] eq [lsort [concat $south $north]]}] "[dict size $pins] port names"
foreach {edge names} [list south $south north $north] {
  set wrong {}
  foreach name $names {
    if {![dict exists $pins $name]} continue
    foreach bit [dict get $pins $name] {
      if {[lindex $bit 2] ne $edge} {
        lappend wrong [lindex $bit 3]
      }
    }
  }
  verdict pins/side/$edge [expr {![llength $wrong]}] "[llength $wrong] off the $edge edge [lrange $wrong 0 4]"
}
set previous -1
set misplaced {}
foreach name $south {
  if {![dict exists $pins $name]} continue
  foreach bit [lsort -integer -index 0 [dict get $pins $name]] {
    if {[lindex $bit 1] <= $previous} {
      lappend misplaced [lindex $bit 3]
    }
    set previous [lindex $bit 1]
  }
}
verdict pins/south_order [expr {![llength $misplaced]}] "[llength $misplaced] out of order, west to east [lrange $misplaced 0 4]"

# padding
# A padded cell has a free site on each side within its row.
set padded [pad_wide_cells]
set site [expr {round(0.48 * $dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  dict lappend rows $y0 [list $x0 $x1 [expr {[[$inst getMaster] getName] in $padded}] [$inst getName]]
}
set crowded {}
set checked 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] x0 x1 wide name
    if {!$wide} continue
    incr checked
    if {$index > 0 && $x0 - [lindex $cells [expr {$index - 1}] 1] < $site} {
      lappend crowded $name
    } elseif {$index < [llength $cells] - 1 && [lindex $cells [expr {$index + 1}] 0] - $x1 < $site} {
      lappend crowded $name
    }
  }
}
verdict padding/placed [expr {$checked > 0 && ![llength $crowded]}] "[llength $crowded] of $checked padded cells without a free site [lrange $crowded 0 4]"

# routing layers
set top_metal2 [$tech findLayer TopMetal2]
set on_top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {$top_metal2 in [list [$via getTopLayer] [$via getBottomLayer]]} {
          incr on_top
        }
      } elseif {[$box getTechLayer] eq $top_metal2} {
        incr on_top
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} {
        incr on_top
      }
    }
  }
}
verdict layers/top_metal2_empty [expr {$on_top == 0}] "$on_top shapes on TopMetal2"

# reserved tracks
# A reserved band is a minimum Metal5 wire (0.20 um) on the track with its spacing (0.21 um)
# each side. No Metal5 shape, Via4 or TopVia1 of any net may reach into it.
set pitch [expr {round($::env(RESERVED_PITCH) * $dbu)}]
set every $::env(RESERVED_EVERY)
set origin [$core yMin]
set band [expr {round(0.31 * $dbu)}]
set watched [lmap name {Metal5 Via4 TopVia1} {$tech findLayer $name}]
proc reserved_hit {y0 y1} {
  upvar pitch pitch every every origin origin band band
  set first [expr {int(floor(double($y0 - $band - $origin) / $pitch))}]
  for {set track $first} {$origin + $track * $pitch - $band < $y1} {incr track} {
    if {($track % $every + $every) % $every != $::env(RESERVED_INDEX)} continue
    set centre [expr {$origin + $track * $pitch}]
    if {$y0 < $centre + $band && $y1 > $centre - $band} {
      return 1
    }
  }
  return 0
}
set hits {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        lassign [$box getViaXY] vx vy
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ni $watched} continue
          if {[reserved_hit [expr {$vy + [$shape yMin]}] [expr {$vy + [$shape yMax]}]]} {
            lappend hits "[$net getName] [[$shape getTechLayer] getName] via at [um $vx] [um $vy]"
          }
        }
      } elseif {[$box getTechLayer] in $watched && [reserved_hit [$box yMin] [$box yMax]]} {
        lappend hits "[$net getName] [[$box getTechLayer] getName] at [um [$box xMin]] [um [$box yMin]]"
      }
    }
  }
}
verdict reserved/supply_shapes [expr {![llength $hits]}] "[llength $hits] shapes on reserved tracks [lrange $hits 0 2]"

set metal5 [$tech findLayer Metal5]
set grid [$block findTrackGrid $metal5]
set on_reserved 0
foreach y [$grid getGridY] {
  if {(($y - $origin) / $pitch % $every + $every) % $every == $::env(RESERVED_INDEX)} {
    incr on_reserved
  }
}
verdict reserved/track_grid [expr {$on_reserved == 0}] "$on_reserved Metal5 routing tracks on reserved positions"

# scan chains
# Each chain runs from scan_in[i] through SCD and Q (and any repair buffers) to scan_out[i].
set domain [dict create]
foreach clock {clk_core hclk} {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    dict set domain [sta::sta_to_db_inst $cell] $clock
  }
}
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_next [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc from_port {net port} {
  while {$net ne [$port getNet]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
proc reaches_port {net port} {
  if {[$port getNet] eq $net} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}
set stitched [dict create]
for {set index 0} {$index < 8} {incr index} {
  set clock [expr {$index < 7 ? "clk_core" : "hclk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set problems {}
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    if {[dict exists $stitched $inst]} {
      lappend problems "[$inst getName] stitched twice"
      break
    }
    dict set stitched $inst $index
    lappend chain $inst
    if {![dict exists $domain $inst] || [dict get $domain $inst] ne $clock} {
      lappend problems "[$inst getName] not on $clock"
    }
    if {![from_port [[$inst findITerm SCE] getNet] [$block findBTerm scan_en]]} {
      lappend problems "[$inst getName] SCE not on scan_en"
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {![llength $chain] || ![reaches_port $net [$block findBTerm "scan_out\[$index\]"]]} {
    lappend problems "does not reach scan_out\[$index\]"
  }

  # The last flop must not be a synchronizer's first stage.
  if {[llength $chain]} {
    set last [lindex $chain end]
    set driver [[[$last findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set source [$driver getInst]
      set foreign [expr {[dict exists $domain $source] && [dict get $domain $source] ne $clock}]
      set tied [string match sg13g2_tiehi [[$source getMaster] getName]]
      set feeds_stage 0
      foreach load [[[$last findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [dict exists $domain [$load getInst]]} {
          set feeds_stage 1
        }
      }
      if {($foreign || $tied) && $feeds_stage} {
        lappend problems "ends on synchronizer first stage [$last getName]"
      }
    }
  }
  verdict scan/chain$index [expr {![llength $problems]}] "[llength $chain] flops on $clock [lrange $problems 0 2]"
}
set loose 0
dict for {inst clock} $domain {
  if {![[$inst getMaster] isBlock] && ![dict exists $stitched $inst]} {
    incr loose
  }
}
verdict scan/all_flops [expr {$loose == 0}] "$loose flops on no chain"

puts "check_floorplan: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
