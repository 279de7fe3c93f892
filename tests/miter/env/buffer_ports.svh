// ==========================================================================
// buffer_ports.svh: slot buffer masters as the chip drives them
// ==========================================================================

// The functional reset follows rst_n and, two cycles late, the track's
// TRACK_RESET bit. MBIST is accepted only with every track in reset, so
// the functional reset is also low from the rise of quiesce until
// A_BIST_EN is on. No master starts an access while quiesce is high: frame_rx and
// frame_tx need scheduler events, and pd_mover needs a verdict or a
// refresh window, none of which the stopped scheduler gives during a run.
// The center leaves a track in reset alone, makes one access at a time,
// and takes rdata only with the center_ack of a read, as frame_tx does
// with tx_valid.
reg center_outstanding   = 1'b0;
reg center_request_write = 1'b0;
reg quiesce_last         = 1'b0;
reg quiesce_early        = 1'b0;
reg [1:0] reset_bit_history = 2'b00;

always @(posedge formal_clock) begin
  quiesce_last  <= clean_quiesce;
  quiesce_early <= clean_quiesce && (quiesce_early || !quiesce_last) && !clean_bist_port_on;
  reset_bit_history <= {reset_bit_history[0], cfg_track_reset[1]};
  if (buf_req) begin
    center_request_write <= buf_write;
  end
  if (!func_rst_n) begin
    center_outstanding <= 1'b0;
  end else if (buf_req) begin
    center_outstanding <= 1'b1;
  end else if (clean_center_ack) begin
    center_outstanding <= 1'b0;
  end
end

always @* begin
  if (!rst_n || (cfg_track_reset[1] && reset_bit_history == 2'b11) || quiesce_early) begin
    assume (!func_rst_n);
  end
  if (!func_rst_n || clean_quiesce) begin
    assume (!rx_write && !tx_read);
  end
  if (!func_rst_n || clean_quiesce || (center_outstanding && !clean_center_ack)) begin
    assume (!buf_req);
  end
end
