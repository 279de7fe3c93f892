# ==========================================================================
# shift.sdc: chip constraints in scan test at 25 MHz
# ==========================================================================

set clk_period 40.0

source constraints/moorhen_bb/common.sdc

# Test mode: the clock mux gives the hclk_rx domain clk, the reset
# synchronizers pass rst_n and the chain outputs reach the rf*_txd pads.
# scan_en stays free, so that both shift and capture paths are timed, and
# the two clock domains are timed as one with no crossing exceptions.
set_case_analysis 1 [get_ports test_mode]

# Tester budgets, at the pins (the specification's shift entry,
# input_pct = [12.5, 25.0] and output_pct = [0.0, 25.0] of the 40 ns period):
# the tester changes every input 5 to 10 ns after the rising edge of clk at
# its pin, and strobes the outputs in the last 10 ns of the period. The 5 ns
# minimum is longer than the CLK pad and clock tree (1.7 to 2.3 ns in run
# R18), so an input register's hold needs no delay cells in its data path.
set tester_input_min  [expr {0.125 * $clk_period}]
set tester_input_max  [expr {0.25 * $clk_period}]
set tester_output_max [expr {0.25 * $clk_period}]
set tester_inputs  [get_ports {rst_n scan_en hclk_rx rf*_rxd[*] host_rxd[*]}]
set tester_outputs [get_ports {rf*_txd rf*_ctl host_txd[*] host_irq host_sync}]

set_input_delay  -clock clk -max $tester_input_max  $tester_inputs
set_input_delay  -clock clk -min $tester_input_min  $tester_inputs
set_output_delay -clock clk -max $tester_output_max $tester_outputs
set_output_delay -clock clk -min 0.0                $tester_outputs
