// ==========================================================================
// lint.vlt: Verilator waivers for the track lint
// ==========================================================================

`verilator_config

// Kit SRAM and cell models
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/sg13g2_stdcell/verilog/*"

// Scan ports are connected by the flow's scan stitching
lint_off -rule UNUSEDSIGNAL -file "*rtl/track.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/track.sv" -match "*scan_en*"

// Reset nets also appear in the assertions' disable clauses
lint_off -rule SYNCASYNCNET -file "*rtl/*.sv"
