// ==========================================================================
// freq_disc.sv: cross-product frequency discriminator
// ==========================================================================

module freq_disc (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              align,
  input  logic              filt_valid,
  input  logic signed [6:0] filt_i,
  input  logic signed [6:0] filt_q,
  output logic              freq_valid,
  output logic signed [9:0] freq
);

  logic signed [7:0]  last_i;
  logic signed [7:0]  last_q;
  logic               second;
  logic               done;
  logic signed [6:0]  operand_a;
  logic signed [7:0]  operand_b;
  logic signed [14:0] product;
  logic signed [14:0] first_product;
  logic signed [14:0] difference;
  logic signed [11:0] scaled;
  logic               clock_enable;
  logic               gated_clk;

  // Clock gate
  assign clock_enable = filt_valid | align | second | done | freq_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The previous sample is stored turned by +45 degrees and scaled by
  // sqrt(2), as (I - Q, I + Q). The IF advances the phase by 46 degrees per
  // sample, so the cross product Q[n] I'[n-1] - I[n] Q'[n-1] sits near zero
  // and its sign follows the frequency deviation at any amplitude. The
  // filter holds its output between strobes, so both products read it.
  assign operand_a = second ? filt_i : filt_q;
  assign operand_b = second ? last_q : last_i;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      second     <= 1'b0;
      done       <= 1'b0;
      freq_valid <= 1'b0;
    end else begin
      second     <= filt_valid & ~align;
      done       <= second & ~align;
      freq_valid <= done & ~align;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_i <= '0;
      last_q <= '0;
    end else if (align) begin
      last_i <= '0;
      last_q <= '0;
    end else if (second) begin
      last_i <= 8'(filt_i) - 8'(filt_q);
      last_q <= 8'(filt_i) + 8'(filt_q);
    end
  end

  // One multiplier, two products. The difference is a cross product of
  // vectors shorter than 91 and 128.
  assign difference = first_product - product;
  assign scaled     = 12'(difference >>> 3);

  // Each register is read in the cycle after its load only. They stay on
  // clk because freq is a port that changes in every cycle, and a gate
  // would change it outside freq_valid.
  always_ff @(posedge clk) begin
    product       <= operand_a * operand_b;
    first_product <= product;
    if (scaled > 12'sd511) begin
      freq <= 10'sd511;
    end else if (scaled < -12'sd512) begin
      freq <= -10'sd512;
    end else begin
      freq <= scaled[9:0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   filt_valid |=> $stable(filt_i) && $stable(filt_q));

endmodule
