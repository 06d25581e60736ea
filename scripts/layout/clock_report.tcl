# Utilization, clock insertion delay and skew, SRAM clock order and clock fanout
source flow/common.tcl
source [file join [file dirname [info script]] clock_nets.tcl]

set odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/6_final.odb"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/layoutcheck/clock_report.txt"}]
if {![file exists $odb]} {
  puts "FAIL database/present no file $odb"
  exit 1
}
read_libraries
read_db $odb
read_constraints [list constraints/func.sdc constraints/monohull_pvr.sdc constraints/scan.sdc]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks {clk_core hclk}
set scenes {slow fast}
set fanout_limit 8
set failures 0
set passes 0
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Clock report of $odb\n"

# The log line shows the first offenders, the report every one of them.
proc verdict {name ok detail {offenders {}}} {
  set detail [string trimright "$detail [join [lrange $offenders 0 4] {; }]"]
  if {$ok} {
    incr ::passes
    puts "PASS $name $detail"
  } else {
    incr ::failures
    puts "FAIL $name $detail"
  }
  puts $::report "[expr {$ok ? "PASS" : "FAIL"}] $name $detail"
  foreach offender $offenders {
    puts $::report "  $offender"
  }
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The extractor keeps its values in the database and does not annotate the timer, so each
# corner's extraction is written as SPEF and read back for that corner. Without that, the
# report timed run L's final database with pin loads alone: accumulator 0's high word read
# 0.234 ns behind its capture flops at the slow corner, where the wired database (and
# sign-off's clock arrivals) put it 0.019 ns behind. The capacitance is scaled as
# sign-off scales the kit's nominal rules, 1.12 slow and 0.88 fast.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  foreach {corner scale} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    set spef [file rootname $report_file]_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
  set parasitics "extracted from the routing with the kit's OpenRCX rules (capacitance times 1.12 slow, 0.88 fast)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement, because the database has no detailed routing"
}
puts "INFO parasitics $parasitics"
puts $report "Parasitics are $parasitics. Clocks are propagated in the functional mode.\n"

# utilization
# Fill and decap (class CORE SPACER) are left out of the cell area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "INFO utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
puts $report [format "Utilization is %.2f%%: %.0f um2 of cells and %.0f um2 of macros in a core of %.0f um2.\n" \
  $utilization $cell_area $macro_area $core_area]

# insertion delay and skew
# Insertion delay is the rising clock's latency from the port to every register clock pin,
# macros included. Path skew here is the timer's worst setup pair over all sinks, SRAMs
# included, without the clock uncertainty; the budget is judged below.
puts $report [format "%-10s %-6s %12s %12s %12s %12s" clock corner "insert. min" "insert. max" spread "path skew"]
foreach clock $clocks {
  foreach scene $scenes {
    tee -quiet -variable latency_text [list report_clock_latency -clocks $clock -scenes $scene -digits 3]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $latency_text -> early late spread]} {
      error "no rising latency for $clock at $scene in:\n$latency_text"
    }
    tee -quiet -variable skew_text [list report_clock_skew -setup -scenes $scene -digits 3]
    if {![regexp "Clock $clock\\s*\n\\s*(\[-0-9.\]+) source latency\[^\n\]*\n\\s*(\[-0-9.\]+) target latency\[^\n\]*\n\[^\n\]*\n\\s*(\[-0-9.\]+) CRPR" $skew_text -> source target crpr]} {
      error "no setup skew for $clock at $scene in:\n$skew_text"
    }
    set skew [expr {$source + $target + $crpr}]
    puts [format "INFO clock %s %s: insertion %.3f to %.3f ns, spread %.3f ns, path skew %.3f ns" \
      $clock $scene $early $late $spread $skew]
    puts $report [format "%-10s %-6s %12.3f %12.3f %12.3f %12.3f" $clock $scene $early $late $spread $skew]
  }
}
puts $report ""

