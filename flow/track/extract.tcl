# ==========================================================================
# extract.tcl: the routed track's parasitics at one corner
# ==========================================================================

# Sign-off's extraction of the corner (flow/common/extraction.tcl): maximum
# RC at slow, nominal at typ and minimum RC at fast. The corner's timing
# view is written from this file (abstract.tcl). Extraction changes the
# wires that it reads, so this session writes no database.
source flow/common/extraction.tcl

set build  $::env(TRACK_BUILD)
set corner $::env(TRACK_VIEW)

set_thread_count $::env(TRACK_THREADS)
read_db $build/final.odb
extraction_run $corner
write_spef $build/final_$corner.spef
