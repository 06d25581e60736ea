# Scan chains stitched by location: chains 0 to 6 on clk_core, chain 7 on hclk
source flow/common.tcl
source flow/scan_hops.tcl
load_stage 3_1_global_place.odb

set block [ord::get_db_block]

proc pin_net {inst name} {
  return [[$inst findITerm $name] getNet]
}

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}


# domains
set domain [dict create]
foreach clock {clk_core hclk} {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict set domain $inst $clock
    }
  }
}

# synchronizers
# A first stage takes its D from the other domain, or from a tie cell in a reset
# synchronizer, and its Q goes to the D of a second stage in its own domain. It is stitched
# straight into that second stage, so no chain ends on it and its output feeds nothing else.
set second_of [dict create]
dict for {inst clock} $domain {
  set source [driver_inst [pin_net $inst D]]
  if {$source eq "NULL"} continue
  set foreign [expr {[dict exists $domain $source] && [dict get $domain $source] ne $clock}]
  set tied [string match sg13g2_tiehi [[$source getMaster] getName]]
  if {!$foreign && !$tied} continue
  foreach load [[pin_net $inst Q] getITerms] {
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $domain $next] && [dict get $domain $next] eq $clock} {
      dict set second_of $inst $next
    }
  }
}
set seconds [dict values $second_of]

# Units are single flops or synchronizer pairs, placed at their first flop.
proc units_of {clock} {
  upvar domain domain second_of second_of seconds seconds
  set units {}
  dict for {inst flop_clock} $domain {
    if {$flop_clock ne $clock || $inst in $seconds} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend members [dict get $second_of $inst]
    }
    lappend units [list {*}[centre $inst] $members]
  }
  return $units
}

# Chains split the domain into strips across the core, then run south along the strip's
# west half and back north along its east half, ending near the scan ports.
proc chains_of {units count} {
  set units [lsort -integer -index 0 $units]
  set per_chain [expr {double([llength $units]) / $count}]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $units [expr {round($index * $per_chain)}] [expr {round(($index + 1) * $per_chain) - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set flops {}
    foreach unit [hops_off_macro_nets [concat $down $up]] {
      lappend flops {*}[lindex $unit 2]
    }
    lappend chains $flops
  }
  return $chains
}

set macro_boxes [macro_boxes]
set chains [concat [chains_of [units_of clk_core] $::env(SCAN_CHAINS_CORE)] \
  [chains_of [units_of hclk] $::env(SCAN_CHAINS_HCLK)]]

# stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open [report_file scan_chains.txt] w]
set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $previous
    }
  }

  # The RTL ties scan_out low until the chain is stitched.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tied

  puts $report [format "chain %d %-8s %5d flops  first %s  last %s" $index [dict get $domain [lindex $chain 0]] \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
check_macro_hops $chains $report
close $report
puts "stitched [dict size $domain] flops into $index chains, [dict size $second_of] synchronizer pairs kept together"

save_stage 3_2_scan_stitch.odb
