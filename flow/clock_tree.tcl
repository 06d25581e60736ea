# Clock tree, SRAM clock pins, post-tree timing repair
source flow/common.tcl
source flow/sram_clock.tcl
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
# ahead of every flop that captures its read data (hook_sram in flow/sram_clock.tcl).
set candidates [sram_clock_candidates]
set by_sram [dict create]
foreach iterm $sram_pins {
  dict lappend by_sram [$iterm getInst] $iterm
}
set chained 0
dict for {sram pins} $by_sram {
  set choice [hook_sram $sram $pins $::env(SRAM_CLOCK_LEAD) candidates chained]
  if {$choice eq ""} {
    error "no clock net early enough for [$sram getName]"
  }
  puts "[$sram getName] $choice"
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
