// ==========================================================================
// sync_corr.sv: serial sync-word correlator with distance threshold
// ==========================================================================

module sync_corr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       align,
  input  logic       bit_valid,
  input  logic       bit_value,
  input  logic       search,
  input  logic [2:0] threshold,
  output logic       sync_found,
  output logic       out_valid,
  output logic       out_bit
);

  localparam logic [31:0] SYNC_WORD = 32'h1ACFFC1D;

  logic [31:0] window;
  logic        busy;
  logic        done;
  logic [4:0]  position;
  logic [3:0]  distance;
  logic        mismatch;
  logic        clock_enable;
  logic        gated_clk;

  // done and out_valid are in the enable for their own clearing edges, and
  // sync_found only ever sets together with out_valid
  assign clock_enable = bit_valid | align | busy | done | out_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Bits arrive at least 90 cycles apart, so the distance is counted one
  // bit per cycle: the window turns once around in 32 cycles while its top
  // bit is compared with the sync word, oldest bit first
  assign mismatch = window[31] ^ SYNC_WORD[5'd31 - position];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window   <= '0;
      busy     <= 1'b0;
      done     <= 1'b0;
      position <= '0;
      distance <= '0;
    end else if (align) begin
      window   <= '0;
      busy     <= 1'b0;
      done     <= 1'b0;
      position <= '0;
      distance <= '0;
    end else if (bit_valid) begin
      window   <= {window[30:0], bit_value};
      busy     <= 1'b1;
      done     <= 1'b0;
      position <= '0;
      distance <= '0;
    end else begin
      done <= busy & (position == 5'd31);
      if (busy) begin
        window   <= {window[30:0], window[31]};
        busy     <= (position != 5'd31);
        position <= position + 5'd1;
        // Saturate at 8, above every threshold
        if (mismatch && !distance[3]) begin
          distance <= distance + 4'd1;
        end
      end
    end
  end

  // Output registers; the window has turned back, so window[0] is the new bit
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_found <= 1'b0;
      out_valid  <= 1'b0;
      out_bit    <= 1'b0;
    end else if (align) begin
      sync_found <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      sync_found <= done & search & (distance <= {1'b0, threshold});
      out_valid  <= done;
      if (done) begin
        out_bit <= window[0];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) bit_valid |-> !busy);

endmodule
