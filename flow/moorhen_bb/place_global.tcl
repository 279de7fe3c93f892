# ==========================================================================
# place_global.tcl: chip-level global placement before scan stitching
# ==========================================================================

source flow/moorhen_bb/views.tcl

set build $::env(CHIP_BUILD)

set_thread_count $::env(THREADS)
read_db $build/pdn.odb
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
# Placement
# ==========================================================================

# The cells fill the channels between the blocks, so the target density is
# held near the plan's utilization to leave room for repair and the tree.
# Timing-driven placement stopped in its own rebuffering on this netlist
# (RSZ-2008 once, an abort in the required-time search once), so setup is
# repaired after placement instead.
global_placement -density 0.60 -pad_left 1 -pad_right 1

write_db $build/place_global.odb
