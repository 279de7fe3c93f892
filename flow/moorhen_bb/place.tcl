# ==========================================================================
# place.tcl: chip-level repair and legal placement of the stitched chip
# ==========================================================================

source flow/moorhen_bb/views.tcl

set build $::env(CHIP_BUILD)

set_thread_count $::env(THREADS)
read_db $build/place_stitched.odb
chip_read_libs {slow fast}
read_sdc constraints/moorhen_bb/func.sdc
source flow/common/rc.tcl
source flow/moorhen_bb/rc.tcl
chip_match_estimates
source flow/common/routing.tcl

# Before the tree clk is ideal, but the forwarded clocks already get the
# delay of their register, gate and output pad, from which the radio and
# host budgets count.
set_propagated_clock [get_clocks {sclk0_gate sclk1_gate sclk_host_gate sclk0 sclk1 hclk_tx}]
chip_keep_nets

# ==========================================================================
# Repair
# ==========================================================================

# Slew, capacitance and fanout
# The output pads' slew into the board's 10 pF stays above their Liberty
# limit whatever drives them; sign-off holds those pins to the tables' range.
# Repair skips a net held constant, so scan_en and test_mode are released
# while it runs: their nets reach every scan flop and every test select.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legal placement
# Global placement leaves some cells over the tracks, whose middle lies
# beyond the legalizer's default reach of 100 rows, so the first pass may
# move cells further. Setup is repaired after it, on the legal places.
chip_pull_into_rows
detailed_placement -max_displacement {500 600}

# Setup, with placement wire estimates
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"

chip_pull_into_rows
detailed_placement
optimize_mirroring
check_placement -verbose

# ==========================================================================
# Reports and database
# ==========================================================================

estimate_parasitics -placement

set report [open $build/place.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-8s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

set block     [ord::get_db_block]
set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    incr cells
  }
}
puts $report [format "%-34s %12d" "chip standard cells" $cells]
puts $report [format "%-34s %12.1f" "chip standard-cell area (um2)" $cell_area]
close $report

report_checks -path_delay max -group_path_count 5 -format end -corner slow > $build/place_setup.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -corner fast > $build/place_hold.rpt
report_checks -path_delay min -corner fast >> $build/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_drv.rpt

# Supplies of the cells that repair added
global_connect

write_db $build/place.odb
write_def $build/place.def
