// ==========================================================================
// host_rx.sv: host receive nibble write into the FIFO
// ==========================================================================

module host_rx (
  input  logic       hrx_rst_n,
  input  logic [3:0] host_rxd,
  input  logic       fifo_full,
  output logic       fifo_write,
  output logic [3:0] fifo_data
);

  // The FIFO entry is the capture register, so each nibble is written at the
  // hclk_rx edge that samples it and no later edge is needed to pass it on.
  // Idle nibbles are written too, since the decoder hunts for the start code.
  assign fifo_write = hrx_rst_n && !fifo_full;
  assign fifo_data  = host_rxd;

endmodule
