# Steps of the ECO stage alone, on a routed database: removing wires, finding and
# rerouting detoured nets, and reading the placement check's padding misses. The steps
# that the antenna stage shares are in route_rounds.tcl.

# The detailed wires of the given nets are removed, so that the detailed router routes
# them again from their guides.
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Signal nets (no non-default rule) whose global-route guides reach far beyond their pins:
# the guides' bounding box, as a half perimeter, exceeds twice the pins' by over
# DETOUR_SLACK um. Pins count by their own shapes, not their cells': with an SRAM's
# outline, run U missed a hold buffer's net of 0.18 pF to an SRAM input 94 um away.
# The incremental global route of run T's first ECO round left fifteen
# new such nets, some with guides across 700 by 900 um for pins about 100 um apart
# (net33535: 3,423 um of wire and 0.68 pF on a hold delay cell), because it routes the
# changed nets round the crowding that the routed nets' usage leaves; the timing repair
# had sized them on placement estimates.
proc detoured_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
    if {[$net getSigType] ni {SIGNAL}} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    set px {}; set py {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend px [$box xMin] [$box xMax]
      lappend py [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend px [$box xMin] [$box xMax]
          lappend py [$box yMin] [$box yMax]
        }
      }
    }
    set gx {}; set gy {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend gx [$box xMin] [$box xMax]
      lappend gy [$box yMin] [$box yMax]
    }
    set px [lsort -integer $px]; set py [lsort -integer $py]
    set gx [lsort -integer $gx]; set gy [lsort -integer $gy]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pins [expr {double([lindex $px end] - [lindex $px 0] + [lindex $py end] - [lindex $py 0]) / $dbu}]
    set reach [expr {double([lindex $gx end] - [lindex $gx 0] + [lindex $gy end] - [lindex $gy 0]) / $dbu}]
    if {$reach > 2 * $pins + $::env(DETOUR_SLACK)} {
      lappend found [list [$net getName] $pins $reach]
    }
  }
  return $found
}

# The named nets lose their wires and get guides from a global route of their own,
# which sees no other net's usage and so takes the direct way; the detailed router then
# fits them among the routed nets. Other nets keep their guides.
proc route_directly {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_directly: no net $name" }
    destroy_wires [list $net]
    grt::add_net_to_route $net
  }
  global_route -verbose
}

# Cells that the placement check names under its padding rule, read from its report; a
# report line that is not an instance name stops the stage.
proc padding_offenders {} {
  set failed [catch {tee -variable text [list check_placement -verbose]} message]
  if {!$failed} { return {} }
  set block [ord::get_db_block]
  set names {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {DPL-[0-9]+\] (.*) check failed} $line - section]} continue
    if {[string match {\[*} $line] || [string trim $line] eq ""} continue
    set name [string trim $line]
    if {$section ne "Padding"} {
      error "placement check failed on $section: $name"
    }
    if {[$block findInst $name] eq "NULL"} { error "placement check: no instance $name" }
    lappend names $name
  }
  if {![llength $names]} { error "placement check failed: $message" }
  return $names
}

# Each named net gets a buffer at its driver, which then drives only the buffer: the
# weakest of MASTERS that clears the net's slew and capacitance limits, or the
# strongest. For nets whose driver has no stronger cell of its family (sg13g2_nand4_1
# and sg13g2_o21ai_1 driving 370 to 500 um, up to 2.97 ns of slew in run U), where
# repair_design, which sees the extraction of no net that it changes, left them as they
# were. Returns the nets still over a limit.
proc buffer_drivers {names masters tag} {
  set block [ord::get_db_block]
  set left {}
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      puts "net $name: no driver to buffer"
      lappend left $name
      continue
    }
    incr count
    set inner [odb::dbNet_create $block ${tag}_bufnet_$count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] \
      ${tag}_buf_$count]
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $driver disconnect
    $driver connect $inner
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL}} continue
      if {[$mterm getIoType] eq "INPUT"} { $iterm connect $inner }
      if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $net }
    }
    set cleared 0
    foreach master $masters {
      replace_cell [get_cells [$buffer getName]] $master
      if {![net_violates $name] && ![net_violates [$inner getName]]} {
        set cleared 1
        break
      }
    }
    puts "net $name: [$buffer getName] $master at the driver [[$driver getInst] getName]\
      [expr {$cleared ? "" : "(still over a limit)"}]"
    if {!$cleared} { lappend left $name }
  }
  return $left
}
