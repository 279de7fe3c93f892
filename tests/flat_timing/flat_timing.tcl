# ==========================================================================
# flat_timing.tcl: one mode and corner of the chip, timed flat
# ==========================================================================

source flow/common/kit.tcl

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

# Pad Liberty at each corner's core supply
set io_libs {
  slow sg13g2_io_slow_1p08V_3p0V_125C
  fast sg13g2_io_fast_1p32V_3p6V_m40C
}

# ==========================================================================
# Views, netlists and parasitics
# ==========================================================================

read_liberty [kit_cell_lib $corner]
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty [kit_sram_lib $macro $corner]
}
read_liberty $kit_platform/lib/[dict get $io_libs $corner].lib

# The track's netlist defines the module that the chip instantiates five times
read_verilog $::env(FLAT_TRACK_NETLIST)
read_verilog $::env(FLAT_CHIP_NETLIST)
link_design moorhen_bb

# Both levels in one file, joined at the track pins. Read per instance, the
# track's pin nets would be left out of the chip nets that they belong to.
read_spef $::env(FLAT_SPEF)
report_parasitic_annotation -report_unannotated > $::env(FLAT_ANNOTATION)

# Constraints of the mode, with the clock trees built
set ::clock_tree_built 1
read_sdc constraints/moorhen_bb/$mode.sdc

# ==========================================================================
# Results
# ==========================================================================

puts "instances [llength [get_cells -hierarchical *]]"
puts "tracks [llength [get_cells u_track*]]"
foreach {check path_delay} {setup max hold min} {
  puts [format "result %s %.4f %.4f" $check [sta::worst_slack -$path_delay] [sta::total_negative_slack -$path_delay]]
}

report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout input_pins} >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout input_pins} >> $report
foreach {check path_delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count 1] {
    puts [format "worst %s %.4f %s %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
