# Bad clock tree: an accumulator macro clocked late through delay cells, a clock net of nine
# loads, and one register flop clocked late through delay cells
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc master {name} {
  foreach lib [$::db getLibs] {
    set found [$lib findMaster $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "no master $name"
}

# Sixteen delay cells (about 15 ns at the slow corner) in front of A_CLK of one accumulator
# macro, placed below its pins, outlast any margin that a clock tree can have.
set macro [$block findInst u_parity.u_acc1.u_lo.u_macro]
set clock_pin [$macro findITerm A_CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set box [$clock_pin getBBox]
set x [expr {[$box xMin] / 480 * 480}]
set y [expr {[[$macro getBBox] yMin] - 20000}]
for {set index 0} {$index < 16} {incr index} {
  set delay [odb::dbInst_create $block [master sg13g2_dlygate4sd3_1] layout_case_delay$index]
  $delay setLocation [expr {$x + $index * 4800}] $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block layout_case_delay_net$index]
  [$delay findITerm X] connect $net
}
$clock_pin connect $net

# nine register flops moved onto one new clock buffer
set flops {}
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
  if {[llength $flops] == 9} break
}
set anchor [[lindex $flops 0] getBBox]
set buffer [odb::dbInst_create $block [master sg13g2_buf_8] layout_case_wide_buffer]
$buffer setLocation [$anchor xMin] [$anchor yMin]
$buffer setPlacementStatus PLACED
set wide [odb::dbNet_create $block layout_case_wide_clock]
[$buffer findITerm A] connect [[[lindex $flops 0] findITerm CLK] getNet]
[$buffer findITerm X] connect $wide
foreach flop $flops {
  set pin [$flop findITerm CLK]
  $pin disconnect
  $pin connect $wide
}

# Three delay cells (about 3 ns at the slow corner) in front of the clock pin of a tenth
# register flop: every path into it then sees its capture clock far behind its launch clock.
set late ""
set count 0
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr count
    if {$count == 10} {
      set late $inst
      break
    }
  }
}
set clock_pin [$late findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set box [$late getBBox]
for {set index 0} {$index < 3} {incr index} {
  set delay [odb::dbInst_create $block [master sg13g2_dlygate4sd3_1] layout_case_flop_delay$index]
  $delay setLocation [$box xMin] [expr {[$box yMin] + ($index + 1) * 3780}]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block layout_case_flop_delay_net$index]
  [$delay findITerm X] connect $net
}
$clock_pin connect $net
# The timer names the flop without the database's escapes.
set late_name [string map {\\[ [ \\] ]} [$late getName]]

file mkdir build/layoutcheck/tests
write_db build/layoutcheck/tests/clock_late_sram.odb
set expect [open build/layoutcheck/tests/clock_late_sram.expect w]
puts $expect "sram/u_parity.u_acc1.u_lo.u_macro\tclock pin ahead of the earliest of"
puts $expect "clock/fanout\tlayout_case_wide_clock (9)"
# The flop's own paths are over the budget on the built tree as well, so the case asks
# that the check name it as the worst.
puts $expect "clock/skew_slow_hold\tinto $late_name/"
close $expect
