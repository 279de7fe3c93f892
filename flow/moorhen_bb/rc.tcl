# ==========================================================================
# rc.tcl: chip wire estimates matched to the sign-off extraction
# ==========================================================================

# Sign-off extracts the slow corner at maximum RC, with 12% more
# capacitance, and gives every via cut the technology LEF's resistance. Run
# R10 read 0.49 ns less setup slack at sign-off than at the flow's own
# extraction, and three capacitance misses through repair's 40% margin.
# The chip's slow-corner estimates scale the platform's capacitance alike.
# The platform correlated its layer values with its own via resistance, and
# estimates with the cut resistance in their place read 3.2 ns short of the
# extraction, so that stays for extraction alone.
# The values are those of extraction.tcl, which both levels share.
source flow/common/extraction.tcl
set chip_cut_resistance   $extraction_cut_resistance
set chip_slow_capacitance [dict get $extraction_capacitance_scale slow]

# Estimates: scaled wire capacitance at the slow corner
proc chip_match_estimates {} {
  set platform_rc [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set scaled 0
  foreach line [split [read $platform_rc] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      set_layer_rc -corner slow -layer $layer -resistance $res -capacitance [expr {$cap * $::chip_slow_capacitance}]
      incr scaled
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
      set_wire_rc -corner slow $kind -resistance $res -capacitance [expr {$cap * $::chip_slow_capacitance}]
      incr scaled
    }
  }
  close $platform_rc
  if {$scaled != 7} {
    error "rc: $scaled of the platform's 7 layer and wire values were scaled for the slow corner"
  }
}
