// ==========================================================================
// rf_ctl.sv: hop holding register and radio control word serializer
// ==========================================================================

module rf_ctl (
  input  logic       clk,
  input  logic       chip_rst_n,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       launch_strobe,
  input  logic       hop_load,
  input  logic [7:0] hop_word,
  input  logic       sub_end,
  input  logic       frame_end,
  output logic [5:0] hop_seed,
  output logic       align,
  output logic       rx_enable,
  output logic       ctl
);

  logic [7:0] hold_word;
  logic [7:0] current_hop;
  logic [9:0] shift;
  logic [3:0] remaining;
  logic       receive_word;
  logic       hop_pending;
  logic       receive_pending;
  logic       idle;
  logic       start_hop;
  logic       start_receive;
  logic       clock_enable;
  logic       gated_clk;

  assign hop_seed      = current_hop[5:0];
  assign idle          = (remaining == 4'd0);
  assign start_hop     = launch_strobe & idle & hop_pending;
  assign start_receive = launch_strobe & idle & ~hop_pending & (receive_pending | frame_end);

  // The receive word's last bit marks the sample nibble phase for rf_rx
  assign align = launch_strobe & receive_word & (remaining == 4'd1);

  // Unit clock gate. A receive word ends on a high ctl bit, which the next
  // idle strobe clears.
  assign clock_enable = hop_load | sub_end | frame_end
                      | (launch_strobe & (hop_pending | receive_pending | ~idle | ctl));

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Hop holding register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_word <= 8'd0;
    end else if (hop_load) begin
      hold_word <= hop_word;
    end
  end

  // Word requests
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_pending     <= 1'b0;
      receive_pending <= 1'b0;
    end else begin
      if (sub_end) begin
        hop_pending <= 1'b1;
      end else if (start_hop) begin
        hop_pending <= 1'b0;
      end

      if (start_receive) begin
        receive_pending <= 1'b0;
      end else if (frame_end) begin
        receive_pending <= 1'b1;
      end
    end
  end

  // Control word shifter
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift        <= 10'd0;
      remaining    <= 4'd0;
      receive_word <= 1'b0;
      current_hop  <= 8'd0;
    end else if (launch_strobe) begin
      if (start_hop) begin
        shift        <= {hold_word, 2'b10};
        remaining    <= 4'd10;
        receive_word <= 1'b0;
        current_hop  <= hold_word;
      end else if (start_receive) begin
        shift        <= {current_hop, 2'b01};
        remaining    <= 4'd10;
        receive_word <= 1'b1;
      end else if (!idle) begin
        shift     <= {shift[8:0], 1'b0};
        remaining <= remaining - 4'd1;
      end
    end
  end

  // Output register on the chip reset alone. A track reset leaves the
  // shifter idle, so ctl falls at the next launch strobe and the pin keeps
  // its launch phase.
  always_ff @(posedge gated_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      ctl <= 1'b0;
    end else if (launch_strobe) begin
      if (start_hop || start_receive) begin
        ctl <= 1'b1;
      end else if (!idle) begin
        ctl <= shift[9];
      end else begin
        ctl <= 1'b0;
      end
    end
  end

  // Receiver enable
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 1'b0;
    end else if (start_hop) begin
      rx_enable <= 1'b0;
    end else if (align) begin
      rx_enable <= 1'b1;
    end
  end

  // Output register moves only on the launch strobe, track resets included
  assert property (@(posedge clk) disable iff (!chip_rst_n) (ctl == $past(ctl)) || $past(launch_strobe));

endmodule
