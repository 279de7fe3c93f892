# ==========================================================================
# ports.sdc: track margins, port budgets, drive and load
# ==========================================================================

set period [get_property [get_clocks clk] period]

# Clock margins
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
source flow/common/derate.tcl

# Chip-side drive and load
# The outputs carry the chip wire to the center: in run R8 the chip read up
# to 0.39 pF on a track's buf_rdata pins, and a port buffer sized for 0.02 pF
# took 3.7 ns to drive it (setup -0.93 ns at pd_mover). Each output is sized
# for 0.35 pF.
# The timing views are written without them, because a driver on the clock
# port would be counted into every arc of the view; the views' output arcs
# are tables over the load.
if {![info exists ::track_timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.35 [all_outputs]
}

# ==========================================================================
# Port budgets
# ==========================================================================

# Every port is registered inside the track. The wire across the chip and the
# partner's register get 60% of the period, the track keeps 40%.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set outside_max  [expr {0.60 * $period}]
set inputs       [all_inputs -no_clocks]

# Center interfaces: scheduler, slot buffer, configuration and MBIST
set_input_delay  {*}$outside -max $outside_max $inputs
set_input_delay  {*}$outside -min 0.0          $inputs
set_output_delay {*}$outside -max $outside_max [all_outputs]
set_output_delay {*}$outside -min 0.0          [all_outputs]

# Radio interface
# rf_rxd, rf_txd and rf_ctl are registers enabled on the sclk phase. Their
# multicycle paths are stated against the forwarded clocks at the chip level,
# so the track gives them the single-cycle budget above.
