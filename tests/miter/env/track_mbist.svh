// ==========================================================================
// track_mbist.svh: BIST inputs in the order that mbist_ctrl drives them
// ==========================================================================

// bist_start comes with bist_enable high in that cycle and the two before,
// and bist_enable stays high from bist_start until bist_done has
// cleared and risen again.
// bist_enable is high only inside bist_quiesce, and no slot buffer access
// is made while bist_quiesce is high, because MBIST starts only with
// slot_sched stopped and every track in reset.
reg [1:0] enable_history = 2'b00;
reg       enable_last    = 1'b0;
reg       run_open       = 1'b0;
reg       run_cleared    = 1'b0;

always @(posedge formal_clock) begin
  enable_history <= {enable_history[0], bist_enable};
  enable_last    <= bist_enable;
  if (!rst_n) begin
    run_open    <= 1'b0;
    run_cleared <= 1'b0;
  end else if (bist_start) begin
    run_open    <= 1'b1;
    run_cleared <= 1'b0;
  end else if (run_open && !clean_bist_done) begin
    run_cleared <= 1'b1;
  end else if (run_open && run_cleared && clean_bist_done) begin
    run_open <= 1'b0;
  end
end

always @* begin
  if (bist_start) begin
    assume (bist_enable && enable_history == 2'b11);
  end
  if (run_open) begin
    assume (bist_enable);
  end
  if (bist_enable) begin
    assume (bist_quiesce);
  end
  if (bist_quiesce) begin
    assume (!buf_req);
  end
end
