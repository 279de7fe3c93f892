// ==========================================================================
// pd_mover.sv: process data moves between slot buffers and images
// ==========================================================================

module pd_mover (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Configuration and status
  input  logic [4:0]          cfg_track_reset,
  input  logic [15:0]         sched_cycle_count,

  // Copy and refresh requests; the copy fields hold until the track's next copy_valid
  input  logic [4:0]          copy_valid,
  input  logic [4:0][2:0]     copy_slot,
  input  logic [4:0]          copy_parity,
  input  logic [4:0][5:0]     copy_device,
  input  logic [4:0][2:0]     copy_retries,
  input  logic [4:0]          refresh_open,
  input  logic [4:0]          refresh_close,
  output logic [4:0]          refresh_done,
  output logic                refresh_busy,

  // Slot buffer ports of the tracks
  output logic [4:0]          buf_req,
  output logic [4:0]          buf_write,
  output logic [4:0][7:0]     buf_addr,
  output logic [4:0][31:0]    buf_wdata,
  input  logic [4:0]          buf_ack,
  input  logic [4:0][31:0]    buf_rdata,

  // Input image, writes only (tie the port's m_we high)
  output logic                in_req,
  input  logic                in_grant,
  output logic                in_en,
  output logic [8:0]          in_addr,
  output logic [31:0]         in_wdata,

  // Output image, reads only (tie the port's m_we and m_wdata low)
  output logic                out_req,
  input  logic                out_grant,
  output logic                out_en,
  output logic [8:0]          out_addr,
  input  logic                out_rvalid,
  input  logic [31:0]         out_rdata
);

  // ------------------------------------------------------------------------
  // Pending copies and refresh windows
  // ------------------------------------------------------------------------

  typedef enum logic [2:0] {
    MOVE_IDLE,
    MOVE_BUF_READ,
    MOVE_IN_WAIT,
    MOVE_IN_WRITE,
    MOVE_OUT_WAIT,
    MOVE_OUT_READ,
    MOVE_OUT_DRAIN,
    MOVE_BUF_WRITE
  } move_t;

  logic            unit_clk;
  move_t           state_q;
  logic [2:0]      track_q;

  logic [4:0]      pending_q;
  logic [4:0]      window_q;
  logic [4:0][3:0] refresh_count_q;

  logic [4:0]      window_live;
  logic [4:0]      copy_work;
  logic [4:0]      refresh_work;
  logic [4:0]      work;
  logic [2:0]      rr_q;
  logic [2:0]      pick;
  logic            pick_valid;
  logic            start_copy;
  logic            start_refresh;
  logic            record_done;

  // A record may not start in the cycle that closes its window
  assign window_live = window_q & ~refresh_close & ~cfg_track_reset;

  // Copies go ahead of refreshes to free each pending copy before the next can arrive
  always_comb begin
    for (int track = 0; track < 5; track++) begin
      copy_work[track]    = pending_q[track] && !cfg_track_reset[track];
      refresh_work[track] = window_live[track] && !refresh_count_q[track][3];
    end
    work = (|copy_work) ? copy_work : refresh_work;
  end

  // Round robin from the track after the last one served
  always_comb begin
    pick_valid = 1'b0;
    pick       = rr_q;
    for (int offset = 5; offset >= 1; offset--) begin
      logic [3:0] candidate;
      candidate = {1'b0, rr_q} + 4'(offset);
      if (candidate >= 4'd5) begin
        candidate = candidate - 4'd5;
      end
      if (work[candidate[2:0]]) begin
        pick_valid = 1'b1;
        pick       = candidate[2:0];
      end
    end
  end

  assign start_copy    = (state_q == MOVE_IDLE) && pick_valid && pending_q[pick];
  assign start_refresh = (state_q == MOVE_IDLE) && pick_valid && !pending_q[pick];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q       <= '0;
      window_q        <= '0;
      refresh_count_q <= '0;
    end else begin
      for (int track = 0; track < 5; track++) begin
        if (cfg_track_reset[track]) begin
          pending_q[track] <= 1'b0;
        end else if (copy_valid[track]) begin
          pending_q[track] <= 1'b1;
        end else if (start_copy && pick == 3'(track)) begin
          pending_q[track] <= 1'b0;
        end

        if (cfg_track_reset[track]) begin
          window_q[track] <= 1'b0;
        end else if (refresh_open[track]) begin
          window_q[track] <= 1'b1;
        end else if (refresh_close[track]) begin
          window_q[track] <= 1'b0;
        end

        if (refresh_open[track]) begin
          refresh_count_q[track] <= '0;
        end else if (record_done && track_q == 3'(track) && window_q[track]) begin
          refresh_count_q[track] <= refresh_count_q[track] + 4'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Transfer engine
  // ------------------------------------------------------------------------

  logic            parity_q;
  logic [2:0]      slot_q;
  logic [5:0]      device_q;
  logic [2:0]      retries_q;
  logic [3:0]      word_q;
  logic [3:0]      issue_q;
  logic [3:0]      return_q;
  logic [7:0][31:0] data_q;

  logic            track_reset;
  logic            ack;
  logic [31:0]     ack_data;
  logic            drained;
  logic            read_issue;
  logic            write_issue;
  logic            buf_issue;
  logic            write_shift_q;
  logic [2:0]      buf_word;
  logic [7:0]      buf_area;

  assign track_reset = cfg_track_reset[track_q];
  assign ack         = buf_ack[track_q];
  assign ack_data    = buf_rdata[track_q];
  assign drained     = (return_q == issue_q);
  assign record_done = (state_q == MOVE_BUF_WRITE) && ack && (word_q == 4'd7) && !track_reset;

  // A track reset ends the transfer at once. A copy's image write no longer involves
  // the track and always finishes, to avoid a torn record in the input image.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q  <= MOVE_IDLE;
      track_q  <= '0;
      rr_q     <= 3'd4;
      word_q   <= '0;
      issue_q  <= '0;
      return_q <= '0;
    end else begin
      case (state_q)
        MOVE_IDLE: begin
          word_q <= '0;
          if (pick_valid) begin
            track_q <= pick;
            rr_q    <= pick;
            if (pending_q[pick]) begin
              state_q <= MOVE_BUF_READ;
            end else begin
              state_q <= MOVE_OUT_WAIT;
            end
          end
        end

        MOVE_BUF_READ: begin
          if (track_reset) begin
            state_q <= MOVE_IDLE;
          end else if (ack) begin
            if (word_q == 4'd7) begin
              state_q <= MOVE_IN_WAIT;
            end
            word_q <= word_q + 4'd1;
          end
        end

        MOVE_IN_WAIT: begin
          word_q <= '0;
          if (track_reset) begin
            state_q <= MOVE_IDLE;
          end else if (in_grant) begin
            state_q <= MOVE_IN_WRITE;
          end
        end

        MOVE_IN_WRITE: begin
          word_q <= word_q + 4'd1;
          if (word_q == 4'd8) begin
            state_q <= MOVE_IDLE;
          end
        end

        MOVE_OUT_WAIT: begin
          issue_q  <= '0;
          return_q <= '0;
          if (track_reset || !window_live[track_q]) begin
            state_q <= MOVE_IDLE;
          end else if (out_grant) begin
            state_q <= MOVE_OUT_READ;
          end
        end

        MOVE_OUT_READ: begin
          if (out_en) begin
            issue_q <= issue_q + 4'd1;
          end
          if (out_rvalid) begin
            return_q <= return_q + 4'd1;
          end
          if (track_reset || issue_q == 4'd7) begin
            state_q <= MOVE_OUT_DRAIN;
          end
        end

        MOVE_OUT_DRAIN: begin
          word_q <= '0;
          if (out_rvalid) begin
            return_q <= return_q + 4'd1;
          end
          if (drained) begin
            if (track_reset || !window_live[track_q] || issue_q != 4'd8) begin
              state_q <= MOVE_IDLE;
            end else begin
              state_q <= MOVE_BUF_WRITE;
            end
          end
        end

        MOVE_BUF_WRITE: begin
          if (track_reset) begin
            state_q <= MOVE_IDLE;
          end else if (ack) begin
            if (word_q == 4'd7) begin
              state_q <= MOVE_IDLE;
            end
            word_q <= word_q + 4'd1;
          end
        end

        default: begin
          state_q <= MOVE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start_copy) begin
      slot_q    <= copy_slot[pick];
      parity_q  <= copy_parity[pick];
      device_q  <= copy_device[pick];
      retries_q <= copy_retries[pick];
    end

    if (start_refresh) begin
      slot_q <= refresh_count_q[pick][2:0];
    end

    // Record words pass in order through a shift register
    if (state_q == MOVE_BUF_READ && ack) begin
      data_q <= {ack_data, data_q[7:1]};
    end else if (out_rvalid && (state_q == MOVE_OUT_READ || state_q == MOVE_OUT_DRAIN)) begin
      data_q <= {out_rdata, data_q[7:1]};
    end else if ((in_en && !word_q[3]) || write_shift_q) begin
      data_q <= {data_q[0], data_q[7:1]};
    end
  end

  // ------------------------------------------------------------------------
  // Slot buffer requests
  // ------------------------------------------------------------------------

  logic [2:0]  buf_track;
  logic        buf_write_q;
  logic [7:0]  buf_addr_q;
  logic [31:0] buf_wdata_q;

  // One access at a time: the next request leaves with the previous answer
  assign read_issue  = (state_q == MOVE_BUF_READ) && ack && !track_reset && (word_q != 4'd7);
  assign write_issue = !track_reset
                       && (((state_q == MOVE_BUF_WRITE) && ack && (word_q != 4'd7))
                           || ((state_q == MOVE_OUT_DRAIN) && drained && (issue_q == 4'd8)
                               && window_live[track_q]));
  assign buf_issue   = start_copy || read_issue || write_issue;

  always_comb begin
    buf_track = track_q;
    buf_word  = 3'(word_q + 4'd1);
    if (start_copy) begin
      buf_track = pick;
      buf_word  = 3'd0;
    end else if (state_q == MOVE_OUT_DRAIN) begin
      buf_word  = 3'd0;
    end
  end

  always_comb begin
    if (start_copy) begin
      buf_area = copy_parity[pick] ? 8'h80 : 8'h40;
      buf_area = buf_area | {2'b00, copy_slot[pick], 3'd0};
    end else if (state_q == MOVE_BUF_READ) begin
      buf_area = {parity_q ? 2'b10 : 2'b01, slot_q, 3'd0};
    end else begin
      buf_area = {2'b00, slot_q, 3'd0};
    end
  end

  // The record buffer moves on one cycle after a write leaves, off the arbitration path
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_req       <= '0;
      buf_write_q   <= 1'b0;
      write_shift_q <= 1'b0;
    end else begin
      for (int track = 0; track < 5; track++) begin
        buf_req[track] <= buf_issue && buf_track == 3'(track);
      end
      if (buf_issue) begin
        buf_write_q <= write_issue;
      end
      write_shift_q <= write_issue;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (buf_issue) begin
      buf_addr_q  <= buf_area | {5'd0, buf_word};
      buf_wdata_q <= data_q[0];
    end
  end

  always_comb begin
    for (int track = 0; track < 5; track++) begin
      buf_write[track] = buf_write_q;
      buf_addr[track]  = buf_addr_q;
      buf_wdata[track] = buf_wdata_q;
    end
  end

  // ------------------------------------------------------------------------
  // Image accesses
  // ------------------------------------------------------------------------

  logic [31:0] status_word;

  assign status_word = {1'b1, 12'd0, retries_q, sched_cycle_count};

  assign in_req   = (state_q == MOVE_IN_WAIT) || (state_q == MOVE_IN_WRITE);
  assign in_en    = (state_q == MOVE_IN_WRITE);
  assign in_addr  = word_q[3] ? 9'h140 + {3'd0, device_q} : {device_q, word_q[2:0]};
  assign in_wdata = word_q[3] ? status_word : data_q[0];

  assign out_req  = (state_q == MOVE_OUT_WAIT) || (state_q == MOVE_OUT_READ);
  assign out_en   = (state_q == MOVE_OUT_READ) && !track_reset;
  assign out_addr = {track_q, slot_q, issue_q[2:0]};

  // ------------------------------------------------------------------------
  // Refresh status
  // ------------------------------------------------------------------------

  logic [4:0] refresh_left;

  always_comb begin
    for (int track = 0; track < 5; track++) begin
      refresh_left[track] = window_q[track] && !refresh_count_q[track][3];
    end
  end

  // A window that reopens still holds the count of its last opening, so the
  // open strobe masks it
  assign refresh_done = window_q & ~refresh_left & ~refresh_open;
  assign refresh_busy = (refresh_left != 5'd0);

  // ------------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------------

  logic       unit_enable;

  // The first idle cycle clears word_q, which reaches in_addr. A track reset also clears a
  // window whose refreshes are done, which no output shows, but the term keeps window_q exact.
  assign unit_enable = (state_q != MOVE_IDLE) || (word_q != 4'd0)
                    || (pending_q != 5'd0) || (refresh_left != 5'd0)
                    || (copy_valid != 5'd0) || (refresh_open != 5'd0) || (refresh_close != 5'd0)
                    || ((cfg_track_reset & window_q) != 5'd0);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  logic [4:0] window_seen_q;
  logic [4:0] record_open_q;

  // Reference window from the ports: a downlink record may only begin inside it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_seen_q <= '0;
      record_open_q <= '0;
    end else begin
      for (int track = 0; track < 5; track++) begin
        if (cfg_track_reset[track] || refresh_close[track]) begin
          window_seen_q[track] <= 1'b0;
        end else if (refresh_open[track]) begin
          window_seen_q[track] <= 1'b1;
        end

        if (cfg_track_reset[track]) begin
          record_open_q[track] <= 1'b0;
        end else if (buf_req[track] && buf_write[track] && buf_addr[track][2:0] == 3'd0) begin
          record_open_q[track] <= 1'b1;
        end else if (buf_req[track] && buf_write[track] && buf_addr[track][2:0] == 3'd7) begin
          record_open_q[track] <= 1'b0;
        end
      end
    end
  end

  for (genvar track = 0; track < 5; track++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      buf_req[track] && buf_write[track] |-> buf_addr[track][7:6] == 2'b00);
    assert property (@(posedge clk) disable iff (!rst_n)
      buf_req[track] && buf_write[track] && buf_addr[track][2:0] == 3'd0 |-> window_seen_q[track]);
    assert property (@(posedge clk) disable iff (!rst_n)
      buf_req[track] && buf_write[track] && buf_addr[track][2:0] != 3'd0 |-> record_open_q[track]);
  end

  for (genvar track = 0; track < 5; track++) begin : g_pending
    assert property (@(posedge clk) disable iff (!rst_n)
      copy_valid[track] |-> !pending_q[track]);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    (state_q == MOVE_BUF_READ || state_q == MOVE_BUF_WRITE) |-> !in_req && !out_req);

endmodule
