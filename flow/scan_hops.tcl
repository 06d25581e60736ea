# Scan hops across macros, shared by the stitch and its test case

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# hops across a macro
# A hop whose straight line crosses a macro is routed over or round it. If the flop that
# starts it also drives a macro pin, the hop's branch joins that pin's net, and hold repair
# may then put buffers above the macro on a functional net. Such a hop therefore starts at
# the nearest flop before it in the chain that drives no macro pin, which moves one unit.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# whether the segment between two points meets a box (Liang and Barsky)
proc meets_box {x0 y0 x1 y1 box} {
  lassign $box left bottom right top
  set low 0.0
  set high 1.0
  foreach {p q} [list [expr {$x0 - $x1}] [expr {$x0 - $left}] [expr {$x1 - $x0}] [expr {$right - $x0}] \
                      [expr {$y0 - $y1}] [expr {$y0 - $bottom}] [expr {$y1 - $y0}] [expr {$top - $y0}]] {
    if {$p == 0} {
      if {$q < 0} { return 0 }
      continue
    }
    set r [expr {double($q) / $p}]
    if {$p < 0} {
      set low [expr {max($low, $r)}]
    } else {
      set high [expr {min($high, $r)}]
    }
    if {$low > $high} { return 0 }
  }
  return 1
}

proc crosses_macro {from to} {
  upvar #0 macro_boxes boxes
  foreach box $boxes {
    if {[meets_box {*}[centre $from] {*}[centre $to] $box]} { return 1 }
  }
  return 0
}

# A flop drives a macro pin on its Q net or through buffers and inverters after it.
proc drives_macro {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          return 1
        }
        if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Units are {x y members}; a hop runs from the last member of one unit to the first of the next.
proc hops_off_macro_nets {units} {
  for {set index 1} {$index < [llength $units]} {incr index} {
    set from [lindex $units [expr {$index - 1}] 2 end]
    set to [lindex $units $index 2 0]
    if {![crosses_macro $from $to] || ![drives_macro $from]} continue
    for {set earlier [expr {$index - 2}]} {$earlier >= 0} {incr earlier -1} {
      if {![drives_macro [lindex $units $earlier 2 end]]} break
    }
    if {$earlier < 0} continue
    set unit [lindex $units $earlier]
    set units [linsert [lreplace $units $earlier $earlier] [expr {$index - 1}] $unit]
  }
  return $units
}

# Every hop across a macro goes to the report, and the stitch stops if one starts on a net
# that reaches a macro pin.
proc check_macro_hops {chains report} {
  set across 0
  set on_macro_nets 0
  foreach chain $chains {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      if {![crosses_macro $from $to]} continue
      incr across
      if {[drives_macro $from]} {
        incr on_macro_nets
        puts $report "hop across a macro on a net that reaches a macro pin: [$from getName] to [$to getName]"
      }
    }
  }
  puts $report "hops across a macro: $across, on nets that reach a macro pin: $on_macro_nets"
  if {$on_macro_nets} {
    close $report
    error "$on_macro_nets scan hops across a macro start on nets that reach a macro pin"
  }
}
