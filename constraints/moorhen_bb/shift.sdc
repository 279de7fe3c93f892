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

# Tester budgets: a quarter of the period each way, at the pins
set tester_budget  [expr {0.25 * $clk_period}]
set tester_inputs  [get_ports {rst_n scan_en hclk_rx rf*_rxd[*] host_rxd[*]}]
set tester_outputs [get_ports {rf*_txd rf*_ctl host_txd[*] host_irq host_sync}]

set_input_delay  -clock clk -max $tester_budget $tester_inputs
set_input_delay  -clock clk -min 0.0            $tester_inputs
set_output_delay -clock clk -max $tester_budget $tester_outputs
set_output_delay -clock clk -min 0.0            $tester_outputs
