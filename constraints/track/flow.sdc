# ==========================================================================
# flow.sdc: track constraints for placement and repair
# ==========================================================================

# test_mode and scan_en are left free, so that repair covers functional and
# shift paths in one pass. The sign-off modes hold them by case analysis.
create_clock -name clk -period 8.51 [get_ports clk]

source constraints/track/ports.sdc

# Port hold margin
# Detailed routing moves the mean register clock arrival, the reference of
# the port budgets, against the port registers. In run R41 it took 0.05 ns
# of hold from cfg_pd_words[2] after global route, and sign-off read
# -0.003 ns. Repair therefore sees every input 0.08 ns earlier than the
# sign-off constraints do.
set_input_delay {*}$outside -min -0.08 $inputs
