# ==========================================================================
# extract.tcl: chip parasitics as sign-off extracts them
# ==========================================================================

# Extraction changes the wires that it reads (the router's patches are
# dropped), so it runs in a session of its own and writes no database.
source flow/moorhen_bb/rc.tcl

set build     $::env(CHIP_BUILD)
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set stage     $::env(EXTRACT_STAGE)

set_thread_count $::env(THREADS)
read_db $build/$stage.odb

# Each via cut gets the technology LEF's resistance, and the slow corner
# 12% more capacitance, as in sign-off's extraction
dict for {via ohms} $chip_cut_resistance {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/${stage}_nominal.spef
adjust_rc -cc_factor $chip_slow_capacitance -gndc_factor $chip_slow_capacitance
write_spef $build/${stage}_slow.spef
