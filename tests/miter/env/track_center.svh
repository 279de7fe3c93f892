// ==========================================================================
// track_center.svh: one slot buffer access at a time, as pd_mover does
// ==========================================================================

// A new buf_req waits for the buf_ack of the last one, and may come in
// that cycle. A track reset ends the access without an answer. pd_mover
// takes buf_rdata only with the buf_ack of a read.
reg center_outstanding   = 1'b0;
reg center_request_write = 1'b0;

always @(posedge formal_clock) begin
  if (!rst_n || cfg_reset) begin
    center_outstanding <= 1'b0;
  end else if (buf_req) begin
    center_outstanding   <= 1'b1;
    center_request_write <= buf_write;
  end else if (clean_buf_ack) begin
    center_outstanding <= 1'b0;
  end
end

always @* begin
  if (center_outstanding && !clean_buf_ack) begin
    assume (!buf_req);
  end
end
