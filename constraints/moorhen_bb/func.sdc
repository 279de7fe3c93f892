# ==========================================================================
# func.sdc: chip constraints in functional operation
# ==========================================================================

set clk_period 8.51

# Host receive clock, asynchronous to clk
create_clock -name hclk_rx -period 40.0 [get_ports hclk_rx]

source constraints/moorhen_bb/common.sdc

# Functional mode: scan muxes pass functional data, hclk_rx clocks its domain
set_case_analysis 0 [get_ports test_mode]
# Functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ==========================================================================
# Radio interface
# ==========================================================================

# Budgets at the pins against the forwarded clock of each radio
# Every port is a pad, so each budget counts from the clock's edge at its own
# pin and the delays name the clock alone, with no reference register.
set radio_inputs_0  [get_ports {rf1_rxd[*] rf2_rxd[*] rf3_rxd[*]}]
set radio_inputs_1  [get_ports {rf4_rxd[*] rf5_rxd[*]}]
set radio_outputs_0 [get_ports {rf1_txd rf1_ctl rf2_txd rf2_ctl rf3_txd rf3_ctl}]
set radio_outputs_1 [get_ports {rf4_txd rf4_ctl rf5_txd rf5_ctl}]

set_input_delay  -clock sclk0 -max 27.7 $radio_inputs_0
set_input_delay  -clock sclk0 -min 0.0  $radio_inputs_0
set_input_delay  -clock sclk1 -max 27.7 $radio_inputs_1
set_input_delay  -clock sclk1 -min 0.0  $radio_inputs_1
set_output_delay -clock sclk0 -max 27.7 $radio_outputs_0
set_output_delay -clock sclk0 -min 0.0  $radio_outputs_0
set_output_delay -clock sclk1 -max 27.7 $radio_outputs_1
set_output_delay -clock sclk1 -min 0.0  $radio_outputs_1

# The registers that sample rf*_rxd are enabled on one phase only, so they
# load at the clk edge that coincides with the next sclk rising edge, five
# clk cycles after the radio launched the nibble. Setup is checked at that
# edge and hold at the clk edge of the launching sclk edge. A testbench
# assertion in every track checks that these registers change only on their
# phase.
set_multicycle_path -setup 5 -end -from [get_ports {rf*_rxd[*]}]
set_multicycle_path -hold  4 -end -from [get_ports {rf*_rxd[*]}]

# The registers that drive rf*_txd and rf*_ctl are enabled on one phase only,
# so they launch one clk cycle after an sclk rising edge, and the radio
# samples at the next sclk rising edge, four clk cycles later. Hold is checked
# against the sclk edge before the launch. The launch checks in frame_tx,
# rf_ctl and the chip top assert that these outputs change only on their
# phase, track resets included. Only the chip reset clears them off phase.
set_multicycle_path -setup 4 -start -to [get_ports {rf*_txd rf*_ctl}]
set_multicycle_path -hold  4 -start -to [get_ports {rf*_txd rf*_ctl}]

# ==========================================================================
# Host link
# ==========================================================================

# host_rxd is sampled by the receive FIFO entries on hclk_rx, at the pin
# against hclk_rx
set_input_delay  -clock hclk_rx -max 16.0 [get_ports {host_rxd[*]}]
set_input_delay  -clock hclk_rx -min 0.0  [get_ports {host_rxd[*]}]

# Outputs at the pins against the forwarded hclk_tx
set host_outputs [get_ports {host_txd[*] host_irq host_sync}]
set_output_delay -clock hclk_tx -max 17.0 $host_outputs
set_output_delay -clock hclk_tx -min 0.0  $host_outputs

# The registers that drive the host outputs are enabled on one phase only,
# so they launch one clk cycle after an hclk_tx rising edge, and the host
# samples at the next hclk_tx rising edge, four clk cycles later. Hold is
# checked against the hclk_tx edge before the launch. A testbench assertion
# at the chip level checks that these outputs change only on their phase.
set_multicycle_path -setup 4 -start -to $host_outputs
set_multicycle_path -hold  4 -start -to $host_outputs

# ==========================================================================
# Crossings and asynchronous inputs
# ==========================================================================

# hclk_rx and clk are asynchronous. Between them run the receive FIFO's Gray
# pointers and words, the ready flag and the link reset, each read through a
# two-stage synchronizer or after one. The bound of one clk period keeps the
# bits of a pointer within one capture edge of each other. Hold is not
# checked across the crossing, since no edge relation exists.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks hclk_rx] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk_rx]
set_false_path -hold -from [get_clocks hclk_rx] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk_rx]

# rst_n is asserted asynchronously and released through the reset
# synchronizers of both domains. Its wire to their first stages is bounded by
# one clk period, and hold has no edge to be checked against.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
