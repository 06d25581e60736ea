# Steps shared by the stages that change a routed database: the antenna rounds after the
# detailed route and the ECO stage

# Clock trunk nets are routed afresh from their guides. An incremental route that redoes
# part of a trunk net's existing wire wrote it back with pieces missing: after run K's
# antenna round the router found 112 trunk nets broken and sign-off 154 clock nets open
# (sramclk_6_net lost 33 um of Metal5), while a router run on the detailed route's own
# database found every net whole.
proc refresh_trunk_nets {} {
  set refreshed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr refreshed
    }
  }
  puts "trunk nets routed afresh: $refreshed"
}

# Names of the nets whose driver or loads break the slew or capacitance limit at either
# corner, read from the timer's violator report. A line of that report that names a
# violation but does not parse stops the stage.
proc electrical_violator_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach corner {slow fast} {
    tee -quiet -variable text \
      [list report_check_types -max_slew -max_capacitance -violators -no_line_splits -corner $corner]
    foreach line [split $text \n] {
      if {![string match *VIOLATED* $line]} continue
      if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line - name]} {
        error "unparsed violator line: $line"
      }
      set slash [string last / $name]
      if {$slash < 0} {
        set net [[$block findBTerm $name] getNet]
      } else {
        # The timer prints names without the database's escapes before brackets.
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} { error "violator $name: no such instance" }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      }
      if {$net eq "NULL"} { error "violator $name: no net" }
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# The drivers of the named nets are swapped for the next stronger cell of their family
# (sg13g2_buf_1, _2, _4 ...), the weakest that clears the net's slew and capacitance
# limits. A net keeps its wire and its extracted parasitics, so the timer's answer for it
# stays exact; repair_design, which splits nets by buffering, leaves the split net with
# its old parasitics and the new one with none, and it also buffers every net over the
# library's fanout limit of 8, which sign-off does not count (in run L its 62 fanout
# buffers made 147 slew and 3 capacitance violations and the setup miss). Nets that no
# swap clears are returned.
proc size_up_drivers {names} {
  set block [ord::get_db_block]
  set left {}
  foreach name $names {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(.*)_([0-9]+)$} [[$driver getMaster] getName] - base drive]} {
      puts "net $name: no driver to size"
      lappend left $name
      continue
    }
    set stronger {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" [$master getName] - d] && $d > $drive
            && [$master getName] ni $::env(DONT_USE_CELLS)} {
          lappend stronger [list $d [$master getName]]
        }
      }
    }
    set cleared 0
    set original [[$driver getMaster] getName]
    foreach candidate [lsort -integer -index 0 $stronger] {
      replace_cell [get_cells [$driver getName]] [lindex $candidate 1]
      if {![net_violates $name]} {
        puts "net $name: [$driver getName] $original -> [lindex $candidate 1]"
        set cleared 1
        break
      }
    }
    if {!$cleared} {
      replace_cell [get_cells [$driver getName]] $original
      puts "net $name: no stronger $base clears it"
      lappend left $name
    }
  }
  return $left
}

proc net_violates {name} {
  foreach corner {slow fast} {
    tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -violators \
      -no_line_splits -corner $corner -net [get_nets $name]]
    if {[string match *VIOLATED* $text]} { return 1 }
  }
  return 0
}

# repair_design on the named nets alone: every other signal net is marked do-not-touch
# while it runs, so that it neither buffers for fanout nor touches nets it was not asked to.
proc repair_design_on {names} {
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach name $names { dict set wanted $name 1 }
  set held {}
  foreach net [$block getNets] {
    if {[dict exists $wanted [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "repair_design on [llength $names] nets, [llength $held] held"
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Register, clock-gate and SRAM clock pins (the clock network's sinks, not its buffers)
# whose slew exceeds the limit at either loaded corner
proc slow_clock_sinks {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [$pin is_driver]} continue
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_buf_* $ref] || [string match sg13g2_inv_* $ref]
        || [string match sg13g2_antenna* $ref]} continue
    if {[get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# The buffers that drive those sinks are swapped for the strongest buffer. Sign-off
# judges clock pins at the typical corner (150 ps), which this flow does not load; on run
# L's final database a clock pin read 0.2665 ns slow and 0.1936 ns typical, so 150 ps
# typical is about 0.206 ns slow, and the limit leaves some room below that. A driver
# that is not a buffer, or already the strongest, is listed and left.
proc upsize_clock_drivers {sinks master} {
  set drivers [dict create]
  foreach pin $sinks {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name $driver] [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set swapped 0
  dict for {pin inst} $drivers {
    set ref [get_property [get_cells $inst] ref_name]
    if {![string match sg13g2_buf_* $ref] || $ref eq $master} {
      puts "clock driver $pin ($ref) not swapped"
      continue
    }
    replace_cell [get_cells $inst] $master
    incr swapped
  }
  puts "clock drivers swapped to $master: $swapped"
}

# Cells that existed before a repair with their master unchanged are locked, so that the
# detailed placer moves only new and resized cells; it searches up to 1,000 um across and
# 400 um up and down (on an earlier floorplan, 50 of 787 hold buffers found no site within
# its default search). A cell that finds no site is listed with its position and the
# stage stops. The placer's report goes to the named file.
proc legalize_changed {before report_name} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]
        && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {tee -variable placer_log \
    [list detailed_placement -max_displacement {1000 400}]} message]
  set report [open [report_file $report_name] w]
  puts $report $placer_log
  close $report
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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
}

proc snapshot_cells {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Signal nets with a pin on a cell that is new, resized or moved since the snapshot
proc changed_nets {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# One antenna round on a routed database: diodes where the rule breaks, legalized alone
# with the padding in force (every other cell locked), the nets of moved diodes and the
# trunk nets routed again. Returns the violations that remain.
proc antenna_round {tag iterations} {
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  # The repair places its diodes beside the gates and routes them, without the padding.
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 10
  set diodes {}
  set origin [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend diodes $inst
      dict set origin [$inst getName] [$inst getLocation]
    }
  }
  puts "$tag: diodes inserted: [llength $diodes]"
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
  puts "$tag: diodes moved by legalization: $moved"
  global_route -end_incremental
  check_placement
  filler_placement $::env(FILL_CELLS)
  check_placement
  refresh_trunk_nets
  detailed_route -output_drc [report_file ${tag}_drc.rpt] -verbose 1 \
    -droute_end_iter [expr {$iterations - 1}]
  set violations [check_antennas -report_file [report_file ${tag}.rpt]]
  puts "$tag: antenna violations after the round: $violations"
  return $violations
}
