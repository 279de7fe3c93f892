// ==========================================================================
// buffer_scope.sv: slot buffer, collar and MBIST sequencer, as wired
// ==========================================================================

module buffer_scope (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        func_rst_n,
  input  logic        rx_write,
  input  logic [7:0]  rx_addr,
  input  logic [31:0] rx_data,
  input  logic        tx_read,
  input  logic [5:0]  tx_addr,
  output logic        tx_grant,
  output logic        tx_valid,
  input  logic        buf_req,
  input  logic        buf_write,
  input  logic [7:0]  buf_addr,
  input  logic [31:0] buf_wdata,
  output logic        center_ack,
  output logic [31:0] rdata,
  input  logic        cfg_mbist_start,
  input  logic [7:0]  cfg_mbist_inject,
  input  logic        cfg_run,
  input  logic        cfg_tables_valid,
  input  logic [4:0]  cfg_track_reset,
  input  logic        sched_running,
  input  logic [7:0]  other_done,
  input  logic [7:0]  other_fail,
  output logic        quiesce,
  output logic        bist_port_on,
  output logic        mbist_busy,
  output logic        mbist_done_pulse,
  output logic [9:0]  mbist_result
);

  localparam int TRACK2 = 1;

  logic       ctrl_quiesce;
  logic       ctrl_enable;
  logic       ctrl_start;
  logic [7:0] ctrl_inject;
  logic [7:0] all_done;
  logic [7:0] all_fail;
  logic       refused_pulse;
  logic [15:0] cycles;
  logic       bist_enable;
  logic       bist_start;
  logic       bist_inject;
  logic       bist_done;
  logic       bist_fail;

  // The other seven collars finish and fail freely
  always_comb begin
    all_done         = other_done;
    all_fail         = other_fail;
    all_done[TRACK2] = bist_done;
    all_fail[TRACK2] = bist_fail;
  end

  mbist_ctrl u_mbist_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_mbist_start     (cfg_mbist_start),
    .cfg_mbist_inject    (cfg_mbist_inject),
    .cfg_run             (cfg_run),
    .cfg_tables_valid    (cfg_tables_valid),
    .cfg_track_reset     (cfg_track_reset),
    .sched_running       (sched_running),
    .bist_quiesce        (ctrl_quiesce),
    .bist_enable         (ctrl_enable),
    .bist_start          (ctrl_start),
    .bist_inject         (ctrl_inject),
    .bist_done           (all_done),
    .bist_fail           (all_fail),
    .mbist_busy          (mbist_busy),
    .mbist_done_pulse    (mbist_done_pulse),
    .mbist_refused_pulse (refused_pulse),
    .mbist_result        (mbist_result),
    .mbist_cycles        (cycles)
  );

  // BIST input registers, as in the track
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiesce     <= 1'b0;
      bist_enable <= 1'b0;
      bist_start  <= 1'b0;
      bist_inject <= 1'b0;
    end else begin
      quiesce     <= ctrl_quiesce;
      bist_enable <= ctrl_enable;
      bist_start  <= ctrl_start;
      bist_inject <= ctrl_inject[TRACK2];
    end
  end

  logic        center_req;
  logic        center_write;
  logic [7:0]  center_addr;
  logic [31:0] center_data;

  // Center port registers, as in the track
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_req <= 1'b0;
    end else begin
      center_req <= buf_req;
    end
  end

  always_ff @(posedge clk) begin
    if (buf_req) begin
      center_write <= buf_write;
      center_addr  <= buf_addr;
      center_data  <= buf_wdata;
    end
  end

  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [7:0]  sram_bist_addr;
  logic [31:0] sram_bist_din;

  assign bist_port_on = sram_bist_en;

  slot_buf u_slot_buf (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .scan_en      (scan_en),
    .quiesce      (quiesce),
    .rx_write     (rx_write),
    .rx_addr      (rx_addr),
    .rx_data      (rx_data),
    .tx_read      (tx_read),
    .tx_addr      (tx_addr),
    .tx_grant     (tx_grant),
    .tx_valid     (tx_valid),
    .center_req   (center_req),
    .center_write (center_write),
    .center_addr  (center_addr),
    .center_data  (center_data),
    .center_ack   (center_ack),
    .rdata        (rdata),
    .bist_en      (sram_bist_en),
    .bist_men     (sram_bist_men),
    .bist_wen     (sram_bist_wen),
    .bist_ren     (sram_bist_ren),
    .bist_addr    (sram_bist_addr),
    .bist_din     (sram_bist_din)
  );

  mbist_collar #(
    .ADDR_WIDTH (8)
  ) u_mbist_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bist_enable    (bist_enable),
    .bist_start     (bist_start),
    .bist_inject    (bist_inject),
    .rdata          (rdata),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

endmodule
