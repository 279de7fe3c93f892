# ==========================================================================
# extraction.tcl: parasitic extraction settings of both levels
# ==========================================================================

# Sign-off extracts with the kit's rules for the flow (nominal), gives each
# via cut the technology LEF's resistance, and scales every capacitance,
# coupling included, by 1.12 at the slow corner (maximum RC) and by 0.88 at
# the fast corner (minimum RC); wire resistance is left nominal at every
# corner ('signoff help timing', corners and parasitics, and the note of its
# corners check). The flow extracts alike, so that its parasitics of a
# corner are sign-off's.
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set extraction_cut_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set extraction_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Extract the open database at one corner. Extraction changes the wires
# that it reads (the router's patches are dropped), so the caller writes no
# database after it.
proc extraction_run {corner} {
  if {![dict exists $::extraction_capacitance_scale $corner]} {
    error "extraction: no capacitance scale for corner '$corner'"
  }
  dict for {via ohms} $::extraction_cut_resistance {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "extraction: no layer $via in the technology"
    }
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  set scale [dict get $::extraction_capacitance_scale $corner]
  if {$scale != 1.0} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
  }
}
