// ==========================================================================
// timing_rec.sv: Farrow interpolator with Gardner timing loop
// ==========================================================================

module timing_rec (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              align,
  input  logic              freq_valid,
  input  logic signed [9:0] freq,
  output logic              soft_valid,
  output logic signed [9:0] soft_value
);

  // Time runs in samples with 8 fraction bits. A half bit is
  // 7.8333 / 2 = 3.918 samples.
  localparam logic [10:0] TIME_ONE = 11'd256;
  localparam logic [10:0] HALF_BIT = 11'd1003;

  // ========================================================================
  // Clock gate
  // ========================================================================

  logic       clock_enable;
  logic       gated_clk;
  logic [5:0] stage;
  logic       loop_update;

  // A point runs through the six stage bits and then the loop update
  assign clock_enable = freq_valid | align | (|stage) | loop_update;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ========================================================================
  // Sample history and NCO
  // ========================================================================

  logic signed [9:0]  base;
  logic signed [9:0]  after;
  logic signed [9:0]  newest;
  logic signed [10:0] delta_in;
  logic signed [10:0] delta;
  logic signed [10:0] delta_out;
  logic [10:0]        countdown;
  logic [10:0]        next_countdown;
  logic [3:0]         mu;

  // The interpolation point lies between base and after; delta_in, delta
  // and delta_out are the differences into, over and out of that interval
  assign delta     = 11'(after) - 11'(base);
  assign delta_out = 11'(newest) - 11'(after);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      base     <= '0;
      after    <= '0;
      newest   <= '0;
      delta_in <= '0;
    end else if (align) begin
      base     <= '0;
      after    <= '0;
      newest   <= '0;
      delta_in <= '0;
    end else if (freq_valid) begin
      base     <= after;
      after    <= newest;
      newest   <= freq;
      delta_in <= delta;
    end
  end

  // A point falls in this sample when the countdown drops below one sample;
  // stage[n] marks cycle n + 1 of its computation
  assign next_countdown = countdown - TIME_ONE;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      mu    <= '0;
    end else if (align) begin
      stage <= '0;
    end else begin
      stage <= {stage[4:0], freq_valid & (next_countdown < TIME_ONE)};
      if (freq_valid) begin
        mu <= next_countdown[7:4];
      end
    end
  end

  // ========================================================================
  // Farrow interpolator on one shared multiplier
  // ========================================================================

  logic signed [11:0] curve;
  logic signed [11:0] curve_next;
  logic signed [12:0] slope;
  logic signed [13:0] partial;
  logic signed [13:0] operand;
  logic signed [18:0] product;
  logic signed [12:0] sum;
  logic signed [9:0]  value;

  // Piecewise-parabolic coefficients (alpha = 1/2), both doubled. The
  // history holds still between strobes, so these registers and the
  // multiplier run freely and each stage reads what the one before left:
  // curve x mu in stage 1, partial x mu in stage 3. What they hold while
  // the gate is shut is never read, since stage 1 starts from the history.
  assign curve_next = 12'(delta_out) - 12'(delta_in);
  assign operand    = stage[3] ? partial : 14'(curve);
  assign sum        = 13'(base) + 13'(product >>> 5);

  always_ff @(posedge gated_clk) begin
    curve   <= curve_next;
    slope   <= 13'(delta) + 13'(delta) - 13'(curve_next);
    product <= operand * $signed({1'b0, mu});
    partial <= 14'(product >>> 4) + 14'(slope);
  end

  always_ff @(posedge gated_clk) begin
    if (stage[4]) begin
      if (sum > 13'sd511) begin
        value <= 10'sd511;
      end else if (sum < -13'sd512) begin
        value <= -10'sd512;
      end else begin
        value <= sum[9:0];
      end
    end
  end

  assign soft_value = value;

  // ========================================================================
  // Timing error detector
  // ========================================================================

  logic               centre;
  logic signed [9:0]  last_centre;
  logic signed [9:0]  middle;
  logic [9:0]         level;
  logic signed [11:0] deviation;
  logic signed [11:0] error;
  logic [2:0]         shift;

  // Gardner error with the sign of the centre-to-centre swing, measured
  // from the mean of the two centres so that the discriminator offset drops
  // out. The level (ones' complement magnitudes of the two centres) sets the
  // loop gain, so that it does not depend on the amplitude.
  assign level     = 10'(value[9] ? ~value : value)
                   + 10'(last_centre[9] ? ~last_centre : last_centre);
  assign deviation = 12'(middle) + 12'(middle) - 12'(value) - 12'(last_centre);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre      <= 1'b0;
      last_centre <= '0;
      middle      <= '0;
      soft_valid  <= 1'b0;
    end else if (align) begin
      centre      <= 1'b0;
      last_centre <= '0;
      middle      <= '0;
      soft_valid  <= 1'b0;
    end else begin
      soft_valid <= stage[4] & centre;
      if (stage[5]) begin
        centre <= ~centre;
        if (centre) begin
          last_centre <= value;
        end else begin
          middle <= value;
        end
      end
    end
  end

  // Read by the loop in the cycle after stage 5 only, so they may go stale
  // while the gate is shut; middles give no error.
  // The gain is 2^(7 - p) for a level of top bit p, p within 4..8.
  always_ff @(posedge gated_clk) begin
    if (!centre) begin
      error <= '0;
    end else if (value < last_centre) begin
      error <= -deviation;
    end else begin
      error <= deviation;
    end
    if (level >= 10'd256) begin
      shift <= 3'd0;
    end else if (level >= 10'd128) begin
      shift <= 3'd1;
    end else if (level >= 10'd64) begin
      shift <= 3'd2;
    end else if (level >= 10'd32) begin
      shift <= 3'd3;
    end else begin
      shift <= 3'd4;
    end
  end

  // ========================================================================
  // Loop filter and NCO
  // ========================================================================

  logic signed [15:0] scaled;
  logic signed [7:0]  correction;

  // Proportional loop: the bit clock of the sender is within a few ppm of
  // this one, which moves the phase far less than a sample over a frame.
  // The correction is limited to half a sample per bit.
  assign scaled = (16'(error) <<< shift) >>> 1;

  always_comb begin
    if (scaled > 16'sd127) begin
      correction = 8'sd127;
    end else if (scaled < -16'sd127) begin
      correction = -8'sd127;
    end else begin
      correction = scaled[7:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_update <= 1'b0;
      countdown   <= HALF_BIT;
    end else if (align) begin
      loop_update <= 1'b0;
      countdown   <= HALF_BIT;
    end else begin
      loop_update <= stage[5];
      if (freq_valid) begin
        countdown <= next_countdown;
      end else if (loop_update) begin
        countdown <= countdown + HALF_BIT - 11'(correction);
      end
    end
  end

  // A sample strobe never meets a point in progress, and every step is
  // longer than a sample, so the countdown cannot wrap
  assert property (@(posedge clk) disable iff (!rst_n)
                   freq_valid |-> !loop_update && stage == '0 && countdown >= TIME_ONE);

endmodule
