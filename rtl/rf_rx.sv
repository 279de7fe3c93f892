// ==========================================================================
// rf_rx.sv: radio sample capture and I/Q assembly
// ==========================================================================

module rf_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       capture_strobe,
  input  logic       launch_strobe,
  input  logic [3:0] rxd,
  input  logic       align,
  input  logic       rx_enable,
  output logic       sample_valid,
  output logic [5:0] sample_i,
  output logic [5:0] sample_q
);

  logic [3:0] rxd_q;
  logic [1:0] nibble_index;
  logic       primed;
  logic [3:0] nibble0_q;
  logic [3:0] nibble1_q;
  logic       consume;
  logic       clock_enable;
  logic       gated_clk;

  // Port register. It stays on clk to keep the radio input timing as it was.
  always_ff @(posedge clk) begin
    if (capture_strobe) begin
      rxd_q <= rxd;
    end
  end

  // The port register holds a fresh nibble in the launch strobe cycle. After
  // align the first two captures are the radio's idle zeros, so the count
  // starts at 1 and the third capture is nibble 0.
  assign consume = launch_strobe & ~align;

  // Clock gate
  assign clock_enable = launch_strobe | align | sample_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_index <= 2'd0;
      primed       <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= 1'b0;
      if (align) begin
        nibble_index <= 2'd1;
        primed       <= 1'b0;
      end else if (consume) begin
        nibble_index <= (nibble_index == 2'd2) ? 2'd0 : nibble_index + 2'd1;
        if (nibble_index == 2'd0) begin
          primed <= rx_enable;
        end
        if (nibble_index == 2'd2) begin
          sample_valid <= primed & rx_enable;
        end
      end
    end
  end

  // Sample assembly
  always_ff @(posedge gated_clk) begin
    if (consume) begin
      if (nibble_index == 2'd0) begin
        nibble0_q <= rxd_q;
      end
      if (nibble_index == 2'd1) begin
        nibble1_q <= rxd_q;
      end
      if (nibble_index == 2'd2) begin
        sample_i <= {nibble0_q, nibble1_q[3:2]};
        sample_q <= {nibble1_q[1:0], rxd_q};
      end
    end
  end

  // Align is issued by the control word's last bit, which loads at a launch strobe
  assert property (@(posedge clk) disable iff (!rst_n) align |-> launch_strobe);

endmodule
