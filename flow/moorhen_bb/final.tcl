# ==========================================================================
# final.tcl: chip final database, DEF and netlist
# ==========================================================================

source flow/moorhen_bb/views.tcl

set build      $::env(CHIP_BUILD)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set_thread_count $::env(THREADS)
read_db $build/eco.odb

# Hand-off database, DEF and netlist
global_connect
flow_check_supplies
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# Parasitics come from extract.tcl, in a session of its own

# ==========================================================================
# Reports
# ==========================================================================

# Slack is reported by final_report.tcl, one corner a session
set markers 0
if {[file exists $build/eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $build/eco_drc.rpt]]
}
set antennas [check_antennas -report_file $build/final_antenna.rpt]

lassign [chip_cell_area] cells area
set report [open $build/final.rpt w]
puts $report [format "%-34s %12d" "chip standard cells" $cells]
puts $report [format "%-34s %12.1f" "chip standard-cell area (um2)" $area]
puts $report [format "%-34s %12d" "router violations" $markers]
puts $report [format "%-34s %12d" "antenna violations" $antennas]
close $report
