# ==========================================================================
# extract.tcl: chip parasitics as sign-off extracts them
# ==========================================================================

# Extraction changes the wires that it reads (the router's patches are
# dropped), so it runs in a session of its own and writes no database.
source flow/moorhen_bb/rc.tcl

set build     $::env(CHIP_BUILD)
set stage     $::env(EXTRACT_STAGE)

set_thread_count $::env(THREADS)
read_db $build/$stage.odb

# Each via cut gets the technology LEF's resistance; the slow corner has
# 12% more capacitance (maximum RC) and the fast corner 12% less (minimum
# RC), as in sign-off's extraction (flow/common/extraction.tcl). The
# capacitance is scaled in place, so the fast factor is taken against the
# slow one.
extraction_run typ
write_spef $build/${stage}_nominal.spef
set slow_scale [dict get $extraction_capacitance_scale slow]
set fast_scale [dict get $extraction_capacitance_scale fast]
adjust_rc -cc_factor $slow_scale -gndc_factor $slow_scale
write_spef $build/${stage}_slow.spef
adjust_rc -cc_factor [expr {$fast_scale / $slow_scale}] -gndc_factor [expr {$fast_scale / $slow_scale}]
write_spef $build/${stage}_fast.spef
