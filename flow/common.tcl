# Views, constraints and checks shared by the flow's stages

proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# Every name in the SDCs must match an object, so the reader's own warnings stop the flow.
# The flow reads its three files, a sign-off mode names its own.
proc read_constraints {{sdcs {}}} {
  if {![llength $sdcs]} {
    set sdcs [list $::env(SDC_FILE) $::env(SCAN_SDC_FILE) $::env(TEST_SDC_FILE)]
  }
  foreach sdc $sdcs {
    tee -variable messages [list read_sdc $sdc]
    set misses [regexp -all -inline -line {^.*not found.*$} $messages]
    if {[llength $misses]} {
      error "[file tail $sdc] names objects that do not exist:\n[join $misses \n]"
    }
  }
  source $::env(KIT_DIR)/setRC.tcl
}

proc load_stage {odb} {
  read_libraries
  read_db $::env(FLOW_BUILD)/$odb
  read_constraints
}

proc save_stage {odb} {
  write_db $::env(FLOW_BUILD)/$odb
}

# Scan flops and cells with four or more inputs keep one free site on each side, under
# the fab's pin-density rule. The rule is set by master, so resized and new cells keep it.
proc pad_wide_cells {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          incr inputs
        }
      }
      if {$inputs >= $::env(PAD_MIN_INPUTS) || [string match sg13g2_sdf* [$master getName]]} {
        lappend padded [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)
  return $padded
}

proc report_file {name} {
  return $::env(FLOW_BUILD)/reports/$name
}
