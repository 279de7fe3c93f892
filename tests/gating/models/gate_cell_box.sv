// ==========================================================================
// gate_cell_box.sv: clock gate cell as a box
// ==========================================================================

// Kept empty, so that read_slang leaves each gate as a cell for gating.py
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
endmodule
