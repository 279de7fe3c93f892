// ==========================================================================
// host_quiet.svh: host idles from a reset until READY has arrived
// ==========================================================================

// The host samples host_txd at each hclk_tx rising edge and recognizes the
// READY packet (A5 C0 00 00 and two CRC bytes). From rst_n or a link reset
// request until the last READY nibble, host_rxd stays at 0x0.
reg        host_hclk_tx_last = 1'b0;
reg [31:0] host_window       = 32'd0;
reg [2:0]  host_crc_nibbles  = 3'd0;
reg        host_quiet        = 1'b1;

wire host_sample = clean_hclk_tx && !host_hclk_tx_last;

always @(posedge formal_clock) begin
  host_hclk_tx_last <= clean_hclk_tx;
  if (!rst_n || clean_link_reset_request) begin
    host_quiet       <= 1'b1;
    host_crc_nibbles <= 3'd0;
    host_window      <= 32'd0;
  end else if (host_sample) begin
    host_window <= {host_window[27:0], clean_host_txd};
    if (host_crc_nibbles != 3'd0) begin
      host_crc_nibbles <= host_crc_nibbles + 3'd1;
      if (host_crc_nibbles == 3'd4) begin
        host_quiet       <= 1'b0;
        host_crc_nibbles <= 3'd0;
      end
    end else if (host_quiet && {host_window[27:0], clean_host_txd} == 32'hA5C00000) begin
      host_crc_nibbles <= 3'd1;
    end
  end
end

always @* begin
  if (host_quiet) begin
    assume (host_rxd == 4'h0);
  end
end