# path skew
# The specification's skew budget allows 0.3 ns between the launching and the capturing
# flop of an ordinary path. Each register endpoint's worst setup path and worst hold path
# are read at each corner, and the clock arrivals at its launching and capturing flops are
# compared like with like: on a setup path the launch's late arrival less the capture's
# late arrival, on a hold path the capture's early arrival less the launch's early
# arrival. The timer's own clock skew of a path sets the launch's late arrival against
# the capture's early one, so that it also counts the 5% derates (on run Y4's final
# database 1.248 ns against 0.745 ns of arrivals for the worst setup path), which the
# timing targets hold apart. Other paths into the same endpoint are not read. Paths from
# or to an SRAM (whose clock has the lead rule below), into a clock gate's enable (the
# gates sit above their subtrees on purpose) and from input ports (the port budgets are
# sign-off's) are left out.
set skew_budget 0.300
proc is_macro_inst {inst} {
  # The timer prints names without the database's escapes before brackets.
  set name [get_full_name $inst]
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    set found [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq "NULL"} {
    error "no database instance for $name"
  }
  return [[$found getMaster] isBlock]
}
proc launch_clock_pin {path_pins} {
  foreach pin $path_pins {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}
# rising clock arrival at a register clock pin, {early late}, read once for each scene
set arrivals [dict create]
proc clock_arrival {name scene} {
  if {![dict exists $::arrivals $scene $name]} {
    tee -quiet -variable text [list report_arrival -scene $scene -digits 4 $name]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      error "no rising clock arrival at $name in $scene: $text"
    }
    dict set ::arrivals $scene $name [list $early $late]
  }
  return [dict get $::arrivals $scene $name]
}
# The paths are read first and the arrivals after, since reading an arrival makes the
# timer drop the paths that it found (a crash when the two were interleaved).
foreach scene $scenes {
  foreach {check delay} {setup max hold min} {
    set pairs {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $scene -group_path_count 1000000 \
                        -endpoint_path_count 1] {
      if {![$path_end is_check] || [$path_end is_gated_clock]} continue
      set end_pin [$path_end pin]
      set end_inst [sta::Pin_instance $end_pin]
      if {[is_macro_inst $end_inst] || [string match sg13g2_*lgcp* [get_property $end_inst ref_name]]} continue
      set launch [launch_clock_pin [[$path_end path] pins]]
      if {$launch eq ""} continue
      set launch_inst [sta::Pin_instance $launch]
      if {[is_macro_inst $launch_inst]} continue
      set capture [$path_end target_clk_path]
      if {$capture eq "NULL" || $capture eq ""} {
        error "no capture clock path at [get_full_name $end_pin]"
      }
      lappend pairs [list [get_full_name $launch] [get_full_name [$capture pin]] \
        [get_full_name $launch_inst] [get_full_name $end_pin]]
    }
    if {![llength $pairs]} {
      error "no register-to-register $check path at $scene"
    }
    set over {}
    set worst ""
    foreach pair $pairs {
      lassign $pair launch capture launch_name end_name
      lassign [clock_arrival $launch $scene] launch_early launch_late
      lassign [clock_arrival $capture $scene] capture_early capture_late
      if {$check eq "setup"} {
        set skew [expr {$launch_late - $capture_late}]
      } else {
        set skew [expr {$capture_early - $launch_early}]
      }
      if {$worst eq "" || $skew > $worst} {
        set worst $skew
        set worst_end $end_name
      }
      if {$skew > $skew_budget} {
        lappend over [list $skew $launch_name $end_name]
      }
    }
    set offenders [lmap item [lsort -real -decreasing -index 0 $over] {format "%s -> %s %.3f ns" {*}[lrange $item 1 2] [lindex $item 0]}]
    verdict clock/skew_${scene}_$check [expr {![llength $over]}] \
      [format "worst %.3f ns into %s against %.3f ns; %d of %d register endpoints' worst %s paths over" \
        $worst $worst_end $skew_budget [llength $over] [llength $pairs] $check] $offenders
  }
}

# SRAM clock order
# Each macro's clock pins must see the clock at least 0.1 ns before the earliest flop that
# captures its DOUT, at either corner. Both sides use the late (setup) arrival of the rising
# edge.
set sram_lead 0.10
proc rise_arrival {pin scene} {
  tee -quiet -variable text [list report_arrival -scene $scene -digits 3 [get_full_name $pin]]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene: $text"
  }
  return $late
}

set rows [list [format "%-34s %-6s %-7s %9s %8s %12s %9s" macro corner pin arrival captures "earliest at" margin]]
set sram_verdicts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set cell [get_cells $name]
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock==1"]
  set captures [dict create]
  foreach path_end [find_timing_paths -from $clock_pins -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path_end is_check]} continue
    set flop [sta::Pin_instance [$path_end pin]]
    foreach pin [get_pins -of_objects $flop -filter "is_register_clock==1"] {
      dict set captures $pin 1
    }
  }
  if {![dict size $captures]} {
    lappend sram_verdicts [list sram/$name 0 "no flop captures its DOUT"]
    continue
  }

  set ok 1
  set details {}
  foreach scene $scenes {
    set earliest ""
    foreach pin [dict keys $captures] {
      set arrival [rise_arrival $pin $scene]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    set worst ""
    foreach pin $clock_pins {
      set arrival [rise_arrival $pin $scene]
      set margin [expr {$earliest - $arrival}]
      set pin_name [get_property $pin lib_pin_name]
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin $pin_name]
      }
      lappend rows [format "%-34s %-6s %-7s %9.3f %8d %12.3f %9.3f" $name $scene $pin_name $arrival \
        [dict size $captures] $earliest $margin]
    }
    if {[lindex $worst 0] < $sram_lead} {
      set ok 0
    }
    lappend details [format "%s %.3f ns (%s)" $scene {*}$worst]
  }
  lappend sram_verdicts [list sram/$name $ok \
    "clock pin ahead of the earliest of [dict size $captures] capture flops by [join $details {, }]"]
}
puts $report "[join $rows \n]\n"
foreach item $sram_verdicts {
  verdict {*}$item
}

# clock fanout
set nets [clock_network $block $clocks]
set wide {}
dict for {net entry} $nets {
  lassign $entry loads trunk
  if {$loads > $fanout_limit} {
    lappend wide [list [$net getName] $loads]
  }
}
set wide [lsort -integer -decreasing -index 1 $wide]
set named [lmap item $wide {format "%s (%d)" {*}$item}]
verdict clock/fanout [expr {![llength $wide]}] \
  "[llength $wide] of [dict size $nets] clock nets drive more than $fanout_limit loads" $named

close $report
puts "clock_report: $passes passed, $failures failed on $odb, report in $report_file"
if {$failures} {
  exit 1
}
