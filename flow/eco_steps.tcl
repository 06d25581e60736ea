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
# DETOUR_SLACK um. The incremental global route of run T's first ECO round left fifteen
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
      set box [[$iterm getInst] getBBox]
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
