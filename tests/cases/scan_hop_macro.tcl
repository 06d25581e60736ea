# Bad chain: a hop from a flop that drives a macro pin to a register port flop on the other
# side of a macro, which the stitch's hop check must stop
read_db $::env(FLOW_BUILD)/3_2_scan_stitch.odb
source flow/scan_hops.tcl
set macro_boxes [macro_boxes]

set drivers {}
set others {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[drives_macro $inst]} {
    lappend drivers $inst
  } elseif {[string match u_ahb.* [$inst getName]]} {
    lappend others $inst
  }
}
set chain {}
foreach from $drivers {
  foreach to $others {
    if {[crosses_macro $from $to]} {
      set chain [list $from $to]
      break
    }
  }
  if {[llength $chain]} break
}
if {![llength $chain]} {
  error "no flop pair across a macro to build the bad chain from"
}
puts "bad chain: [[lindex $chain 0] getName] to [[lindex $chain 1] getName]"

file mkdir $::env(FLOW_BUILD)/tests
check_macro_hops [list $chain] [open $::env(FLOW_BUILD)/tests/scan_hop_macro.txt w]
