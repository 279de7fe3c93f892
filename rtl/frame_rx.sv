// ==========================================================================
// frame_rx.sv: uplink deframer, CRC check and slot verdict
// ==========================================================================

module frame_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ul_open,
  input  logic        ul_close,
  input  logic [2:0]  event_slot,
  input  logic        odd_subcycle,
  input  logic [3:0]  pd_words,
  input  logic [5:0]  hop_seed,
  output logic        search,
  input  logic        sync_found,
  input  logic        bit_valid,
  input  logic        bit_value,
  output logic        write_req,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        verdict_valid,
  output logic [1:0]  verdict,
  output logic [2:0]  verdict_slot
);

  localparam logic [1:0] VERDICT_GOOD     = 2'd0;
  localparam logic [1:0] VERDICT_BAD_CRC  = 2'd1;
  localparam logic [1:0] VERDICT_NO_FRAME = 2'd2;

  logic        window;
  logic        found;
  logic        complete;
  logic [2:0]  slot;
  logic        odd;
  logic [31:0] shift;
  logic [4:0]  bit_count;
  logic [3:0]  word_count;
  logic        in_crc;
  logic [3:0]  zero_word;
  logic        write_zero;
  logic [2:0]  write_word;
  logic        take_bit;
  logic        start_frame;
  logic        data;
  logic        word_done;
  logic        mask;
  logic [15:0] crc;
  logic        clock_enable;
  logic        gated_clk;

  assign search      = window & ~found;
  assign start_frame = sync_found & search;
  assign take_bit    = bit_valid & found & ~complete;
  assign data        = bit_value ^ mask;
  assign word_done   = take_bit & ~in_crc & (bit_count == 5'd31);
  assign write_data  = write_zero ? 32'd0 : shift;
  assign write_addr  = {odd, ~odd, slot, write_word};

  // Unit clock gate. The pulses write_req and verdict_valid hold it open
  // for the edge that clears them.
  assign clock_enable = ul_open | ul_close | start_frame | take_bit
                      | write_req | ~zero_word[3] | verdict_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Window and frame state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window   <= 1'b0;
      found    <= 1'b0;
      complete <= 1'b0;
      slot     <= 3'd0;
      odd      <= 1'b0;
    end else if (ul_open) begin
      window   <= 1'b1;
      found    <= 1'b0;
      complete <= 1'b0;
      slot     <= event_slot;
      odd      <= odd_subcycle;
    end else if (ul_close) begin
      window   <= 1'b0;
      found    <= 1'b0;
      complete <= 1'b0;
    end else if (start_frame) begin
      found <= 1'b1;
    end else if (take_bit && in_crc && bit_count == 5'd15) begin
      complete <= 1'b1;
    end
  end

  // Body assembly
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift      <= 32'd0;
      bit_count  <= 5'd0;
      word_count <= 4'd0;
      in_crc     <= 1'b0;
    end else if (start_frame) begin
      bit_count  <= 5'd0;
      word_count <= 4'd0;
      in_crc     <= (pd_words == 4'd0);
    end else if (take_bit) begin
      shift     <= {shift[30:0], data};
      bit_count <= bit_count + 5'd1;
      if (word_done) begin
        word_count <= word_count + 4'd1;
        in_crc     <= (word_count + 4'd1 == pd_words);
      end
    end
  end

  // Unused words are zeroed at sync and data words written as they complete.
  // frame_rx has the buffer's top priority, so every write is served in its cycle.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_req  <= 1'b0;
      write_zero <= 1'b0;
      write_word <= 3'd0;
      zero_word  <= 4'd8;
    end else begin
      if (word_done) begin
        write_req  <= 1'b1;
        write_zero <= 1'b0;
        write_word <= word_count[2:0];
      end else if (!zero_word[3]) begin
        write_req  <= 1'b1;
        write_zero <= 1'b1;
        write_word <= zero_word[2:0];
      end else begin
        write_req <= 1'b0;
      end

      if (start_frame) begin
        zero_word <= pd_words[3] ? 4'd8 : pd_words;
      end else if (!word_done && !zero_word[3]) begin
        zero_word <= zero_word + 4'd1;
      end
    end
  end

  // Verdict register at the sch_ outputs
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict       <= VERDICT_GOOD;
      verdict_slot  <= 3'd0;
    end else begin
      verdict_valid <= ul_close;
      if (ul_close) begin
        verdict_slot <= event_slot;
        if (!found) begin
          verdict <= VERDICT_NO_FRAME;
        end else if (complete && crc == 16'd0) begin
          verdict <= VERDICT_GOOD;
        end else begin
          verdict <= VERDICT_BAD_CRC;
        end
      end
    end
  end

  // Running the CRC over body and received CRC leaves zero for a good frame
  crc16_ccitt u_crc (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .init  (start_frame),
    .step  (take_bit),
    .data  (data),
    .value (crc)
  );

  whitener u_whitener (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .load  (start_frame),
    .seed  ({1'b1, hop_seed}),
    .step  (take_bit),
    .mask  (mask)
  );

  // One verdict for every UL_CLOSE
  assert property (@(posedge clk) disable iff (!rst_n) verdict_valid == $past(ul_close));

endmodule
