# ==========================================================================
# route_global.tcl: global route, repair, antennas and fill
# ==========================================================================

source flow/common/views.tcl
source flow/track/report.tcl

set build         $::env(TRACK_BUILD)
set antenna_cell  sg13g2_antennanp
set fill_cells    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set_thread_count $::env(TRACK_THREADS)
set ::clock_tree_built 1
flow_open_db $build/cts.odb RM_IHPSG13_1P_256x32_c2_bm_bist {slow fast} constraints/track/flow.sdc
set_propagated_clock [all_clocks]

# ==========================================================================
# Diodes at the block's inputs and at the slot buffer's pins
# ==========================================================================

# The chip's wire to a track input and the slot buffer's own metal are
# outside what check_antennas counts here, so each such gate gets a diode
# beside it before the route (flow/common/diodes.tcl)
source flow/common/diodes.tcl
flow_port_diodes $antenna_cell
flow_macro_diodes $antenna_cell RM_IHPSG13_*
detailed_placement
check_placement -verbose
global_connect

# ==========================================================================
# Global route
# ==========================================================================

# The router stops with an error where overflow remains
global_route -congestion_iterations 50 -congestion_report_file $build/route_global_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack stdout "global route"

# Repair on routed wire lengths, with the placement stage's margins
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.04 -setup_margin 0.0

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_global_congestion_repair.rpt

# ==========================================================================
# Antennas
# ==========================================================================

# Diodes or layer jumpers where the routed wires break the kit's antenna
# ratios, with 10% to spare for the detailed route's own wire lengths
repair_antennas $antenna_cell -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build/route_global_antenna.rpt

# ==========================================================================
# Fill
# ==========================================================================

# Plain fill only, because the kit's decap cells break Metal1 spacing (M1.b)
# beside some cells. Filled before detailed routing, the rows route clean.
filler_placement $fill_cells
check_placement -verbose
global_connect
flow_check_supplies

# ==========================================================================
# Reports
# ==========================================================================

estimate_parasitics -global_routing
track_reports $build route_global

write_db $build/route_global.odb
