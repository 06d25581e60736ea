# Clock tree, SRAM clock pins, post-tree timing repair
source flow/common.tcl
load_stage 3_3_place.odb
pad_wide_cells
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# SRAM clocks
# The tree builder puts macros on a tree of their own, so the SRAMs' clock pins leave
# the clock net while it builds and join the register tree afterwards (see below).
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "clk_core"} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins off the tree: [llength $sram_pins]"

# tree
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold at most
# eight sinks.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none

# fanout
# The root net of a small gated tree can come out with 16 loads. Its loads are split
# between two new buffers, each at the centre of its half.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [clock_loads $net]
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $loads]
  set half [expr {([llength $loads] + 1) / 2}]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set name "clksplit_${split}_[llength $group]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $net
    incr split
  }
}
puts "clock nets split for fanout: [expr {$split / 2}]"
pad_clock_cells
detailed_placement

# Port budgets move to the registers' mean clock arrival once the tree is built, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM hookup
# Each SRAM joins a free-running clk_core net whose clock comes at least SRAM_CLOCK_LEAD
# ahead of every flop that captures the SRAM's read data, and no later than any flop that
# launches its address, data or control, at both corners, and which has room under the
# fanout limit. Of those, it takes the one with the least wire and lead beyond that,
# weighing 1 ns of lead as 200 um of wire: an SRAM clocked early takes the time from its
# own address and write data paths.
set SRAM_UM_PER_NS 200.0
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

set candidates {}
foreach net [$block getNets] {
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
    if {[$iterm getNet] eq "NULL"} continue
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

# A net more than SRAM_CLOCK_REACH away reaches its SRAM through a chain of buffers at most
# that far apart, because one long wire gave the member table's clock pin 0.37 ns of slew
# at the typical corner. The filter counts each buffer at its delay on a short wire.
set reach [expr {round($::env(SRAM_CLOCK_REACH) * [$block getDbUnitsPerMicron])}]
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
lassign $::env(SRAM_CLOCK_BUFFER_DELAY) buffer_late buffer_early
proc chain_length {distance} {
  upvar #0 reach reach
  return [expr {max(0, int(ceil(double($distance) / $reach)) - 1)}]
}

set by_sram [dict create]
foreach iterm $sram_pins {
  dict lappend by_sram [$iterm getInst] $iterm
}
set lead $::env(SRAM_CLOCK_LEAD)
set chained 0
dict for {sram pins} $by_sram {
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
  set best ""
  set best_distance 1e12
  set best_score 1e12
  foreach candidate $candidates {
    lassign $candidate net count probe max_arrival min_arrival
    lassign [$probe getLocation] probe_x probe_y
    set distance [expr {abs($probe_x - $x) + abs($probe_y - $y)}]
    set buffers [chain_length $distance]
    set added [expr {$buffers ? 1 : [llength $pins]}]
    if {$count + $added > $::env(CTS_CLUSTER_SIZE)} continue
    set max_arrival [expr {$max_arrival + $buffers * $buffer_late}]
    set min_arrival [expr {$min_arrival + $buffers * $buffer_early}]
    if {$max_arrival > $limit_late || $min_arrival > $limit_early} continue
    set score [expr {$distance / 1000.0 + $SRAM_UM_PER_NS * ($late - $max_arrival)}]
    if {$score < $best_score} {
      set best $candidate
      set best_distance $distance
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "no clock net early enough for [$sram getName]"
  }
  lassign $best net count probe max_arrival min_arrival
  lassign [$probe getLocation] probe_x probe_y
  set buffers [chain_length $best_distance]
  set source $net
  for {set step 1} {$step <= $buffers} {incr step} {
    set name "sramclk_${chained}"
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
  lset candidates $index 1 [expr {$count + ($buffers ? 1 : [llength $pins])}]
  puts [format "%s on %s, %.0f um away through %d buffers, clock %.3f/%.3f ns against capture %.3f/%.3f ns and launch %.3f/%.3f ns" \
    [$sram getName] [$net getName] [expr {$best_distance / 1000.0}] $buffers $max_arrival $min_arrival \
    $late $early $launch_late $launch_early]
}
puts "SRAM clock buffers: $chained"
pad_clock_cells
detailed_placement

# SRAM clock pins
# Sign-off holds every clock pin to its slew limit at the typical corner. The stage reports
# each SRAM's pins at the slow corner, where the slew is larger.
estimate_parasitics -placement
set report [open [report_file cts_sram_clocks.txt] w]
dict for {sram pins} $by_sram {
  foreach iterm $pins {
    set pin [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    puts $report [format "%-40s %-6s slew %.3f ns, clock %.3f/%.3f ns" [$sram getName] [[$iterm getMTerm] getName] \
      [get_property $pin slew_max] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
close $report
estimate_parasitics -placement
report_clock_skew -corner slow > [report_file cts_skew.txt]

# repair
repair_timing -setup -skip_pin_swap -max_passes 5
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose

# timing with the tree
estimate_parasitics -placement
report_slack cts_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 > [report_file cts_setup_paths.txt]
report_checks -path_delay min -corner fast -group_path_count 5 > [report_file cts_hold_paths.txt]
report_clock_skew -corner slow >> [report_file cts_skew.txt]
report_clock_skew -corner fast >> [report_file cts_skew.txt]
report_design_area

save_stage 4_1_cts.odb
