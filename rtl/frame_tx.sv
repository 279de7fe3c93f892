// ==========================================================================
// frame_tx.sv: downlink multicast framer and TXD driver
// ==========================================================================

module frame_tx (
  input  logic        clk,
  input  logic        chip_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        launch_strobe,
  input  logic        dl_start,
  input  logic [2:0]  subcycle,
  input  logic [3:0]  pd_words,
  input  logic [5:0]  hop_seed,
  input  logic        ack_load,
  input  logic [2:0]  ack_slot,
  input  logic        ack_value,
  output logic        read_req,
  output logic [5:0]  read_addr,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  output logic        frame_end,
  output logic        txd
);

  localparam logic [7:0]  PREAMBLE  = 8'hAA;
  localparam logic [31:0] SYNC_WORD = 32'h1ACFFC1D;

  // Bits are held for 24 and 23 sclk periods in turn, counted down to 0
  localparam logic [4:0] EVEN_PERIODS = 5'd23;
  localparam logic [4:0] ODD_PERIODS  = 5'd22;

  typedef enum logic [2:0] {
    CHUNK_PREAMBLE,
    CHUNK_SYNC,
    CHUNK_HEADER,
    CHUNK_PAYLOAD,
    CHUNK_CRC,
    CHUNK_DONE
  } chunk_t;

  chunk_t      chunk;
  logic        busy;
  logic [31:0] shift;
  logic [5:0]  bits_left;
  logic [2:0]  slot;
  logic [3:0]  word;
  logic [3:0]  next_word;
  logic        read_wait;
  logic [4:0]  periods_left;
  logic        odd_bit;
  logic [7:0]  ack_bits;
  logic [7:0]  ack_sent;
  logic [2:0]  index;
  logic        bit_due;
  logic        send;
  logic        refill;
  logic        whiten_on;
  logic        crc_on;
  logic        mask;
  logic [15:0] crc;
  logic        clock_enable;
  logic        gated_clk;

  assign bit_due   = launch_strobe & busy & (periods_left == 5'd0);
  assign send      = bit_due & (bits_left != 6'd0);
  assign frame_end = bit_due & (chunk == CHUNK_DONE);
  assign refill    = busy & (bits_left == 6'd0) & ~read_req & ~read_wait & (chunk != CHUNK_DONE);
  assign whiten_on = (chunk == CHUNK_HEADER) | (chunk == CHUNK_PAYLOAD) | (chunk == CHUNK_CRC);
  assign crc_on    = (chunk == CHUNK_HEADER) | (chunk == CHUNK_PAYLOAD);
  assign next_word = word + 4'd1;
  assign read_addr = {slot, word[2:0]};

  // Unit clock gate. A busy frame moves only on launch strobes, refills and
  // its payload read handshake, and the bit countdown only on launch strobes.
  // A high txd after a track reset needs the launch edge that clears it.
  assign clock_enable = dl_start | ack_load | refill | read_req | read_wait
                      | (launch_strobe & (busy | (periods_left != 5'd0) | txd));

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ACK register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_bits <= 8'd0;
      ack_sent <= 8'd0;
      index    <= 3'd0;
    end else begin
      if (dl_start) begin
        ack_sent <= ack_bits;
        ack_bits <= 8'd0;
        index    <= subcycle;
      end

      // A write in the DL_START cycle lands in the cleared register
      if (ack_load) begin
        ack_bits[ack_slot] <= ack_value;
      end
    end
  end

  // Frame sequencer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      chunk     <= CHUNK_PREAMBLE;
      shift     <= 32'd0;
      bits_left <= 6'd0;
      slot      <= 3'd0;
      word      <= 4'd0;
      read_req  <= 1'b0;
      read_wait <= 1'b0;
    end else if (dl_start) begin
      busy      <= 1'b1;
      chunk     <= CHUNK_PREAMBLE;
      shift     <= {PREAMBLE, 24'd0};
      bits_left <= 6'd8;
      slot      <= 3'd0;
      word      <= 4'd0;
      read_req  <= 1'b0;
      read_wait <= 1'b0;
    end else begin
      if (send) begin
        shift     <= {shift[30:0], 1'b0};
        bits_left <= bits_left - 6'd1;
      end

      if (frame_end) begin
        busy <= 1'b0;
      end

      // Next chunk
      if (refill) begin
        case (chunk)
          CHUNK_PREAMBLE: begin
            chunk     <= CHUNK_SYNC;
            shift     <= SYNC_WORD;
            bits_left <= 6'd32;
          end
          CHUNK_SYNC: begin
            chunk     <= CHUNK_HEADER;
            shift     <= {5'd0, index, ack_sent, 16'd0};
            bits_left <= 6'd16;
          end
          CHUNK_HEADER: begin
            if (pd_words == 4'd0) begin
              chunk     <= CHUNK_CRC;
              shift     <= {crc, 16'd0};
              bits_left <= 6'd16;
            end else begin
              chunk    <= CHUNK_PAYLOAD;
              read_req <= 1'b1;
            end
          end
          CHUNK_PAYLOAD: begin
            if (next_word < pd_words) begin
              word     <= next_word;
              read_req <= 1'b1;
            end else if (slot != 3'd7) begin
              slot     <= slot + 3'd1;
              word     <= 4'd0;
              read_req <= 1'b1;
            end else begin
              chunk     <= CHUNK_CRC;
              shift     <= {crc, 16'd0};
              bits_left <= 6'd16;
            end
          end
          default: begin
            chunk <= CHUNK_DONE;
          end
        endcase
      end

      // Payload word read
      if (read_req && read_grant) begin
        read_req  <= 1'b0;
        read_wait <= 1'b1;
      end

      if (read_valid && read_wait) begin
        read_wait <= 1'b0;
        shift     <= read_data;
        bits_left <= 6'd32;
      end
    end
  end

  // Bit timing
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      periods_left <= 5'd0;
      odd_bit      <= 1'b0;
    end else if (dl_start) begin
      periods_left <= 5'd0;
      odd_bit      <= 1'b0;
    end else if (send) begin
      periods_left <= odd_bit ? ODD_PERIODS : EVEN_PERIODS;
      odd_bit      <= ~odd_bit;
    end else if (launch_strobe && periods_left != 5'd0) begin
      periods_left <= periods_left - 5'd1;
    end
  end

  // Output register on the chip reset alone. A track reset clears busy, so
  // txd falls at the next launch strobe and the pin keeps its launch phase.
  always_ff @(posedge gated_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      txd <= 1'b0;
    end else if (send) begin
      txd <= shift[31] ^ (whiten_on & mask);
    end else if (frame_end || (launch_strobe && !busy)) begin
      txd <= 1'b0;
    end
  end

  // Body CRC and whitening
  crc16_ccitt u_crc (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .init  (dl_start),
    .step  (send & crc_on),
    .data  (shift[31]),
    .value (crc)
  );

  whitener u_whitener (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .load  (refill & (chunk == CHUNK_SYNC)),
    .seed  ({1'b1, hop_seed}),
    .step  (send & whiten_on),
    .mask  (mask)
  );

  // Output register moves only on the launch strobe, track resets included
  assert property (@(posedge clk) disable iff (!chip_rst_n) (txd == $past(txd)) || $past(launch_strobe));

endmodule
