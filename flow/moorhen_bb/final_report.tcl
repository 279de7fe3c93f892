# ==========================================================================
# final_report.tcl: chip slack at one corner on extracted parasitics
# ==========================================================================

source flow/moorhen_bb/views.tcl

set build  $::env(CHIP_BUILD)
set corner $::env(CHIP_CORNER)

# One corner a session
# With both corners loaded, the forwarded clocks' latency mixes them, and the
# radio outputs read over a nanosecond short of what either corner gives.
read_db $build/final.odb
chip_read_libs [list $corner]
set ::clock_tree_built 1
read_sdc constraints/moorhen_bb/func.sdc
read_spef $build/final_$corner.spef

set report [open $build/final.rpt a]
puts $report [format "%-8s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report

report_checks -path_delay max -group_path_count 5 -format end > $build/final_setup_$corner.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $build/final_setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/final_hold_$corner.rpt
report_checks -path_delay min >> $build/final_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_drv_$corner.rpt
