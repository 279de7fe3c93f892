# ==========================================================================
# abstract.tcl: LEF or one corner's Liberty view of the track
# ==========================================================================

source flow/common/views.tcl

set build    $::env(TRACK_BUILD)
set database $::env(TRACK_VIEW_ODB)
set view     $::env(TRACK_VIEW)

set_thread_count $::env(TRACK_THREADS)

# Physical view
# Occupied layers are blocked whole, so the chip routes over the track on
# TopMetal2 only and joins its supply at the TopMetal1 pins.
if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $build/track.lef

# Timing view, one corner alone
# The chip applies its own derates to the view's arcs, so they are left out
# here, and so are the chip-side driver and load (see ports.sdc). A routed
# database comes with its built clock tree, whose latency the arcs then
# carry, and with the parasitics of the view's own corner (extract.tcl):
# maximum RC in the slow view, nominal in typ and minimum RC in fast, as
# sign-off extracts each corner. A placed database (CI's early run) has
# neither, and its view takes estimates.
} else {
  set track_timing_view 1
  set spef [file rootname $database]_$view.spef
  set ::clock_tree_built [string match *final.odb $database]
  if {$::clock_tree_built && ![file exists $spef]} {
    error "abstract: no parasitics $spef of corner $view for $database"
  }
  flow_open_db $database RM_IHPSG13_1P_256x32_c2_bm_bist $view constraints/track/func.sdc
  unset_timing_derate
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    read_spef $spef
    report_parasitic_annotation
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name track_$view -cell_name track $build/track_$view.lib
}
