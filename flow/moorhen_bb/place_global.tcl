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

# Host receive reset synchronizer
# Placement pulls it toward the rst_n pad, over 1 mm from the domain that it
# releases, and its clock leaf then broke the clock slew limit (219.7 ps in
# run R8). It goes beside the host receive clock mux, ahead of scan
# stitching, and legalization settles it there.
set block [ord::get_db_block]
set mux_location [[$block findInst u_clk_rst.u_hclk_rx_mux.u_cell] getLocation]
set moved 0
foreach inst [$block getInsts] {
  if {[string match "u_clk_rst.u_hrx_reset_sync.*" [$inst getName]]} {
    $inst setLocation {*}$mux_location
    incr moved
  }
}
if {$moved < 2} {
  error "place_global: host receive reset synchronizer not found"
}
puts "place_global: $moved cells of the host receive reset synchronizer moved beside its clock mux"

write_db $build/place_global.odb
