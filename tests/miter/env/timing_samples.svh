// ==========================================================================
// timing_samples.svh: samples as the track feeds timing_rec
// ==========================================================================

// rf_rx gives a sample every third launch strobe (15 cycles) and none after
// a track reset until align, since its rx_enable is cleared by the reset
// and set only by align. A gap of eight cycles is enough for one point.
reg       align_seen = 1'b0;
reg [3:0] sample_gap = 4'd0;

always @(posedge formal_clock) begin
  if (!rst_n) begin
    align_seen <= 1'b0;
  end else if (align) begin
    align_seen <= 1'b1;
  end
  if (freq_valid) begin
    sample_gap <= 4'd0;
  end else if (sample_gap != 4'd15) begin
    sample_gap <= sample_gap + 4'd1;
  end
end

always @* begin
  if (!rst_n || !align_seen || sample_gap < 4'd7) begin
    assume (!freq_valid);
  end
end
