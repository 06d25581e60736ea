# Pin groups, supply straps, reserved tracks and clock insertion delays, as RST tables
source flow/common.tcl

set odb [expr {[info exists ::env(INTEGRATION_ODB)] ? $::env(INTEGRATION_ODB) : "$::env(FLOW_BUILD)/6_final.odb"}]
if {![file exists $odb]} {
  error "no database $odb"
}

# three corners
# The flow's own sessions load slow and fast only, and the chip balances its tree at all three.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  set libs $::env([string toupper $corner]_LIB_FILES)
  if {![llength $libs]} {
    error "no Liberty files for the $corner corner"
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# The caption names the stage and the checkout that ran the script.
set stages {3_3_place placed 4_1_cts clock-tree 6_final final}
set stage [file rootname [file tail $odb]]
if {[dict exists $stages $stage]} {
  set stage "[dict get $stages $stage] stage"
}
set source "$stage database of commit [exec git rev-parse --short HEAD]"

# A simple table, each column as wide as its widest entry, under a table directive
proc rst_table {caption header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule "   [join [lmap width $widths {string repeat = $width}] {  }]"
  set lines [list ".. table:: $caption" "" $rule]
  foreach row [concat [list $header] $rows] {
    lappend lines "   [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] {  }]]"
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule ""
  return [join $lines \n]
}

set output {}

# pin groups
# A group is one interface of a channel or of the south edge, the AHB-Lite port, or one
# other port with all its bits.
proc group_of {port} {
  regsub {\[\d+\]$} $port {} base
  foreach pattern {{^(cmd|sts)\d} {^axi_a?r} {^(wr|par|rb|ahb)}} {
    if {[regexp $pattern $base group]} {
      return $group
    }
  }
  return $base
}

set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    error "port [$bterm getName] has no pin"
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMax] < [$core yMin]} {
    set edge south
  } elseif {[$box yMin] > [$core yMax]} {
    set edge north
  } else {
    error "port [$bterm getName] is not on the north or south edge"
  }
  dict lappend groups [list $edge [group_of [$bterm getName]]] [list [$box xMin] [$box xMax] $layer [$bterm getName]]
}

foreach edge {south north} {
  set spans {}
  dict for {key pins} $groups {
    lassign $key pin_edge group
    if {$pin_edge ne $edge} continue
    set pins [lsort -integer -index 0 $pins]
    set ports {}
    foreach pin $pins {
      regsub {\[\d+\]$} [lindex $pin 3] {} base
      if {$base ni $ports} {
        lappend ports $base
      }
    }
    set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
    lappend spans [list [lindex $pins 0 0] [lindex $pins end 1] $group [llength $pins] [join $layers ", "] [join $ports ", "]]
  }
  set spans [lsort -integer -index 0 $spans]

  # Groups follow each other along the edge and never interleave.
  set rows {}
  set east_end -1
  foreach span $spans {
    lassign $span from to group count layers ports
    if {$from <= $east_end} {
      error "pin group $group on the $edge edge overlaps the group west of it"
    }
    set east_end $to
    lappend rows [list [expr {[llength $rows] + 1}] $ports $count $layers [um $from] [um $to]]
  }
  set title [string totitle $edge]
  append output [rst_table "$title edge pins, west to east ($source)" \
    {Order Ports Pins Layer {x from (um)} {x to (um)}} $rows] \n
}

# supply straps
# The TopMetal1 straps are the block's supply pins, upright over the whole core.
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set rows {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal1 || [$box getDY] <= [$box getDX]} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $straps] < 2} {
    error "$name has [llength $straps] TopMetal1 straps"
  }
  set straps [lsort -integer -index 0 $straps]
  set centres [lmap strap $straps {lindex $strap 0}]
  set pitches [lsort -unique [lmap west [lrange $centres 0 end-1] east [lrange $centres 1 end] {expr {$east - $west}}]]
  set widths [lsort -unique [lmap strap $straps {lindex $strap 1}]]
  if {[llength $pitches] != 1 || [llength $widths] != 1} {
    error "$name straps are not one regular pattern: pitches [lmap p $pitches {um $p}], widths [lmap w $widths {um $w}]"
  }
  set bottom [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 2}]]
  set top [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 3}]]
  lappend rows [list $name [llength $straps] [um $widths] [um $pitches] [um [lindex $centres 0]] \
    [um [lindex $centres end]] [um $bottom] [um $top]]
}
append output [rst_table "TopMetal1 supply straps, centres and the height that every strap covers ($source)" \
  {Net Straps {Width (um)} {Pitch (um)} {First x (um)} {Last x (um)} {y from (um)} {y to (um)}} $rows] \n

