# Steps of the ECO stage alone, on a routed database: removing wires, finding and
# rerouting detoured nets, reading the placement check's padding misses, buffering weak
# drivers and splitting clock nets. The steps that the antenna stage shares are in
# route_rounds.tcl.

# The detailed wires of the given nets are removed, so that the detailed router routes
# them again from their guides.
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The non-default rules of the named nets are taken off for a global route and given back
# after it, as net and rule pairs.
proc hold_net_rules {nets} {
  set held {}
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend held $net $rule
      $net setNonDefaultRule NULL
    }
  }
  return $held
}

proc restore_net_rules {held} {
  foreach {net rule} $held {
    $net setNonDefaultRule $rule
  }
}

# Nets without a non-default rule, signal and clock, whose global-route guides are far
# longer than their pins need: the global-route cells that the guides cover (on any
# layer, each counted once) times the cell size exceed twice the pins' half perimeter by
# over DETOUR_SLACK um. Pins count by their own shapes, not their cells': with an SRAM's
# outline, run U missed a hold buffer's net of 0.18 pF to an SRAM input 94 um away.
# The incremental global route of run T's first ECO round left fifteen new such nets,
# some with guides across 700 by 900 um for pins about 100 um apart (net33535: 3,423 um
# of wire and 0.68 pF on a hold delay cell), because it routes the changed nets round the
# crowding that the routed nets' usage leaves; the timing repair had sized them on
# placement estimates. The guides' length, not their span, is measured, and clock nets
# are included, since run W's worst clock pins were on a leaf net whose guides spanned
# 1,008 um against 594 um of pins (under the span test) but covered 2,030 um, with
# 2.05 mm of wire for six flops (probe on run W's final database: 14 nets over the
# limit by this measure, that leaf net the second longest).
proc detoured_nets {} {
  set found {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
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
    set px [lsort -integer $px]; set py [lsort -integer $py]
    set pins [expr {double([lindex $px end] - [lindex $px 0] + [lindex $py end] - [lindex $py 0]) / $dbu}]
    # The global-route cell is the smallest side of any guide.
    set size 0
    foreach guide $guides {
      set box [$guide getBox]
      set side [expr {min([$box dx], [$box dy])}]
      if {$size == 0 || $side < $size} { set size $side }
    }
    set cells [dict create]
    foreach guide $guides {
      set box [$guide getBox]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $size} {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $size} {
          dict set cells $x,$y 1
        }
      }
    }
    set length [expr {double([dict size $cells] * $size) / $dbu}]
    if {$length > 2 * $pins + $::env(DETOUR_SLACK)} {
      lappend found [list [$net getName] $pins $length]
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

# Clock nets with a slow sink whose driver is already the strongest buffer are split.
# Their antenna diodes are removed first, since the nets are routed again and the antenna
# rounds judge the new wires. A leaf net's sinks fall in two groups by position (two-means
# from the ends of the longer axis); the group farther from the driver goes to a copy of
# the driver, fed from the driver's input net and placed at that group's centre, so that
# its sinks keep their depth in the tree. Where the input net already has
# CTS_CLUSTER_SIZE loads, the new buffer is fed from the split net instead. A slow flop
# on a net that also drives buffers (a branch net) gets a buffer of its own, of the
# leaves' master (CTS_ROOT_BUF), beside it, which puts it at its neighbours' depth. In
# run W, with these nets left as they were, five of the eight clock pins over 150 ps
# (typical) were on such nets: a branch net's flop 590 um from its buffer, and leaf nets
# with sinks up to 600 um apart. Returns the nets that lost loads, whose wires the
# caller removes.
proc split_clock_nets {sinks master tag} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin $sinks {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} continue
    dict lappend nets [$net getName] $iterm
  }
  set split {}
  set count 0
  dict for {name slow} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    set input [[$driver_inst findITerm A] getNet]
    set removed 0
    foreach iterm [clock_loads $net] {
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
      }
    }
    set loads [clock_loads $net]
    set branch 0
    foreach iterm $loads {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set branch 1 }
    }
    if {$branch} {
      foreach iterm $slow {
        incr count
        set buffer [split_buffer $block $::env(CTS_ROOT_BUF) ${tag}_clksplit_$count \
          [pin_centre [list $iterm]] $net [list $iterm]]
        puts "clock net $name (branch): [$buffer getName] ($::env(CTS_ROOT_BUF)) beside\
          [[$iterm getInst] getName]; $removed diodes removed"
      }
      lappend split $net
      continue
    }
    lassign [two_groups $loads] near far
    set d [pin_centre [list $driver]]
    if {[centre_distance $d [pin_centre $far]] < [centre_distance $d [pin_centre $near]]} {
      lassign [list $far $near] near far
    }
    if {![llength $far]} {
      puts "clock net $name: one group only, not split; $removed diodes removed"
      lappend split $net
      continue
    }
    set source $input
    if {$input eq "NULL" || [llength [clock_loads $input]] >= $::env(CTS_CLUSTER_SIZE)} {
      set source $net
    }
    incr count
    set buffer [split_buffer $block [[$driver_inst getMaster] getName] ${tag}_clksplit_$count \
      [pin_centre $far] $source $far]
    puts "clock net $name: [llength $far] of [llength $loads] sinks to [$buffer getName]\
      fed from [expr {$source eq $net ? "the split net" : "the driver's input"}];\
      $removed diodes removed"
    lappend split $net
  }
  return $split
}

# A buffer of MASTER at CENTRE, fed from SOURCE, that drives LOADS on a new clock net
proc split_buffer {block master name centre source loads} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$centre
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm X] connect $output
  return $buffer
}

proc pin_centre {iterms} {
  set sx 0; set sy 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc centre_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Two groups of pins by two-means on their cells' centres, started from the two pins
# farthest apart along the longer axis
proc two_groups {iterms} {
  if {[llength $iterms] < 2} { return [list $iterms {}] }
  set points {}
  foreach iterm $iterms { lappend points [pin_centre [list $iterm]] }
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set order [lsort -integer -indices [lmap p $points {lindex $p $axis}]]
  set ca [lindex $points [lindex $order 0]]
  set cb [lindex $points [lindex $order end]]
  for {set round 0} {$round < 20} {incr round} {
    set a {}; set b {}; set pa {}; set pb {}
    foreach iterm $iterms point $points {
      if {[centre_distance $point $ca] <= [centre_distance $point $cb]} {
        lappend a $iterm; lappend pa $point
      } else {
        lappend b $iterm; lappend pb $point
      }
    }
    if {![llength $b]} break
    set na [pin_centre $a]; set nb [pin_centre $b]
    if {$na eq $ca && $nb eq $cb} break
    set ca $na; set cb $nb
  }
  return [list $a $b]
}
