# Pin placement: wide interfaces on the south edge, registers, clocks and test on the north
source flow/common.tcl
load_stage 2_2_scan_replace.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Ports of one bus, lowest bit first, or a single port.
proc ports_of {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base index
    if {$base eq $name} {
      lappend bits [list [expr {$index eq "" ? -1 : $index}] [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc channel {index} {
  return [list cmd${index}_data cmd${index}_valid cmd${index}_ready sts${index}_data sts${index}_valid sts${index}_ready]
}

# south edge, west to east
set south {}
foreach index {0 1 2 3} {
  lappend south {*}[channel $index]
}
lappend south wr_data wr_last wr_valid wr_ready
lappend south par_data par_tag par_last par_valid par_ready
lappend south axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arvalid axi_arready
lappend south axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready
lappend south rb_data rb_tag rb_last rb_valid rb_ready
foreach index {4 5 6 7} {
  lappend south {*}[channel $index]
}

# north edge, west to east: the register port, its clock and reset and the scan ports over
# the west corridor, and clk_core with its reset above the column gap, where its tree starts.
# scan_en and test_mode reach nearly every flop and clock gate, so they come down the gap
# with the core clock, not across the bad-block map.
set north_registers {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hrdata ahb_hreadyout ahb_hresp irq hclk hresetn scan_in scan_out}
set north_middle {clk_core rst_core_n scan_en test_mode}

set south_pins [concat {*}[lmap name $south {ports_of $name}]]
set register_pins [concat {*}[lmap name $north_registers {ports_of $name}]]
set middle_pins [concat {*}[lmap name $north_middle {ports_of $name}]]

# Metal2 pins on the Metal2 track grid. The south edge spreads its pins over the whole
# core width, the north groups keep a pitch of five tracks. A pin is 0.20 by 0.80 um
# (0.16 um2), over the kit's minimum Metal2 area of 0.144 um2: where the router joins a
# pin from Metal3, the pin is the whole Metal2 shape, and run L's 0.60 um pins (0.12 um2)
# broke the rule (M2.d) at 81 ports.
set track 0.48
set pin_size {0.20 0.80}
set south_y 0.40
set north_y [expr {$die_height - 0.40}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

set count [llength $south_pins]
set south_step [expr {floor(($core_right - $core_left) / ($count - 1) / $track) * $track}]
set x [expr {round(($die_width - $south_step * ($count - 1)) / 2 / $track) * $track}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer Metal2 -location [list $x $south_y] -pin_size $pin_size
  set x [expr {$x + $south_step}]
}

# The clock pins are on Metal4, so their nets, which drive the roots of the trees, stay on
# the trunk layers from the die's edge.
proc pin_layer {pin} {
  return [expr {$pin in {clk_core hclk} ? "Metal4" : "Metal2"}]
}
set north_step [expr {5 * $track}]
set x [expr {round(($core_left + 60.0) / $track) * $track}]
foreach pin $register_pins {
  place_pin -pin_name $pin -layer [pin_layer $pin] -location [list $x $north_y] -pin_size $pin_size
  set x [expr {$x + $north_step}]
}
set x [expr {round(($die_width - $north_step * ([llength $middle_pins] - 1)) / 2 / $track) * $track}]
foreach pin $middle_pins {
  place_pin -pin_name $pin -layer [pin_layer $pin] -location [list $x $north_y] -pin_size $pin_size
  set x [expr {$x + $north_step}]
}

# every port placed exactly once
set placed [llength [concat $south_pins $register_pins $middle_pins]]
set ports [llength [$block getBTerms]]
if {$placed != $ports || [llength [lsort -unique [concat $south_pins $register_pins $middle_pins]]] != $placed} {
  error "pin lists hold $placed pins for $ports ports"
}
puts "pins: [llength $south_pins] south, [expr {[llength $register_pins] + [llength $middle_pins]}] north, south pitch $south_step um"

save_stage 2_3_pins.odb
