// ==========================================================================
// lint.vlt: Verilator waivers for the demodulator lint
// ==========================================================================

`verilator_config

// Reset nets also appear in the assertions' disable clauses
lint_off -rule SYNCASYNCNET -file "*rtl/*.sv"

// The kit's cell models are read for the clock gate cell alone
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
