// ==========================================================================
// chan_filter.sv: complex channel filter on shared multipliers
// ==========================================================================

module chan_filter #(
  parameter int TAPS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              align,
  input  logic              sample_valid,
  input  logic signed [5:0] sample_i,
  input  logic signed [5:0] sample_q,
  output logic              filt_valid,
  output logic signed [6:0] filt_i,
  output logic signed [6:0] filt_q
);

  // ========================================================================
  // Coefficients
  // ========================================================================

  // Hamming-windowed sinc low-pass (cutoff 1.0 MHz at 7.833 Msps, DC gain
  // 112), rotated to +1.0 MHz about the middle tap. Each row holds real and
  // imaginary parts of taps 0 to (TAPS + 1) / 2 - 1; the other half is the
  // conjugate mirror.
  localparam int TABLE_12 [12] = '{0, 0, 1, 0, -1, 0, -3, -7, 7, -18, 26, -11};
  localparam int TABLE_13 [14] = '{0, 0, 1, -1, 0, 0, -3, -3, 0, -14, 17, -18,
                                   29, 0};
  localparam int TABLE_14 [14] = '{0, 0, 0, -1, 1, 0, -2, -1, -4, -8, 7, -18,
                                   25, -11};
  localparam int TABLE_15 [16] = '{0, 0, 0, -1, 1, -1, 0, 0, -4, -3, 0, -15, 17,
                                   -18, 29, 0};
  localparam int TABLE_16 [16] = '{0, 0, 0, -1, 0, -1, 1, -1, -2, -1, -4, -9, 7,
                                   -19, 25, -11};
  localparam int TABLE_17 [18] = '{0, 0, 0, 0, 0, -1, 1, -2, 0, 0, -4, -4, -1,
                                   -15, 17, -18, 28, 0};
  localparam int TABLE_18 [18] = '{0, 0, 0, 0, 0, -1, 1, -2, 2, -1, -2, -1, -4,
                                   -10, 7, -19, 25, -11};
  localparam int TABLE_19 [20] = '{0, 0, 0, 0, 0, 0, 0, -2, 2, -2, 0, 0, -5, -4,
                                   -1, -16, 17, -18, 28, 0};
  localparam int TABLE_20 [20] = '{0, 0, 0, 0, 0, 0, -1, -1, 1, -3, 2, -1, -2,
                                   -1, -5, -10, 7, -19, 25, -11};
  localparam int TABLE_21 [22] = '{0, 0, 0, 0, 0, 0, -1, -1, 0, -2, 2, -2, 0, 0,
                                   -5, -4, -1, -16, 17, -18, 28, 0};
  localparam int TABLE_22 [22] = '{0, 0, 0, 0, 0, 0, 0, 0, -1, -2, 1, -3, 2, -1,
                                   -2, -1, -5, -10, 8, -20, 25, -11};
  localparam int TABLE_23 [24] = '{0, 0, 0, 0, 0, 0, 0, 0, -1, -1, 0, -3, 2, -3,
                                   0, 0, -5, -4, -1, -16, 17, -18, 29, 0};
  localparam int TABLE_24 [24] = '{0, 0, 0, 0, 0, -1, 0, 0, 0, 0, -1, -2, 1, -3,
                                   2, -1, -3, -1, -5, -11, 8, -20, 25, -11};

  localparam int HALF       = (TAPS + 1) / 2;
  localparam int MULTS      = (4 * TAPS + 14) / 15;
  localparam int PAIRS      = 7;
  localparam int ROUND      = 8 + 3 * TAPS / 4;
  localparam int LAST_CYCLE = 14;

  function automatic int half_table(input logic [4:0] index);
    case (TAPS)
      12:      return TABLE_12[index[3:0]];
      13:      return TABLE_13[index[3:0]];
      14:      return TABLE_14[index[3:0]];
      15:      return TABLE_15[index[3:0]];
      16:      return TABLE_16[index[3:0]];
      17:      return TABLE_17[index];
      18:      return TABLE_18[index];
      19:      return TABLE_19[index];
      20:      return TABLE_20[index];
      21:      return TABLE_21[index];
      22:      return TABLE_22[index];
      23:      return TABLE_23[index];
      default: return TABLE_24[index];
    endcase
  endfunction

  function automatic int coef_real(input int tap);
    return (tap < HALF) ? half_table(5'(2 * tap)) : half_table(5'(2 * (TAPS - 1 - tap)));
  endfunction

  function automatic int coef_imag(input int tap);
    return (tap < HALF) ? half_table(5'(2 * tap + 1))
                        : -half_table(5'(2 * (TAPS - 1 - tap) + 1));
  endfunction

  // ========================================================================
  // Product schedule
  // ========================================================================

  // A tap part is I (part < TAPS) or Q of one tap. Multiplier m takes parts
  // 7m to 7m + 6, one per pair of cycles: its I-sum product in the even
  // cycle and its Q-sum product in the odd one, so one operand serves both.
  // Where 7 x MULTS parts do not cover 2 x TAPS (TAPS 15, 18, 22), the last
  // one or two parts go to cycle 14 on multipliers 0 and 1 (I sum) and
  // 2 and 3 (Q sum).
  function automatic int pair_part(input int mult, input int pair);
    int part;
    if (pair < PAIRS) begin
      part = mult * PAIRS + pair;
    end else if (mult < 4) begin
      part = PAIRS * MULTS + mult % 2;
    end else begin
      part = 2 * TAPS;
    end
    return (part < 2 * TAPS) ? part : -1;
  endfunction

  function automatic int slot_coef(input int mult, input int cycle);
    int  part;
    int  tap;
    bit  to_q;
    part = pair_part(mult, cycle / 2);
    to_q = (cycle / 2 < PAIRS) ? (cycle % 2 == 1) : (mult >= 2);
    if (part < 0 || cycle > LAST_CYCLE) begin
      return 0;
    end
    tap = part % TAPS;
    if (part >= TAPS) begin
      return to_q ? coef_real(tap) : -coef_imag(tap);
    end
    return to_q ? coef_imag(tap) : coef_real(tap);
  endfunction

  // ========================================================================
  // Clock gate
  // ========================================================================

  logic              clock_enable;
  logic              gated_clk;
  logic              active;
  logic              product_valid;
  logic              acc_done;

  // filt_valid is in the enable for its own clearing edge
  assign clock_enable = sample_valid | align | active | product_valid
                      | acc_done | filt_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ========================================================================
  // Delay line and sequencer
  // ========================================================================

  logic signed [5:0] line_i [TAPS];
  logic signed [5:0] line_q [TAPS];
  logic [4:0]        fill;
  logic [3:0]        cycle;

  always_ff @(posedge gated_clk) begin
    if (sample_valid) begin
      line_i[0] <= sample_i;
      line_q[0] <= sample_q;
      for (int tap = 1; tap < TAPS; tap++) begin
        line_i[tap] <= line_i[tap - 1];
        line_q[tap] <= line_q[tap - 1];
      end
    end
  end

  // Taps at or beyond fill still hold the previous burst and read as zero
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill   <= 5'd0;
      active <= 1'b0;
      cycle  <= 4'd0;
    end else if (align) begin
      fill   <= 5'd0;
      active <= 1'b0;
      cycle  <= 4'd0;
    end else if (sample_valid) begin
      fill   <= (fill == 5'(TAPS)) ? fill : fill + 5'd1;
      active <= 1'b1;
      cycle  <= 4'd0;
    end else if (active) begin
      active <= (cycle != 4'(LAST_CYCLE));
      cycle  <= cycle + 4'd1;
    end
  end

  // ========================================================================
  // Multipliers
  // ========================================================================

  // Each product keeps its top 10 of 12 bits; the rounding constant also
  // makes up the mean loss of 3/8 of a unit per product
  logic signed [9:0] product [8];
  logic [3:0]        product_cycle;

  for (genvar mult = 0; mult < 8; mult++) begin : g_mult
    if (mult < MULTS) begin : g_used
      logic signed [5:0]  pair_data [8];
      logic signed [5:0]  coef [16];
      logic signed [11:0] full;
      logic signed [9:0]  value;

      for (genvar pair = 0; pair < 8; pair++) begin : g_pair
        localparam int PART = pair_part(mult, pair);
        localparam int TAP  = (PART < 0) ? 0 : PART % TAPS;
        if (PART < 0) begin : g_idle
          assign pair_data[pair] = '0;
        end else if (PART >= TAPS) begin : g_q
          assign pair_data[pair] = (5'(TAP) < fill) ? line_q[TAP] : '0;
        end else begin : g_i
          assign pair_data[pair] = (5'(TAP) < fill) ? line_i[TAP] : '0;
        end
      end

      for (genvar slot = 0; slot < 16; slot++) begin : g_coef
        assign coef[slot] = 6'(slot_coef(mult, slot));
      end

      assign full = pair_data[cycle[3:1]] * coef[cycle];

      always_ff @(posedge gated_clk) begin
        value <= 10'(full >>> 2);
      end

      assign product[mult] = value;
    end else begin : g_none
      assign product[mult] = '0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_cycle <= 4'd0;
    end else begin
      product_valid <= active & ~align;
      product_cycle <= cycle;
    end
  end

  // ========================================================================
  // Product sums and accumulators
  // ========================================================================

  logic signed [11:0] pair_sum [4];
  logic signed [11:0] total;
  logic signed [11:0] add_i;
  logic signed [11:0] add_q;
  logic signed [11:0] acc_i;
  logic signed [11:0] acc_q;

  // Partial sums may wrap; the full sum of every table fits 12 bits.
  // pair_sum[0] and pair_sum[1] also serve cycle 14.
  always_comb begin
    for (int node = 0; node < 4; node++) begin
      pair_sum[node] = 12'(product[2 * node]) + 12'(product[2 * node + 1]);
    end
    total = (pair_sum[0] + pair_sum[1]) + (pair_sum[2] + pair_sum[3]);
    if (product_cycle == 4'(LAST_CYCLE)) begin
      add_i = pair_sum[0];
      add_q = pair_sum[1];
    end else if (product_cycle[0]) begin
      add_i = '0;
      add_q = total;
    end else begin
      add_i = total;
      add_q = '0;
    end
  end

  // Idle cycles add garbage after the output has been taken; the first
  // product of the next sample starts over, so the gate may leave the
  // products, product_cycle and these sums stale while idle.
  always_ff @(posedge gated_clk) begin
    acc_i <= ((product_cycle == 4'd0) ? 12'(ROUND) : acc_i) + add_i;
    acc_q <= ((product_cycle == 4'd0) ? 12'(ROUND) : acc_q) + add_q;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= product_valid & (product_cycle == 4'(LAST_CYCLE)) & ~align;
    end
  end

  // ========================================================================
  // Output
  // ========================================================================

  function automatic logic signed [6:0] saturate(input logic signed [11:0] sum);
    logic signed [7:0] scaled;
    scaled = 8'(sum >>> 4);
    if (scaled > 8'sd63) begin
      return 7'sd63;
    end
    if (scaled < -8'sd64) begin
      return -7'sd64;
    end
    return scaled[6:0];
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      filt_valid <= 1'b0;
    end else begin
      filt_valid <= acc_done & ~align;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (acc_done) begin
      filt_i <= saturate(acc_i);
      filt_q <= saturate(acc_q);
    end
  end

  // One sample per 15 cycles: a new sample arrives only in the last cycle
  assert property (@(posedge clk) disable iff (!rst_n)
                   sample_valid && active |-> cycle == 4'(LAST_CYCLE));

endmodule
