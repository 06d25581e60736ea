# Views, constraints and checks shared by the flow's stages

proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# Every name in the SDCs must match an object, so the reader's own warnings stop the flow.
# The flow reads its three files, a sign-off mode names its own.
proc read_constraints {{sdcs {}}} {
  if {![llength $sdcs]} {
    set sdcs [list $::env(SDC_FILE) $::env(SCAN_SDC_FILE) $::env(TEST_SDC_FILE)]
  }
  foreach sdc $sdcs {
    tee -variable messages [list read_sdc $sdc]
    set misses [regexp -all -inline -line {^.*not found.*$} $messages]
    if {[llength $misses]} {
      error "[file tail $sdc] names objects that do not exist:\n[join $misses \n]"
    }
  }
  source $::env(KIT_DIR)/setRC.tcl
}

# Stages after the clock tree read the constraints with the tree marked as built, so
# that port budgets count from the registers' mean clock arrival.
proc load_stage {odb {tree_built 0}} {
  read_libraries
  read_db $::env(FLOW_BUILD)/$odb
  set ::clock_tree_built $tree_built
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {odb} {
  write_db $::env(FLOW_BUILD)/$odb
}

# Scan flops and cells with four or more inputs keep one free site on each side, under
# the fab's pin-density rule. The rule is set by master, so resized and new cells keep it.
proc pad_wide_cells {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          incr inputs
        }
      }
      if {$inputs >= $::env(PAD_MIN_INPUTS) || [string match sg13g2_sdf* [$master getName]]} {
        lappend padded [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)
  pad_clock_cells
  return $padded
}

# Clock gates and the buffers that drive clock nets keep CLOCK_PAD_SITES free sites on
# each side. Each gated tree's root buffer stands beside its gate, and the gates of one
# unit sit together near their enable logic, so without room around them these cells
# pile up; the detailed router's last violations stood in those piles. The padding is
# set by instance, so the clock-tree stage calls this again once its buffers exist.
proc pad_clock_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*lgcp* $master]} {
      if {![string match sg13g2_buf_* $master]} continue
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    }
    dpl::set_padding_inst $inst $::env(CLOCK_PAD_SITES) $::env(CLOCK_PAD_SITES)
    incr count
  }
  puts "clock cells padded: $count"
}

proc report_file {name} {
  return $::env(FLOW_BUILD)/reports/$name
}

# reserved tracks
# The detailed router keeps every Metal5 shape at the kit's spacing from a minimum-width
# wire on each reserved track, because such a wire stands there as an obstruction while
# it routes. The global router leaves them out, since the track grid already omits them.
proc reserve_tracks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $::env(RESERVED_LAYER)]
  set half [expr {[$layer getWidth] / 2}]
  set pitch [expr {round($::env(RESERVED_PITCH) * $dbu)}]
  set step [expr {$pitch * $::env(RESERVED_EVERY)}]
  set die [$block getDieArea]
  set count 0
  for {set y [expr {[[$block getCoreArea] yMin] + $::env(RESERVED_INDEX) * $pitch}]} {$y < [$die yMax]} {incr y $step} {
    odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
    incr count
  }
  set origin [[$block getCoreArea] yMin]
  for {set y [expr {$origin - ($::env(RESERVED_EVERY) - $::env(RESERVED_INDEX)) * $pitch}]} {$y > [$die yMin]} {incr y -$step} {
    odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
    incr count
  }
  puts "reserved $count $::env(RESERVED_LAYER) tracks"
}

proc release_tracks {} {
  set layer [[ord::get_db_tech] findLayer $::env(RESERVED_LAYER)]
  set count 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  puts "released $count $::env(RESERVED_LAYER) tracks"
}

proc report_slack {file} {
  set report [open [report_file $file] w]
  puts $report [format "setup slow  WNS %8.3f ns  TNS %10.3f ns" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
  puts $report [format "hold  fast  WNS %8.3f ns  TNS %10.3f ns" [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
  puts $report [format "hold  slow  WNS %8.3f ns  TNS %10.3f ns" [sta::worst_slack -min -corner slow] [sta::total_negative_slack -min -corner slow]]
  close $report
}
