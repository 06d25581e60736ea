# SRAM clock order, for the clock-tree stage and the ECO stage. Each SRAM's clock must
# come at least 0.1 ns before that of every flop that captures its read data, at both
# corners, on the final layout, and no later than that of any flop that launches its
# address, data or control (specification, Clocks).

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]}]
}

# The flops that capture an SRAM's read data, found through the logic after its DOUT pins,
# or those that launch its inputs, found through the logic before its input pins
proc traced_flops {sram direction} {
  set flops [dict create]
  set seen [dict create]
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    if {$direction eq "capture" ? [string match *DOUT* [[$iterm getMTerm] getName]] : [$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {$direction eq "capture"} {
        set cells [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      } else {
        set driver [$net getFirstOutput]
        set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
      }
      foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[is_flop $inst]} {
          dict set flops [$inst getName] $inst
        } elseif {![[$inst getMaster] isBlock] && ($direction ne "capture" || ![string match sg13g2_*lgcp* $master])} {
          foreach iterm [$inst getITerms] {
            set onward [expr {$direction eq "capture" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
            if {$onward && [$iterm getNet] ne "NULL"} {
              lappend next [$iterm getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $flops]
}

# Earliest clock arrival over the flops, slow (max) and fast (min)
proc earliest_clock {flops} {
  set late 1e9
  set early 1e9
  foreach flop $flops {
    set clock [get_pins [$flop getName]/CLK]
    set late [expr {min($late, [get_property $clock arrival_max_rise])}]
    set early [expr {min($early, [get_property $clock arrival_min_rise])}]
  }
  return [list $late $early]
}

# Latest clock arrival over an SRAM's clock pins
proc sram_clock_arrival {pins} {
  set late -1e9
  set early -1e9
  foreach iterm $pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    set early [expr {max($early, [get_property $pin arrival_min_rise])}]
  }
  return [list $late $early]
}

# A net of the free-running clk_core tree: it traces back to the port through buffers only
proc ungated_core_net {net} {
  while {1} {
    if {[$net getName] eq "clk_core"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Free-running nets that drive a buffer, with their load count and that buffer's input
# arrival (slow and fast)
proc sram_clock_candidates {} {
  set candidates {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] eq "clk_core" || ![ungated_core_net $net]} continue
    set loads [clock_loads $net]
    set probe ""
    foreach iterm $loads {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set probe $iterm
        break
      }
    }
    if {$probe eq ""} continue
    set pin [get_pins [[$probe getInst] getName]/A]
    lappend candidates [list $net [llength $loads] [$probe getInst] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $candidates
}

# Joins an SRAM's clock pins to the free-running net that suits them best: its clock, with
# a chain of buffers at most SRAM_CLOCK_REACH apart where the net is farther (each counted
# at SRAM_CLOCK_BUFFER_DELAY), comes at least `lead` before that of every capture flop
# and no later than that of any launching flop, at both corners, and the net has room
# under the fanout limit. Of those nets it takes the one with the least wire and lead
# beyond that, weighing 1 ns of lead as 200 um of wire, because an SRAM clocked early
# takes the time from its own address and write-data paths. The pins leave the net that
# they were on, if any. Returns a line that describes the choice, or "" if no net serves
# (then nothing changes). candidates_var names the caller's candidate list, whose load
# counts are kept up to date; chained_var counts the chain buffers made so far; a chain
# has at least min_buffers buffers.
proc hook_sram {sram pins lead candidates_var chained_var {min_buffers 0}} {
  upvar 1 $candidates_var candidates $chained_var chained
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(SRAM_CLOCK_REACH) * $dbu)}]
  lassign $::env(SRAM_CLOCK_BUFFER_DELAY) buffer_late buffer_early
  lassign [earliest_clock [traced_flops $sram capture]] late early
  if {$late == 1e9} {
    error "no capture flops found for [$sram getName]"
  }
  lassign [earliest_clock [traced_flops $sram launch]] launch_late launch_early
  set limit_late [expr {min($late - $lead, $launch_late)}]
  set limit_early [expr {min($early - $lead, $launch_early)}]
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set old [[lindex $pins 0] getNet]
  set best ""
  set best_score 1e12
  foreach candidate $candidates {
    lassign $candidate net count probe max_arrival min_arrival
    if {$net eq $old} continue
    lassign [$probe getLocation] probe_x probe_y
    set distance [expr {abs($probe_x - $x) + abs($probe_y - $y)}]
    set buffers [expr {max($min_buffers, int(ceil(double($distance) / $reach)) - 1)}]
    set added [expr {$buffers ? 1 : [llength $pins]}]
    if {$count + $added > $::env(CTS_CLUSTER_SIZE)} continue
    set max_arrival [expr {$max_arrival + $buffers * $buffer_late}]
    set min_arrival [expr {$min_arrival + $buffers * $buffer_early}]
    if {$max_arrival > $limit_late || $min_arrival > $limit_early} continue
    set score [expr {$distance / 1000.0 + 200.0 * ($late - $max_arrival)}]
    if {$score < $best_score} {
      set best [list $net $probe $distance $buffers $max_arrival $min_arrival]
      set best_score $score
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best net probe distance buffers max_arrival min_arrival
  lassign [$probe getLocation] probe_x probe_y
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
  set source $net
  for {set step 1} {$step <= $buffers} {incr step} {
    set name "sramclk_${chained}"
    while {[$block findInst $name] ne "NULL"} {
      incr chained
      set name "sramclk_${chained}"
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set fraction [expr {double($step) / ($buffers + 1)}]
    $buffer setLocation [expr {round($probe_x + ($x - $probe_x) * $fraction)}] \
      [expr {round($probe_y + ($y - $probe_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    set source $output
    incr chained
  }
  foreach iterm $pins {
    $iterm connect $source
  }
  set index [lsearch -exact -index 0 $candidates $net]
  lset candidates $index 1 [expr {[lindex $candidates $index 1] + ($buffers ? 1 : [llength $pins])}]
  return [format "on %s, %.0f um away through %d buffers, clock %.3f/%.3f ns against capture %.3f/%.3f ns and launch %.3f/%.3f ns" \
    [$net getName] [expr {$distance / double($dbu)}] $buffers $max_arrival $min_arrival \
    $late $early $launch_late $launch_early]
}

# On the routed database: an SRAM whose clock leads its capture flops by less than `lead`
# at either corner moves to an earlier net (hook_sram) through at least one buffer, and
# the buffers that drove only its old connection are removed. Returns the number of SRAMs moved; with apply 0 it
# changes nothing and returns the number of SRAMs that lead by too little.
proc rehook_late_srams {lead {apply 1}} {
  set block [ord::get_db_block]
  set by_sram [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict lappend by_sram $inst $iterm
      }
    }
  }
  set candidates [sram_clock_candidates]
  set moved 0
  set chained 0
  dict for {sram pins} $by_sram {
    lassign [earliest_clock [traced_flops $sram capture]] late early
    lassign [sram_clock_arrival $pins] sram_late sram_early
    set lead_late [expr {$late - $sram_late}]
    set lead_early [expr {$early - $sram_early}]
    set leads [format "%.3f/%.3f ns" $lead_late $lead_early]
    if {$lead_late >= $lead && $lead_early >= $lead} {
      puts "[$sram getName]: clock leads its capture flops by $leads"
      continue
    }
    if {!$apply} {
      puts "[$sram getName]: clock leads its capture flops by only $leads"
      incr moved
      continue
    }
    set old [[lindex $pins 0] getNet]
    # The new connection always goes through a buffer of its own. In run N accumulator 0's
    # high word joined a trunk net 94 um away directly: 0.547 ns of clock slew at its pins
    # (slow), which raised its hold time from about 0.74 to 1.25 ns and failed hold at its
    # inputs by 0.314 ns.
    set choice [hook_sram $sram $pins $lead candidates chained 1]
    if {$choice eq ""} {
      puts "[$sram getName]: clock leads its capture flops by $leads, and no free-running net is early enough"
      continue
    }
    # buffers left driving nothing
    set removed 0
    while {$old ne "NULL" && ![llength [clock_loads $old]]} {
      set driver [$old getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set inst [$driver getInst]
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      incr removed
      set old $upstream
      set index [lsearch -exact -index 0 $candidates $old]
      if {$index >= 0} {
        lset candidates $index 1 [expr {[lindex $candidates $index 1] - 1}]
      }
    }
    incr moved
    puts "[$sram getName]: led its capture flops by $leads; now $choice; $removed buffers removed"
  }
  return $moved
}
