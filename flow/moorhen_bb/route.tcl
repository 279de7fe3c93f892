# ==========================================================================
# route.tcl: chip detailed route of the filled chip
# ==========================================================================

source flow/moorhen_bb/views.tcl
source flow/moorhen_bb/reroute.tcl

set build        $::env(CHIP_BUILD)
set antenna_cell sg13g2_antennanp
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Router threads, held apart from the other stages' count
set_thread_count $::env(ROUTE_THREADS)
read_db $build/route_global.odb
chip_read_libs {slow fast}
set ::clock_tree_built 1
read_sdc constraints/moorhen_bb/func.sdc
source flow/common/rc.tcl
source flow/moorhen_bb/rc.tcl
chip_match_estimates
source flow/common/routing.tcl

if {![grt::have_routes]} {
  error "route_global.odb holds no global route"
}

detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas left by the detailed route's own wires
# Each round frees room for the diodes, repairs, and routes again the nets
# whose pins the diodes or the legalizer changed, then refills. Cells in a
# unit region join it, and new ones are pulled onto the rows.
set round 0
while {[check_antennas -report_file $build/route_antenna.rpt] && $round < 3} {
  remove_fillers
  set before [chip_snapshot]
  global_route -start_incremental
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
  chip_group_region_cells
  chip_pull_into_rows
  detailed_placement
  chip_release_touched_nets $before
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}

flow_check_supplies
write_db $build/route.odb