# reserved tracks
# The Metal5 track grid leaves the reserved tracks out. They are the missing multiples of
# the track pitch, counted from the die's lower edge.
set metal5 [[ord::get_db_tech] findLayer $::env(RESERVED_LAYER)]
set grid [$block findTrackGrid $metal5]
if {$grid eq "NULL"} {
  error "no $::env(RESERVED_LAYER) track grid"
}
set tracks [lsort -integer -unique [$grid getGridY]]
set pitch [expr {round($::env(RESERVED_PITCH) * $dbu)}]
set present {}
foreach y $tracks {
  dict set present $y 1
}
set reserved {}
for {set y [expr {[$die yMin] + ([lindex $tracks 0] - [$die yMin]) % $pitch}]} {$y < [$die yMax]} {incr y $pitch} {
  if {![dict exists $present $y]} {
    lappend reserved $y
  }
}
if {![llength $reserved]} {
  error "no reserved track in the $::env(RESERVED_LAYER) grid"
}
set steps [lsort -unique [lmap low [lrange $reserved 0 end-1] high [lrange $reserved 1 end] {expr {$high - $low}}]]
if {[llength $steps] != 1} {
  error "reserved tracks are not evenly spaced: [lmap step $steps {um $step}] um"
}
set first [lindex $reserved 0]
set every [expr {$steps / $pitch}]
set rows [list [list [$metal5 getName] [um $pitch] $every [um $first] [um [lindex $reserved end]] [llength $reserved] \
  [expr {(($first - [$die yMin]) / $pitch) % $every}] [expr {(($first - [$core yMin]) / $pitch) % $every}]]]
append output [rst_table "Reserved tracks ($source)" \
  {Layer {Pitch (um)} Every {First y (um)} {Last y (um)} Tracks {Index from die} {Index from core}} $rows] \n

# parasitics
# A routed database is extracted as the final report does, a placed one estimated. The
# extractor does not annotate the timer, so each corner's extraction is written as SPEF
# and read back for that corner, its capacitance scaled as sign-off scales the kit's
# nominal rules (1.12 slow, 1.00 typical, 0.88 fast).
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
    extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    set spef $::env(FLOW_BUILD)/reports/integration_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# insertion delays
# The chip balances against the nominal tree, so the OCV derates come off. Each pin's
# rising arrival at each corner is read from its path tags, since the pin properties
# give only the worst over the corners.
unset_timing_derate
sta::worst_slack_cmd max

proc arrivals {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] || $name ne $clock} continue
    dict set found $corner [expr {[dict exists $found $corner] ? max([dict get $found $corner], [$path arrival]) : [$path arrival]}]
  }
  $paths finish
  return $found
}

set rows {}
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    set kind [expr {$master ne "NULL" && [$master isBlock] ? "SRAM clock pins" : "flops"}]
    dict lappend sinks $kind $pin
  }
  foreach kind {flops {SRAM clock pins}} {
    if {![dict exists $sinks $kind]} continue
    set times {}
    foreach pin [dict get $sinks $kind] {
      set found [arrivals $pin $clock]
      foreach corner $corners {
        if {![dict exists $found $corner]} {
          error "[get_full_name $pin] has no $clock arrival at the $corner corner"
        }
        dict lappend times $corner [dict get $found $corner]
      }
    }
    foreach corner $corners {
      set values [dict get $times $corner]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend rows [list $clock "[llength $values] $kind" $corner \
        {*}[lmap value [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]] {
          format %.3f [expr {$value * 1e9}]
        }]]
    }
  }
}
if {![llength $rows]} {
  error "no clock reaches a register"
}
append output [rst_table "Clock insertion delays from the clock pin, $parasitics parasitics, no OCV derates ($source)" \
  {Clock Sinks Corner {Min (ns)} {Mean (ns)} {Max (ns)}} $rows]

set report [open [report_file integration_figures.rst] w]
puts $report $output
close $report
puts $output
