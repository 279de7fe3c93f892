// ==========================================================================
// slot_buf.sv: slot buffer SRAM with three-master arbiter
// ==========================================================================

module slot_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        quiesce,
  input  logic        rx_write,
  input  logic [7:0]  rx_addr,
  input  logic [31:0] rx_data,
  input  logic        tx_read,
  input  logic [5:0]  tx_addr,
  output logic        tx_grant,
  output logic        tx_valid,
  input  logic        center_req,
  input  logic        center_write,
  input  logic [7:0]  center_addr,
  input  logic [31:0] center_data,
  output logic        center_ack,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic        center_pending;
  logic        center_wants;
  logic        center_grant;
  logic        any_req;
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic [31:0] din;
  logic [2:0]  tx_stage;
  logic [2:0]  center_stage;
  logic        clock_enable;
  logic        gated_clk;

  // Arbiter: frame_rx, then frame_tx, then the center port
  assign center_wants = center_req | center_pending;
  assign tx_grant     = tx_read & ~rx_write;
  assign center_grant = center_wants & ~rx_write & ~tx_read;
  assign any_req      = rx_write | tx_read | center_wants;

  // Port clock gate. The macro inputs are pulses that need their clearing edge,
  // and wen or ren is set after a request even while quiesce holds men low.
  // The macro and its capture register stay on clk.
  assign clock_enable = any_req | men | wen | ren | (|tx_stage) | (|center_stage);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_pending <= 1'b0;
    end else begin
      center_pending <= center_wants & ~center_grant;
    end
  end

  // Macro input registers, with quiesce gating A_MEN ahead of its register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
    end else begin
      men <= any_req & ~quiesce;
      wen <= rx_write | (center_grant & center_write);
      ren <= tx_grant | (center_grant & ~center_write);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (any_req) begin
      addr <= rx_write ? rx_addr : (tx_read ? {2'b00, tx_addr} : center_addr);
      din  <= rx_write ? rx_data : center_data;
    end
  end

  // Read return tags, three edges behind the grant
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_stage     <= 3'd0;
      center_stage <= 3'd0;
    end else begin
      tx_stage     <= {tx_stage[1:0], tx_grant};
      center_stage <= {center_stage[1:0], center_grant};
    end
  end

  assign tx_valid   = tx_stage[2];
  assign center_ack = center_stage[2];

  sram_256x32 u_sram (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .rdata     (rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

endmodule
