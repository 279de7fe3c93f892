// ==========================================================================
// track_reset_quiet.svh: center leaves a track alone around its reset
// ==========================================================================

// As slot_sched and pd_mover drive the track: no event, hop load, ACK load
// or buffer request while rst_n is low or cfg_reset is high, nor in the
// two cycles after (slot_sched's settled term).
reg [2:0] track_held = 3'b111;

always @(posedge formal_clock) begin
  track_held <= {track_held[1:0], !rst_n || cfg_reset};
end

always @* begin
  if (!rst_n || cfg_reset || track_held[0] || track_held[1]) begin
    assume (!sch_event && !sch_hop_load && !sch_ack_load && !buf_req);
  end
end
