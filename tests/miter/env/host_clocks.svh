// ==========================================================================
// host_clocks.svh: hclk_rx against clk in the host miter
// ==========================================================================

// One formal step is half a clk period (4.26 ns). Each hclk_rx level lasts
// at least four steps, so hclk_rx runs at up to 29 MHz and may stop.
reg [2:0] hclk_rx_level_steps = 3'd0;

always @(posedge formal_clock) begin
  if (hclk_rx != $past(hclk_rx)) begin
    hclk_rx_level_steps <= 3'd1;
  end else if (hclk_rx_level_steps != 3'd7) begin
    hclk_rx_level_steps <= hclk_rx_level_steps + 3'd1;
  end
end

always @(posedge formal_clock) begin
  if (formal_step != 0 && hclk_rx != $past(hclk_rx)) begin
    assume (hclk_rx_level_steps >= 3'd4);
  end
end
