// ==========================================================================
// moorhen_bb_tb.sv: chip-level smoke test through the host pins
// ==========================================================================

`timescale 1ns/1ps

module moorhen_bb_tb;

  localparam real CLK_PERIOD  = 8.51;
  localparam real HCLK_PERIOD = 40.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b0;
  logic       hclk_rx = 1'b0;
  logic       hclk_run = 1'b0;
  logic [3:0] host_rxd = 4'h0;
  logic [3:0] rf_rxd [5];
  logic [1:0] sclk;
  logic [4:0] rf_txd;
  logic [4:0] rf_ctl;
  logic       hclk_tx;
  logic [3:0] host_txd;
  logic       host_irq;
  logic       host_sync;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #5.9;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk_rx = hclk_run ? !hclk_rx : 1'b0;
    end
  end

  initial begin
    for (int track = 0; track < 5; track++) begin
      rf_rxd[track] = 4'h0;
    end
  end

  moorhen_bb dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .sclk      (sclk),
    .rf1_rxd   (rf_rxd[0]),
    .rf1_txd   (rf_txd[0]),
    .rf1_ctl   (rf_ctl[0]),
    .rf2_rxd   (rf_rxd[1]),
    .rf2_txd   (rf_txd[1]),
    .rf2_ctl   (rf_ctl[1]),
    .rf3_rxd   (rf_rxd[2]),
    .rf3_txd   (rf_txd[2]),
    .rf3_ctl   (rf_ctl[2]),
    .rf4_rxd   (rf_rxd[3]),
    .rf4_txd   (rf_txd[3]),
    .rf4_ctl   (rf_ctl[3]),
    .rf5_rxd   (rf_rxd[4]),
    .rf5_txd   (rf_txd[4]),
    .rf5_ctl   (rf_ctl[4]),
    .hclk_rx   (hclk_rx),
    .host_rxd  (host_rxd),
    .hclk_tx   (hclk_tx),
    .host_txd  (host_txd),
    .host_irq  (host_irq),
    .host_sync (host_sync)
  );

  `include "host_tasks.svh"

  logic [31:0] none[$];
  logic [31:0] words[$];
  int          start_time;
  int          cycles;

  always @(posedge clk) begin
    cycles++;
  end

  initial begin
    none   = {};
    cycles = 0;
    words  = {32'h01234567, 32'h89ABCDEF, 32'hFEDCBA98, 32'h76543210,
              32'hA5A5A5A5, 32'h5A5A5A5A, 32'h00000000, 32'hFFFFFFFF};

    // rst_n falls in test mode, where every reset follows the pin, so that the
    // registers behind a closed clock gate also take their reset edge
    #(CLK_PERIOD / 8.0);
    rst_n = 1'b0;
    #(CLK_PERIOD / 8.0);
    test_mode = 1'b0;

    #(10 * CLK_PERIOD);
    rst_n = 1'b1;
    #(20 * CLK_PERIOD);
    hclk_run = 1'b1;
    expect_answer("ready", 8'hC0, 8'h00, 0, none);

    send_packet(8'h02, 16'h0000, 3, none, 1'b0);
    expect_answer("ID, CONTROL, STATUS", 8'h82, 8'h00, 3, {32'h4D420100, 32'h00000000, 32'h00000008});

    // Memories through their ports and SRAM models
    send_packet(8'h03, 16'h0080, 8, words, 1'b0);
    expect_answer("write table", 8'h83, 8'h00, 0, none);
    send_packet(8'h04, 16'h0080, 8, none, 1'b0);
    expect_answer("read table", 8'h84, 8'h00, 8, words);
    send_packet(8'h05, 16'h0138, 8, words, 1'b0);
    expect_answer("write output image", 8'h85, 8'h00, 0, none);
    send_packet(8'h06, 16'h0138, 8, none, 1'b0);
    expect_answer("read output image", 8'h86, 8'h00, 8, words);

    // MBIST of all eight macros with a fault planted in the hop table
    send_packet(8'h01, 16'h0004, 2, {32'h00000001, 32'h0000001F}, 1'b0);
    expect_answer("IRQ enable, tracks in reset", 8'h81, 8'h00, 0, none);
    send_packet(8'h01, 16'h0012, 1, {32'h00000020}, 1'b0);
    expect_answer("inject", 8'h81, 8'h00, 0, none);
    send_packet(8'h01, 16'h0001, 1, {32'h00000004}, 1'b0);
    start_time = cycles;
    expect_answer("MBIST start", 8'h81, 8'h00, 0, none);
    while (!host_irq && cycles - start_time < 40000) begin
      @(posedge clk);
    end
    $display("FIGURE mbist_cycles %0d", cycles - start_time);
    if (!host_irq) begin
      $display("ERROR no MBIST interrupt");
      errors++;
    end
    send_packet(8'h02, 16'h0010, 1, none, 1'b0);
    expect_answer("MBIST result", 8'h82, 8'h00, 1, {32'h00000120});
    send_packet(8'h04, 16'h0080, 1, none, 1'b0);
    expect_answer("table after MBIST", 8'h84, 8'h00, 1, {32'h55555555});

    if (answers.size() != 0) begin
      $display("ERROR %0d unexpected answers", answers.size());
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS moorhen_bb");
    end else begin
      $display("TEST FAIL moorhen_bb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("TEST FAIL moorhen_bb: watchdog");
    $finish;
  end

endmodule
