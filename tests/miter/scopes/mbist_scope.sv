// ==========================================================================
// mbist_scope.sv: MBIST sequencer with the hop table collar and SRAM
// ==========================================================================

module mbist_scope #(
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_mbist_start,
  input  logic [7:0]            cfg_mbist_inject,
  input  logic                  cfg_run,
  input  logic                  cfg_tables_valid,
  input  logic [4:0]            cfg_track_reset,
  input  logic                  sched_running,
  input  logic [7:0]            other_done,
  input  logic [7:0]            other_fail,
  input  logic                  func_men,
  input  logic                  func_wen,
  input  logic                  func_ren,
  input  logic [ADDR_WIDTH-1:0] func_addr,
  input  logic [31:0]           func_din,
  output logic                  bist_quiesce,
  output logic                  mbist_busy,
  output logic                  mbist_done_pulse,
  output logic                  mbist_refused_pulse,
  output logic [9:0]            mbist_result,
  output logic [15:0]           mbist_cycles,
  output logic                  sram_bist_en,
  output logic                  sram_bist_men,
  output logic                  sram_bist_wen,
  output logic                  sram_bist_ren,
  output logic [ADDR_WIDTH-1:0] sram_bist_addr,
  output logic [31:0]           sram_bist_din
);

  localparam int HOP_TABLE = 5;

  logic       bist_enable;
  logic       bist_start;
  logic [7:0] bist_inject;
  logic [7:0] bist_done;
  logic [7:0] bist_fail;
  logic       collar_done;
  logic       collar_fail;
  logic [31:0] rdata;

  // The other seven collars finish and fail freely
  always_comb begin
    bist_done            = other_done;
    bist_fail            = other_fail;
    bist_done[HOP_TABLE] = collar_done;
    bist_fail[HOP_TABLE] = collar_fail;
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
    .bist_quiesce        (bist_quiesce),
    .bist_enable         (bist_enable),
    .bist_start          (bist_start),
    .bist_inject         (bist_inject),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .mbist_busy          (mbist_busy),
    .mbist_done_pulse    (mbist_done_pulse),
    .mbist_refused_pulse (mbist_refused_pulse),
    .mbist_result        (mbist_result),
    .mbist_cycles        (mbist_cycles)
  );

  mbist_collar #(
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bist_enable    (bist_enable),
    .bist_start     (bist_start),
    .bist_inject    (bist_inject[HOP_TABLE]),
    .rdata          (rdata),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .bist_done      (collar_done),
    .bist_fail      (collar_fail)
  );

  // The table SRAM, cut to the words that the collar addresses, and its
  // capture register. The functional port is held off by quiesce, as
  // mem_port does.
  logic [31:0] dout;

  sram_1p_formal #(
    .WORDS (1 << ADDR_WIDTH),
    .ABITS (ADDR_WIDTH)
  ) u_array (
    .clk       (clk),
    .men       (func_men & ~bist_quiesce),
    .wen       (func_wen),
    .ren       (func_ren),
    .addr      (func_addr),
    .din       (func_din),
    .bm        ({32{1'b1}}),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   ({32{1'b1}}),
    .dout      (dout)
  );

  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
