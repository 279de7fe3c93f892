// ==========================================================================
// packet_builder.sv: chip answer packets on the hclk_tx launch strobe
// ==========================================================================

module packet_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        launch_strobe,

  // Answer from the decoder
  input  logic        answer_start,
  input  logic [7:0]  answer_type,
  input  logic [7:0]  answer_status,
  input  logic [3:0]  answer_count,
  output logic [2:0]  answer_word_index,
  input  logic [31:0] answer_word,
  output logic        answer_done,

  // Status lines
  input  logic        irq_level,
  input  logic        cycle_start,

  // Output registers at the pads
  output logic [3:0]  host_txd,
  output logic        host_irq,
  output logic        host_sync
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_START_HIGH,
    S_START_LOW,
    S_HEADER,
    S_DATA,
    S_CRC
  } state_t;

  state_t      state_q;
  logic [23:0] header_q;
  logic [3:0]  word_count_q;
  logic [2:0]  nibble_index_q;
  logic [15:0] crc_q;
  logic [15:0] crc_next;
  logic [3:0]  next_nibble;
  logic [3:0]  data_nibble;
  logic        last_header_nibble;
  logic        last_word_nibble;
  logic        last_word;
  logic        crc_update_q;

  // ------------------------------------------------------------------------
  // Nibble selection
  // ------------------------------------------------------------------------

  assign data_nibble = answer_word[(7 - nibble_index_q) * 4 +: 4];

  always_comb begin
    unique case (state_q)
      S_START_HIGH: next_nibble = 4'hA;
      S_START_LOW:  next_nibble = 4'h5;
      S_HEADER:     next_nibble = header_q[23:20];
      S_DATA:       next_nibble = data_nibble;
      S_CRC:        next_nibble = crc_q[15:12];
      default:      next_nibble = 4'h0;
    endcase
  end

  // The CRC takes each nibble from the output register in the cycle after its launch,
  // which keeps the CRC network off the buffer read path
  crc16_nibble u_crc (
    .crc_in  (crc_q),
    .nibble  (host_txd),
    .crc_out (crc_next)
  );

  assign last_header_nibble = (nibble_index_q == 3'd5);
  assign last_word_nibble   = (nibble_index_q == 3'd7);
  assign last_word          = (word_count_q == answer_count - 4'd1);
  assign answer_word_index  = word_count_q[2:0];

  // ------------------------------------------------------------------------
  // Packet sequence, one nibble per launch strobe
  // ------------------------------------------------------------------------

  // The CRC update and done pulses hold the gate open for the edge that clears them
  logic sequence_enable;
  logic sequence_clk;

  assign sequence_enable = answer_start
                        || (launch_strobe && state_q != S_IDLE)
                        || crc_update_q
                        || answer_done;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= S_IDLE;
      header_q       <= 24'h000000;
      word_count_q   <= 4'd0;
      nibble_index_q <= 3'd0;
      crc_q          <= 16'hFFFF;
      crc_update_q   <= 1'b0;
      answer_done    <= 1'b0;
    end else begin
      answer_done  <= 1'b0;
      crc_update_q <= launch_strobe && (state_q == S_HEADER || state_q == S_DATA);

      if (crc_update_q) begin
        crc_q <= crc_next;
      end

      if (state_q == S_IDLE) begin
        if (answer_start) begin
          header_q       <= {answer_type, answer_status, 4'h0, answer_count};
          word_count_q   <= 4'd0;
          nibble_index_q <= 3'd0;
          crc_q          <= 16'hFFFF;
          state_q        <= S_START_HIGH;
        end
      end else if (launch_strobe) begin
        unique case (state_q)
          S_START_HIGH: begin
            state_q <= S_START_LOW;
          end

          S_START_LOW: begin
            state_q <= S_HEADER;
          end

          S_HEADER: begin
            header_q       <= {header_q[19:0], 4'h0};
            nibble_index_q <= nibble_index_q + 3'd1;
            if (last_header_nibble && answer_count == 4'd0) begin
              nibble_index_q <= 3'd0;
              state_q        <= S_CRC;
            end else if (last_header_nibble) begin
              nibble_index_q <= 3'd0;
              state_q        <= S_DATA;
            end
          end

          S_DATA: begin
            nibble_index_q <= nibble_index_q + 3'd1;
            if (last_word_nibble) begin
              word_count_q <= word_count_q + 4'd1;
              if (last_word) begin
                state_q <= S_CRC;
              end
            end
          end

          S_CRC: begin
            crc_q          <= {crc_q[11:0], 4'h0};
            nibble_index_q <= nibble_index_q + 3'd1;
            if (nibble_index_q == 3'd3) begin
              answer_done <= 1'b1;
              state_q     <= S_IDLE;
            end
          end

          default: begin
            state_q <= S_IDLE;
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------------

  logic sync_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pending_q <= 1'b0;
    end else if (cycle_start) begin
      sync_pending_q <= 1'b1;
    end else if (launch_strobe) begin
      sync_pending_q <= 1'b0;
    end
  end

  // Loaded one clk cycle after the hclk_tx rising edge, held for the whole hclk_tx period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_txd  <= 4'h0;
      host_irq  <= 1'b0;
      host_sync <= 1'b0;
    end else if (launch_strobe) begin
      host_txd  <= next_nibble;
      host_irq  <= irq_level;
      host_sync <= sync_pending_q;
    end
  end

  // ------------------------------------------------------------------------
  // Launch phase checks
  // ------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) $past(launch_strobe) || $stable(host_txd));
  assert property (@(posedge clk) disable iff (!rst_n) $past(launch_strobe) || $stable(host_irq));
  assert property (@(posedge clk) disable iff (!rst_n) $past(launch_strobe) || $stable(host_sync));
  assert property (@(posedge clk) disable iff (!rst_n) !answer_start || state_q == S_IDLE);

endmodule
