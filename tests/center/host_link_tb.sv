// ==========================================================================
// host_link_tb.sv: host link, registers and MBIST control unit test
// ==========================================================================

`timescale 1ns/1ps

module host_link_tb;

  // ------------------------------------------------------------------------
  // Clocks and pins
  // ------------------------------------------------------------------------

  localparam real CLK_PERIOD  = 8.51;
  localparam real HCLK_PERIOD = 40.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       hclk_rx = 1'b0;
  logic       hclk_run = 1'b0;
  logic [3:0] host_rxd = 4'h0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  // Host clock with its own phase, stoppable to model a stalled host
  initial begin
    #3.7;
    forever begin
      #(HCLK_PERIOD / 2.0);
      if (hclk_run) begin
        hclk_rx = !hclk_rx;
      end else begin
        hclk_rx = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic        clk_rst_n;
  logic        hrx_clk;
  logic        hrx_rst_n;
  logic        rx_ready;
  logic        launch_strobe;
  logic        track_phase;
  logic [1:0]  sclk;
  logic        hclk_tx;
  logic        link_reset_request;
  logic [3:0]  host_txd;
  logic        host_irq;
  logic        host_sync;

  logic        reg_write;
  logic        reg_read;
  logic [4:0]  reg_addr;
  logic [19:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        link_reset_written;
  logic        packet_error;
  logic        irq_level;
  logic        cycle_start = 1'b0;

  logic        sched_running = 1'b0;
  logic        sched_overrun = 1'b0;
  logic        mbist_busy;
  logic        mbist_done_pulse;
  logic        mbist_refused_pulse;
  logic [9:0]  mbist_result;
  logic [15:0] mbist_cycles;

  logic        cfg_run;
  logic        cfg_tables_valid;
  logic [19:0] cfg_cycle_len;
  logic [19:0] cfg_sub_len;
  logic [3:0]  cfg_sub_count;
  logic [15:0] cfg_dl_len;
  logic [15:0] cfg_slot_len;
  logic [2:0]  cfg_retry_limit;
  logic [3:0]  cfg_pd_words;
  logic [2:0]  cfg_sync_threshold;
  logic [4:0]  cfg_track_reset;
  logic        cfg_mbist_start;
  logic [7:0]  cfg_mbist_inject;

  logic        bist_quiesce;
  logic        bist_enable;
  logic        bist_start;
  logic [7:0]  bist_inject;
  logic [7:0]  bist_done;
  logic [7:0]  bist_fail;

  logic        table_req;
  logic        table_grant;
  logic        table_en;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_rvalid;
  logic [31:0] table_rdata;
  logic        image_in_req;
  logic        image_in_grant;
  logic        image_in_en;
  logic        image_in_we;
  logic [8:0]  image_in_addr;
  logic [31:0] image_in_wdata;
  logic        image_in_rvalid;
  logic [31:0] image_in_rdata;
  logic        image_out_req;
  logic        image_out_grant;
  logic        image_out_en;
  logic        image_out_we;
  logic [8:0]  image_out_addr;
  logic [31:0] image_out_wdata;
  logic        image_out_rvalid;
  logic [31:0] image_out_rdata;
  logic        other_master_req = 1'b0;
  logic [2:0]  other_master_grant;

  clk_rst u_clk_rst (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .hclk_rx            (hclk_rx),
    .link_reset_request (link_reset_request),
    .clk_rst_n          (clk_rst_n),
    .hrx_clk            (hrx_clk),
    .hrx_rst_n          (hrx_rst_n),
    .rx_ready           (rx_ready),
    .launch_strobe      (launch_strobe),
    .track_phase        (track_phase),
    .sclk               (sclk),
    .hclk_tx            (hclk_tx)
  );

  host_link u_host_link (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .hrx_clk             (hrx_clk),
    .hrx_rst_n           (hrx_rst_n),
    .rx_ready            (rx_ready),
    .launch_strobe       (launch_strobe),
    .host_rxd            (host_rxd),
    .host_txd            (host_txd),
    .host_irq            (host_irq),
    .host_sync           (host_sync),
    .reg_write           (reg_write),
    .reg_read            (reg_read),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .link_reset_written  (link_reset_written),
    .link_reset_request  (link_reset_request),
    .packet_error        (packet_error),
    .irq_level           (irq_level),
    .cycle_start         (cycle_start),
    .mbist_busy          (mbist_busy),
    .mbist_refused_pulse (mbist_refused_pulse),
    .table_req           (table_req),
    .table_grant         (table_grant),
    .table_en            (table_en),
    .table_we            (table_we),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata),
    .table_rvalid        (table_rvalid),
    .table_rdata         (table_rdata),
    .image_in_req        (image_in_req),
    .image_in_grant      (image_in_grant),
    .image_in_en         (image_in_en),
    .image_in_we         (image_in_we),
    .image_in_addr       (image_in_addr),
    .image_in_wdata      (image_in_wdata),
    .image_in_rvalid     (image_in_rvalid),
    .image_in_rdata      (image_in_rdata),
    .image_out_req       (image_out_req),
    .image_out_grant     (image_out_grant),
    .image_out_en        (image_out_en),
    .image_out_we        (image_out_we),
    .image_out_addr      (image_out_addr),
    .image_out_wdata     (image_out_wdata),
    .image_out_rvalid    (image_out_rvalid),
    .image_out_rdata     (image_out_rdata)
  );

  cfg_regs u_cfg_regs (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .reg_write           (reg_write),
    .reg_read            (reg_read),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .link_reset_written  (link_reset_written),
    .irq_level           (irq_level),
    .packet_error        (packet_error),
    .rx_ready            (rx_ready),
    .sched_running       (sched_running),
    .sched_cycle_count   (16'h1234),
    .sched_overrun       (sched_overrun),
    .mbist_busy          (mbist_busy),
    .mbist_done_pulse    (mbist_done_pulse),
    .mbist_refused_pulse (mbist_refused_pulse),
    .mbist_result        (mbist_result),
    .mbist_cycles        (mbist_cycles),
    .cfg_run             (cfg_run),
    .cfg_tables_valid    (cfg_tables_valid),
    .cfg_cycle_len       (cfg_cycle_len),
    .cfg_sub_len         (cfg_sub_len),
    .cfg_sub_count       (cfg_sub_count),
    .cfg_dl_len          (cfg_dl_len),
    .cfg_slot_len        (cfg_slot_len),
    .cfg_retry_limit     (cfg_retry_limit),
    .cfg_pd_words        (cfg_pd_words),
    .cfg_sync_threshold  (cfg_sync_threshold),
    .cfg_track_reset     (cfg_track_reset),
    .cfg_mbist_start     (cfg_mbist_start),
    .cfg_mbist_inject    (cfg_mbist_inject)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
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

  mem_port_model #(.ADDR_WIDTH(8)) u_table (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .h_req    (table_req),
    .h_grant  (table_grant),
    .h_en     (table_en),
    .h_we     (table_we),
    .h_addr   (table_addr),
    .h_wdata  (table_wdata),
    .h_rvalid (table_rvalid),
    .h_rdata  (table_rdata),
    .m_req    (other_master_req),
    .m_grant  (other_master_grant[0])
  );

  mem_port_model #(.ADDR_WIDTH(9)) u_image_in (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .h_req    (image_in_req),
    .h_grant  (image_in_grant),
    .h_en     (image_in_en),
    .h_we     (image_in_we),
    .h_addr   (image_in_addr),
    .h_wdata  (image_in_wdata),
    .h_rvalid (image_in_rvalid),
    .h_rdata  (image_in_rdata),
    .m_req    (other_master_req),
    .m_grant  (other_master_grant[1])
  );

  mem_port_model #(.ADDR_WIDTH(9)) u_image_out (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .h_req    (image_out_req),
    .h_grant  (image_out_grant),
    .h_en     (image_out_en),
    .h_we     (image_out_we),
    .h_addr   (image_out_addr),
    .h_wdata  (image_out_wdata),
    .h_rvalid (image_out_rvalid),
    .h_rdata  (image_out_rdata),
    .m_req    (other_master_req),
    .m_grant  (other_master_grant[2])
  );

  // ------------------------------------------------------------------------
  // Collar model
  // ------------------------------------------------------------------------

  localparam int COLLAR_RUN_CYCLES = 400;

  int collar_count;

  always_ff @(posedge clk) begin
    if (bist_start) begin
      if (!bist_enable || !bist_quiesce) begin
        $error("collars started without enable and quiesce");
      end
      bist_done    <= 8'h00;
      bist_fail    <= 8'h00;
      collar_count <= COLLAR_RUN_CYCLES;
    end else if (collar_count > 0) begin
      collar_count <= collar_count - 1;
      if (collar_count == 1) begin
        bist_done <= 8'hFF;
        bist_fail <= bist_inject;
      end
    end
  end

  initial begin
    bist_done    = 8'hFF;
    bist_fail    = 8'h00;
    collar_count = 0;
  end

  `include "host_tasks.svh"

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  logic [31:0] none[$];
  logic [31:0] words[$];
  int          sync_high_cycles;
  int          link_resets;

  always @(posedge clk) begin
    if (host_sync) begin
      sync_high_cycles++;
    end
    if (link_reset_request) begin
      link_resets++;
    end
  end

  initial begin
    sync_high_cycles = 0;
    link_resets      = 0;
    none             = {};

    // Reference CRC check value of CRC-16-CCITT with initial value 0xFFFF
    if (crc_bytes({8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) != 16'h29B1) begin
      $display("ERROR reference CRC");
      errors++;
    end

    // rst_n falls in test mode, where every reset follows the pin, so that the
    // registers behind a closed clock gate also take their reset edge
    #(CLK_PERIOD / 8.0);
    rst_n = 1'b0;
    #(CLK_PERIOD / 8.0);
    test_mode = 1'b0;

    // Reset with hclk_rx stopped: no READY until it runs
    #(20 * CLK_PERIOD);
    rst_n = 1'b1;
    #(300 * CLK_PERIOD);
    if (rx_ready || answers.size() != 0) begin
      $display("ERROR host receive domain left reset without hclk_rx");
      errors++;
    end
    hclk_run = 1'b1;
    expect_answer("ready after reset", 8'hC0, 8'h00, 0, none);

    // Registers
    send_packet(8'h02, 16'h0000, 1, none, 1'b0);
    expect_answer("read ID", 8'h82, 8'h00, 1, {32'h4D420100});
    send_packet(8'h02, 16'h0008, 8, none, 1'b0);
    expect_answer("read defaults", 8'h82, 8'h00, 8,
                  {32'd587500, 32'd195833, 32'd3, 32'd40000, 32'd16000, 32'd2, 32'd1, 32'd2});
    send_packet(8'h01, 16'h000B, 2, {32'h00001111, 32'h00002222}, 1'b0);
    expect_answer("write DL_LEN, SLOT_LEN", 8'h81, 8'h00, 0, none);
    send_packet(8'h02, 16'h000B, 2, none, 1'b0);
    expect_answer("read DL_LEN, SLOT_LEN", 8'h82, 8'h00, 2, {32'h00001111, 32'h00002222});
    send_packet(8'h02, 16'h0002, 1, none, 1'b0);
    expect_answer("read STATUS", 8'h82, 8'h00, 1, {32'h00000008});

    // Table write and read with the other master holding the table
    words = {32'h11111111, 32'h22222222, 32'h33333333, 32'h44444444,
             32'h55555555, 32'h66666666, 32'h77777777, 32'h88888888};
    other_master_req = 1'b1;
    fork
      begin
        #(600 * CLK_PERIOD);
        other_master_req = 1'b0;
      end
    join_none
    send_packet(8'h03, 16'h0040, 8, words, 1'b0);
    expect_answer("write table", 8'h83, 8'h00, 0, none);
    send_packet(8'h04, 16'h0040, 8, none, 1'b0);
    expect_answer("read table", 8'h84, 8'h00, 8, words);

    // Rejected packets change nothing
    send_packet(8'h03, 16'h0040, 2, {32'hDEADBEEF, 32'hDEADBEEF}, 1'b1);
    expect_answer("bad CRC", 8'h83, 8'h01, 0, none);
    send_packet(8'h04, 16'h0040, 2, none, 1'b0);
    expect_answer("table unchanged", 8'h84, 8'h00, 2, {32'h11111111, 32'h22222222});
    send_packet(8'h09, 16'h0000, 0, none, 1'b0);
    expect_answer("unknown command", 8'h89, 8'h03, 0, none);
    send_packet(8'h04, 16'h0000, 9, none, 1'b0);
    expect_answer("count above 8", 8'h84, 8'h03, 0, none);
    send_packet(8'h04, 16'h00FC, 5, none, 1'b0);
    expect_answer("table range", 8'h84, 8'h05, 0, none);
    send_packet(8'h02, 16'h0013, 2, none, 1'b0);
    expect_answer("register range", 8'h82, 8'h05, 0, none);

    // Images
    send_packet(8'h05, 16'h01F8, 8, words, 1'b0);
    expect_answer("write output image", 8'h85, 8'h00, 0, none);
    send_packet(8'h06, 16'h01FC, 4, none, 1'b0);
    expect_answer("read output image", 8'h86, 8'h00, 4, {32'h55555555, 32'h66666666, 32'h77777777, 32'h88888888});
    send_packet(8'h07, 16'h0140, 2, none, 1'b0);
    expect_answer("read input image", 8'h87, 8'h00, 2, {32'hC0DE0140, 32'hC0DE0141});
    send_packet(8'h07, 16'h01FF, 2, none, 1'b0);
    expect_answer("image range", 8'h87, 8'h05, 0, none);

    // Stalled packet, then a good one
    stall_after_nibbles = 9;
    send_packet(8'h03, 16'h0040, 1, {32'hDEADBEEF}, 1'b0);
    stall_after_nibbles = -1;
    expect_answer("stall time-out", 8'h83, 8'h02, 0, none);
    send_packet(8'h04, 16'h0040, 1, none, 1'b0);
    expect_answer("table after time-out", 8'h84, 8'h00, 1, {32'h11111111});
    send_packet(8'h02, 16'h0003, 1, none, 1'b0);
    expect_answer("packet errors flagged", 8'h82, 8'h00, 1, {32'h00000004});

    // MBIST refused, then run
    send_packet(8'h01, 16'h0001, 1, {32'h00000004}, 1'b0);
    expect_answer("MBIST refused", 8'h81, 8'h06, 0, none);
    send_packet(8'h01, 16'h0004, 3, {32'h0000000F, 32'h0000001F, 32'h00000001}, 1'b0);
    expect_answer("enable IRQ, tracks in reset, tables valid", 8'h81, 8'h00, 0, none);
    send_packet(8'h01, 16'h0003, 1, {32'h0000000F}, 1'b0);
    expect_answer("clear IRQ", 8'h81, 8'h00, 0, none);
    if (host_irq) begin
      $display("ERROR host_irq high after clear");
      errors++;
    end
    send_packet(8'h01, 16'h0012, 1, {32'h00000042}, 1'b0);
    expect_answer("inject", 8'h81, 8'h00, 0, none);
    send_packet(8'h01, 16'h0001, 1, {32'h00000004}, 1'b0);
    expect_answer("MBIST start", 8'h81, 8'h00, 0, none);
    if (!mbist_busy || cfg_tables_valid) begin
      $display("ERROR MBIST not running or tables still valid to the scheduler");
      errors++;
    end
    send_packet(8'h04, 16'h0000, 1, none, 1'b0);
    expect_answer("table busy", 8'h84, 8'h04, 0, none);
    send_packet(8'h02, 16'h0010, 1, none, 1'b0);
    expect_answer("result while busy", 8'h82, 8'h00, 1, {32'h00000200});
    while (mbist_busy) begin
      @(posedge clk);
    end
    #(20 * CLK_PERIOD);
    if (!host_irq) begin
      $display("ERROR host_irq low after MBIST");
      errors++;
    end
    send_packet(8'h02, 16'h0010, 2, none, 1'b0);
    // Accept to done: 4 cycles to the start pulse, 1 into the collars, the run, 1 to see done, 4 to leave
    expect_answer("MBIST result", 8'h82, 8'h00, 2, {32'h00000142, 32'(COLLAR_RUN_CYCLES + 10)});
    send_packet(8'h02, 16'h0006, 1, none, 1'b0);
    expect_answer("tables invalid", 8'h82, 8'h00, 1, {32'h00000000});

    // Cycle start marker
    @(posedge clk);
    cycle_start = 1'b1;
    @(posedge clk);
    cycle_start = 1'b0;
    #(30 * CLK_PERIOD);
    if (sync_high_cycles != 5) begin
      $display("ERROR host_sync high for %0d cycles", sync_high_cycles);
      errors++;
    end

    // Link reset: the answer, then READY
    send_packet(8'h01, 16'h0001, 1, {32'h00000002}, 1'b0);
    expect_answer("link reset answer", 8'h81, 8'h00, 0, none);
    expect_answer("ready after link reset", 8'hC0, 8'h00, 0, none);
    if (link_resets != 1) begin
      $display("ERROR %0d link resets", link_resets);
      errors++;
    end
    send_packet(8'h02, 16'h0000, 1, none, 1'b0);
    expect_answer("read ID after link reset", 8'h82, 8'h00, 1, {32'h4D420100});

    // Chip reset in the middle of a host packet: nothing written, READY, defaults back
    fork
      send_packet(8'h03, 16'h0040, 8, {32'hDEADBEEF, 32'hDEADBEEF, 32'hDEADBEEF, 32'hDEADBEEF,
                                       32'hDEADBEEF, 32'hDEADBEEF, 32'hDEADBEEF, 32'hDEADBEEF}, 1'b0);
      begin
        #(200 * CLK_PERIOD);
        rst_n = 1'b0;
        #(3 * CLK_PERIOD);
        rst_n = 1'b1;
      end
    join
    expect_answer("ready after chip reset", 8'hC0, 8'h00, 0, none);
    send_packet(8'h04, 16'h0040, 2, none, 1'b0);
    expect_answer("table after interrupted write", 8'h84, 8'h00, 2, {32'h11111111, 32'h22222222});
    send_packet(8'h02, 16'h000B, 1, none, 1'b0);
    expect_answer("DL_LEN default after chip reset", 8'h82, 8'h00, 1, {32'd40000});

    if (answers.size() != 0) begin
      $display("ERROR %0d unexpected answers", answers.size());
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS host_link");
    end else begin
      $display("TEST FAIL host_link: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(3_000_000);
    $display("TEST FAIL host_link: watchdog");
    $finish;
  end

endmodule
