// ==========================================================================
// slicer.sv: bit decision with discriminator offset tracking
// ==========================================================================

module slicer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              align,
  input  logic              soft_valid,
  input  logic signed [9:0] soft_value,
  output logic              bit_valid,
  output logic              bit_value
);

  localparam logic [2:0] IDLE_LAST = 3'd7;

  logic signed [9:0]  offset;
  logic signed [9:0]  last;
  logic signed [10:0] lead;
  logic signed [10:0] pair;
  logic               decision;
  logic               opposite;
  logic signed [10:0] pair_q;
  logic signed [10:0] lead_q;
  logic [2:0]         idle;
  logic signed [9:0]  next_offset;
  logic               clock_enable;
  logic               gated_clk;

  // ========================================================================
  // Clock gate
  // ========================================================================

  assign clock_enable = soft_valid | align | bit_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ========================================================================
  // Decision
  // ========================================================================

  // The offset is what carrier offset and the IF leave at the
  // discriminator. Two opposite bits give it as their mean.
  assign lead     = 11'(soft_value) - 11'(offset);
  assign pair     = ((11'(soft_value) + 11'(last)) >>> 1) - 11'(offset);
  assign decision = ~lead[10];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
      opposite  <= 1'b0;
      last      <= '0;
    end else if (align) begin
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
      opposite  <= 1'b0;
      last      <= '0;
    end else begin
      bit_valid <= soft_valid;
      if (soft_valid) begin
        bit_value <= decision;
        opposite  <= decision ^ bit_value;
        last      <= soft_value;
      end
    end
  end

  // Read in the bit_valid cycle only, when the offset is updated. Gated
  // while idle, they hold stale sums that no output sees.
  always_ff @(posedge gated_clk) begin
    pair_q <= pair;
    lead_q <= lead;
  end

  // ========================================================================
  // Offset update
  // ========================================================================

  // Each step moves the offset part of the way to a value of the 10-bit
  // range, so the sum cannot leave it. After eight bits without an
  // opposite pair the offset leaks towards the signal.
  always_comb begin
    next_offset = offset;
    if (opposite) begin
      next_offset = offset + 10'(pair_q >>> 2);
    end else if (idle == IDLE_LAST) begin
      next_offset = offset + 10'(lead_q >>> 3);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      idle   <= '0;
    end else if (align) begin
      offset <= '0;
      idle   <= '0;
    end else if (bit_valid) begin
      offset <= next_offset;
      if (opposite) begin
        idle <= '0;
      end else if (idle != IDLE_LAST) begin
        idle <= idle + 3'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) soft_valid |-> !bit_valid);

endmodule
