// ==========================================================================
// moorhen_bb_tb.sv: chip-level self-checking testbench
// ==========================================================================

`timescale 1ns / 1ps

module moorhen_bb_tb;

  import air_pkg::*;
  import scoreboard::*;

  // ========================================================================
  // Register map
  // ========================================================================

  localparam int REG_ID             = 'h00;
  localparam int REG_CONTROL        = 'h01;
  localparam int REG_STATUS         = 'h02;
  localparam int REG_IRQ_STATUS     = 'h03;
  localparam int REG_IRQ_ENABLE     = 'h04;
  localparam int REG_TRACK_RESET    = 'h05;
  localparam int REG_TABLES_VALID   = 'h06;
  localparam int REG_CYCLE_LEN      = 'h08;
  localparam int REG_SUB_LEN        = 'h09;
  localparam int REG_RETRY_LIMIT    = 'h0D;
  localparam int REG_MBIST_RESULT   = 'h10;
  localparam int REG_MBIST_CYCLES   = 'h11;
  localparam int REG_MBIST_INJECT   = 'h12;
  localparam int REG_CYCLE_COUNT    = 'h13;

  localparam logic [31:0] CHIP_ID = 32'h4D420100;

  localparam logic [31:0] CONTROL_RUN         = 32'h1;
  localparam logic [31:0] CONTROL_LINK_RESET  = 32'h2;
  localparam logic [31:0] CONTROL_MBIST_START = 32'h4;

  localparam logic [31:0] STATUS_RUNNING      = 32'h1;
  localparam logic [31:0] STATUS_TABLES_VALID = 32'h2;
  localparam logic [31:0] STATUS_MBIST_BUSY   = 32'h4;
  localparam logic [31:0] STATUS_RX_READY     = 32'h8;

  localparam int IN_STATUS_BASE = 'h140;
  localparam int MBIST_LIMIT    = 25000;
  localparam int MARCH_CYCLES   = 20 * 512;

  // ========================================================================
  // Clocks and reset
  // ========================================================================

  real  period_ns;
  logic clk;
  logic rst_n;
  logic hclk_rx;
  bit   hclk_rx_run;
  logic hclk_rx_hold;

  // hclk_rx is 40 ns with a first edge that never meets a clk edge
  localparam real HCLK_RX_PERIOD = 40.0;
  localparam real HCLK_RX_OFFSET = 3.303;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.51;
    end
    clk_period = period_ns;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk_rx = 1'b0;
    #(HCLK_RX_OFFSET);
    forever begin
      #(HCLK_RX_PERIOD / 2.0);
      if (hclk_rx || (hclk_rx_run && !hclk_rx_hold)) begin
        hclk_rx = ~hclk_rx;
      end
    end
  end

  always @(posedge clk) begin
    now++;
  end

  // ========================================================================
  // Chip
  // ========================================================================

  logic       test_mode;
  logic       scan_en;
  logic [1:0] sclk;
  logic [3:0] rxd [5];
  logic [4:0] txd;
  logic [4:0] ctl;
  logic [3:0] host_rxd;
  logic       hclk_tx;
  logic [3:0] host_txd;
  logic       host_irq;
  logic       host_sync;

  moorhen_bb dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .sclk      (sclk),
    .rf1_rxd   (rxd[0]),
    .rf1_txd   (txd[0]),
    .rf1_ctl   (ctl[0]),
    .rf2_rxd   (rxd[1]),
    .rf2_txd   (txd[1]),
    .rf2_ctl   (ctl[1]),
    .rf3_rxd   (rxd[2]),
    .rf3_txd   (txd[2]),
    .rf3_ctl   (ctl[2]),
    .rf4_rxd   (rxd[3]),
    .rf4_txd   (txd[3]),
    .rf4_ctl   (ctl[3]),
    .rf5_rxd   (rxd[4]),
    .rf5_txd   (txd[4]),
    .rf5_ctl   (ctl[4]),
    .hclk_rx   (hclk_rx),
    .host_rxd  (host_rxd),
    .hclk_tx   (hclk_tx),
    .host_txd  (host_txd),
    .host_irq  (host_irq),
    .host_sync (host_sync)
  );

  always @(posedge sclk[0]) begin
    sclk_count++;
    sclk_rise_time = $realtime;
  end

  // ========================================================================
  // Bench components
  // ========================================================================

  radio_model #(.TRACK(0)) u_radio1 (.sclk(sclk[0]), .txd(txd[0]), .ctl(ctl[0]), .rxd(rxd[0]));
  radio_model #(.TRACK(1)) u_radio2 (.sclk(sclk[0]), .txd(txd[1]), .ctl(ctl[1]), .rxd(rxd[1]));
  radio_model #(.TRACK(2)) u_radio3 (.sclk(sclk[0]), .txd(txd[2]), .ctl(ctl[2]), .rxd(rxd[2]));
  radio_model #(.TRACK(3)) u_radio4 (.sclk(sclk[1]), .txd(txd[3]), .ctl(ctl[3]), .rxd(rxd[3]));
  radio_model #(.TRACK(4)) u_radio5 (.sclk(sclk[1]), .txd(txd[4]), .ctl(ctl[4]), .rxd(rxd[4]));

  device_model #(.TRACK(0)) u_devices1 ();
  device_model #(.TRACK(1)) u_devices2 ();
  device_model #(.TRACK(2)) u_devices3 ();
  device_model #(.TRACK(3)) u_devices4 ();
  device_model #(.TRACK(4)) u_devices5 ();

  host_bfm u_host (
    .clk          (clk),
    .hclk_rx      (hclk_rx),
    .host_rxd     (host_rxd),
    .hclk_tx      (hclk_tx),
    .host_txd     (host_txd),
    .hclk_rx_hold (hclk_rx_hold)
  );

  pin_monitor u_pins (
    .clk       (clk),
    .sclk      (sclk),
    .hclk_tx   (hclk_tx),
    .rf_txd    (txd),
    .rf_ctl    (ctl),
    .host_txd  (host_txd),
    .host_irq  (host_irq),
    .host_sync (host_sync)
  );

  // ========================================================================
  // Run end
  // ========================================================================

  function automatic void finish_run();
    $display("BENCH SUMMARY test %s: %0d clk cycles, %0d checks, %0d downlinks, %0d hop words, %0d records, good frames sent %0d acked %0d, marginal frames %0d good %0d",
             test_name, now, checks, downlinks_checked, hop_words_checked, records_checked,
             frames_good_sent, frames_good_acked, frames_marginal, frames_marginal_good);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit)) begin
      limit = 2500000;
    end
    #1;
    #(real'(limit) * period_ns);
    fail($sformatf("watchdog: run still going after %0d clk cycles", limit));
    finish_run();
  end

  // ========================================================================
  // Host operations
  // ========================================================================

  // Every host operation runs in one server process; the tests and the
  // background traffic post requests to it, which keeps the bench compact
  typedef logic [31:0] words_t [8];

  localparam int OP_ACCESS      = 0;
  localparam int OP_REG_WRITE   = 1;
  localparam int OP_REG_EXPECT  = 2;
  localparam int OP_TABLE_WRITE = 3;
  localparam int OP_TABLE_CHECK = 4;
  localparam int OP_OUT_WRITE   = 5;
  localparam int OP_OUT_CHECK   = 6;
  localparam int OP_IN_CHECK    = 7;
  localparam int OP_STATUS      = 8;
  localparam int OP_SWEEP       = 9;
  localparam int OP_CONFIGURE   = 10;
  localparam int OP_LOAD_TABLES = 11;
  localparam int OP_LOAD_OUT    = 12;

  bit traffic_enable;
  bit traffic_idle;
  bit link_busy;
  int out_serial [DEVICES];

  int          op_kind;
  logic [7:0]  op_command;
  int          op_address;
  int          op_count;
  logic [31:0] op_mask;
  words_t      op_words;
  int          op_expected;
  string       op_what;
  int          op_serial;
  int          op_done;
  int          op_status;
  words_t      op_data;
  longint      op_started;
  longint      op_answered;

  task automatic link_acquire();
    while (link_busy) @(bench_step);
    link_busy = 1;
  endtask

  task automatic link_release();
    link_busy = 0;
  endtask

  function automatic words_t no_words();
    words_t words;
    foreach (words[w]) begin
      words[w] = '0;
    end
    return words;
  endfunction

  function automatic words_t one_word(logic [31:0] value);
    words_t words;
    words = no_words();
    words[0] = value;
    return words;
  endfunction

  // One request to the host BFM's packet server
  task automatic host_call(int kind, logic [7:0] command, int address, int count, words_t wdata,
                           int phase, longint capture_at, int stop_after, real stop_ns,
                           output int status, output words_t rdata);
    u_host.request_kind = kind;
    u_host.request_command = command;
    u_host.request_address = address;
    u_host.request_count = count;
    u_host.request_data = wdata;
    u_host.request_phase = phase;
    u_host.request_capture_at = capture_at;
    u_host.request_stop = stop_after;
    u_host.request_stop_ns = stop_ns;
    u_host.request_serial++;
    while (u_host.done_serial != u_host.request_serial) @(bench_step);
    status = u_host.result_status;
    rdata = u_host.result_data;
  endtask

  task automatic op(int kind, logic [7:0] command, int address, int count, logic [31:0] mask,
                    words_t words, int expected, string what);
    link_acquire();
    op_kind = kind;
    op_command = command;
    op_address = address;
    op_count = count;
    op_mask = mask;
    op_words = words;
    op_expected = expected;
    op_what = what;
    op_serial++;
    while (op_done != op_serial) @(bench_step);
    link_release();
  endtask

  // ========================================================================
  // Operation server
  // ========================================================================

  task automatic serve_access(logic [7:0] command, int address, int count, words_t wdata,
                              int expected);
    host_call(0, command, address, count, wdata, 0, 0, -1, 0.0, op_status, op_data);
    op_started = u_host.request_time;
    op_answered = u_host.answer_time;
    check(op_status == expected, $sformatf("command %02h at %0h count %0d: status %0d, expected %0d",
                                           command, address, count, op_status, expected));
  endtask

  task automatic serve_table_write(int address, words_t words, int count);
    serve_access(CMD_WRITE_TABLE, address, count, words, STATUS_OK);
    for (int w = 0; w < count; w++) begin
      table_written(address + w, words[w]);
    end
  endtask

  task automatic serve_out_write(int device);
    words_t words;
    out_serial[device]++;
    for (int w = 0; w < 8; w++) begin
      words[w] = mix(32'h5000 + device, out_serial[device], w);
    end
    serve_access(CMD_WRITE_OUT, device * 8, 8, words, STATUS_OK);
    add_version(IMAGE_OUT, device, words, op_started, op_answered, 0, -1);
  endtask

  task automatic serve_in_check(int device);
    serve_access(CMD_READ_IN, device * 8, 8, no_words(), STATUS_OK);
    check_image(IMAGE_IN, device, op_data, 8, op_started, op_answered, "input record");
  endtask

  task automatic serve_status(int first);
    words_t one;
    serve_access(CMD_READ_IN, IN_STATUS_BASE + first, 8, no_words(), STATUS_OK);
    one = no_words();
    for (int d = first; d < first + 8; d++) begin
      one[0] = op_data[d - first];
      check_image(IMAGE_STATUS, d, one, 1, op_started, op_answered, "input status");
    end
  endtask

  function automatic logic [7:0] hop_value(int track, int k, int variant);
    return 8'(track * 37 + k * 11 + variant * 29 + 5);
  endfunction

  task automatic serve();
    words_t words;
    case (op_kind)
      OP_ACCESS: begin
        serve_access(op_command, op_address, op_count, op_words, op_expected);
      end
      OP_REG_WRITE: begin
        serve_access(CMD_WRITE_REG, op_address, op_count, op_words, STATUS_OK);
        for (int w = 0; w < op_count; w++) begin
          register_written(op_address + w, op_words[w]);
        end
      end
      OP_REG_EXPECT: begin
        serve_access(CMD_READ_REG, op_address, 1, no_words(), STATUS_OK);
        check((op_data[0] & op_mask) == (op_words[0] & op_mask),
              $sformatf("%s: register %02h reads %08h, expected %08h under mask %08h",
                        op_what, op_address, op_data[0], op_words[0], op_mask));
      end
      OP_TABLE_WRITE: begin
        serve_table_write(op_address, op_words, op_count);
      end
      OP_TABLE_CHECK: begin
        serve_access(CMD_READ_TABLE, op_address, op_count, no_words(), STATUS_OK);
        for (int w = 0; w < op_count; w++) begin
          check(op_data[w] == table_word(op_address + w),
                $sformatf("table word %02h reads %08h, expected %08h", op_address + w, op_data[w],
                          table_word(op_address + w)));
        end
      end
      OP_OUT_WRITE: begin
        serve_out_write(op_address);
      end
      OP_OUT_CHECK: begin
        serve_access(CMD_READ_OUT, op_address * 8, 8, no_words(), STATUS_OK);
        check_image(IMAGE_OUT, op_address, op_data, 8, op_started, op_answered, "output record");
      end
      OP_IN_CHECK: begin
        serve_in_check(op_address);
      end
      OP_STATUS: begin
        serve_status(op_address);
      end
      OP_SWEEP: begin
        for (int d = 0; d < DEVICES; d++) begin
          serve_in_check(d);
        end
        for (int first = 0; first < DEVICES; first += 8) begin
          serve_status(first);
        end
      end
      OP_CONFIGURE: begin
        serve_access(CMD_WRITE_REG, REG_CYCLE_LEN, 8, op_words, STATUS_OK);
        for (int w = 0; w < 8; w++) begin
          register_written(REG_CYCLE_LEN + w, op_words[w]);
        end
        words = op_words;
        serve_access(CMD_READ_REG, REG_CYCLE_LEN, 8, no_words(), STATUS_OK);
        for (int w = 0; w < 8; w++) begin
          check(op_data[w] == words[w], $sformatf("timing register %02h reads %0d, written %0d",
                                                  REG_CYCLE_LEN + w, op_data[w], words[w]));
        end
      end
      OP_LOAD_TABLES: begin
        for (int t = 0; t < TRACKS; t++) begin
          for (int half = 0; half < 2; half++) begin
            for (int w = 0; w < 8; w++) begin
              words[w] = {24'h0, hop_value(t, (half * 8 + w) / 2, w % 2)};
            end
            serve_table_write(t * 16 + half * 8, words, 8);
          end
        end
        for (int t = 0; t < TRACKS; t++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            words[slot] = {23'h0, device_present[t][slot], 2'h0, 6'(t * SLOTS + slot)};
          end
          serve_table_write('h80 + t * 8, words, 8);
        end
      end
      default: begin
        for (int d = 0; d < DEVICES; d++) begin
          serve_out_write(d);
        end
      end
    endcase
  endtask

  initial begin
    op_serial = 0;
    op_done = 0;
    forever begin
      while (op_serial == op_done) @(bench_step);
      serve();
      op_done = op_serial;
    end
  end

  // ========================================================================
  // Host operation wrappers
  // ========================================================================

  task automatic expect_access(logic [7:0] command, int address, int count, words_t wdata,
                               int expected);
    op(OP_ACCESS, command, address, count, '0, wdata, expected, "");
  endtask

  task automatic reg_write(int address, logic [31:0] value);
    op(OP_REG_WRITE, 0, address, 1, '0, one_word(value), 0, "");
  endtask

  task automatic reg_expect(int address, logic [31:0] mask, logic [31:0] expected, string what);
    op(OP_REG_EXPECT, 0, address, 1, mask, one_word(expected), 0, what);
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    op(OP_REG_EXPECT, 0, address, 1, '0, no_words(), 0, "");
    value = op_data[0];
  endtask

  task automatic table_write(int address, words_t words, int count);
    op(OP_TABLE_WRITE, 0, address, count, '0, words, 0, "");
  endtask

  task automatic table_check(int address, int count);
    op(OP_TABLE_CHECK, 0, address, count, '0, no_words(), 0, "");
  endtask

  task automatic out_write(int device);
    op(OP_OUT_WRITE, 0, device, 8, '0, no_words(), 0, "");
  endtask

  task automatic out_check(int device);
    op(OP_OUT_CHECK, 0, device, 8, '0, no_words(), 0, "");
  endtask

  task automatic in_check(int device);
    op(OP_IN_CHECK, 0, device, 8, '0, no_words(), 0, "");
  endtask

  task automatic status_check(int first);
    op(OP_STATUS, 0, first, 8, '0, no_words(), 0, "");
  endtask

  task automatic sweep();
    op(OP_SWEEP, 0, 0, 0, '0, no_words(), 0, "");
  endtask

  // Long waits sleep on a delay and then meet the clk edge
  task automatic wait_until(longint time_point);
    if (time_point - now > 2) begin
      #(real'(time_point - now - 1) * period_ns);
    end
    while (now < time_point) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(longint count);
    wait_until(now + count);
  endtask

  // Fork branches refer to module variables only
  int wanted_cycle;

  task automatic wait_cycle_start(int number);
    wanted_cycle = number;
    fork
      begin
        fork
          while (cycle_number < wanted_cycle) @(bench_step);
          #(real'(cycle_len) * 2.0 * period_ns + 1000000.0);
        join_any
        disable fork;
      end
    join
    check(cycle_number >= number, $sformatf("cycle %0d never started", number));
  endtask

  // ========================================================================
  // Configuration
  // ========================================================================

  task automatic configure(int pd, int subs, int retries, int downlink, int slot,
                           int sub, int cycle);
    op(OP_CONFIGURE, 0, 0, 8, '0, '{cycle, sub, subs, downlink, slot, retries, pd, 2}, 0, "");
  endtask

  task automatic load_tables();
    op(OP_LOAD_TABLES, 0, 0, 0, '0, no_words(), 0, "");
  endtask

  task automatic load_output_image();
    op(OP_LOAD_OUT, 0, 0, 0, '0, no_words(), 0, "");
  endtask

  task automatic start_run();
    run_started();
    reg_write(REG_CONTROL, CONTROL_RUN);
  endtask

  // The current cycle ends; the run is taken as stopped after its end
  task automatic stop_run();
    reg_write(REG_CONTROL, 32'h0);
    wait_until(cycle_start + cycle_period() + 16);
    run_stopped();
    reg_expect(REG_STATUS, STATUS_RUNNING, 32'h0, "running after the run was cleared");
  endtask

  task automatic bring_up(int pd, int subs, int retries, int downlink, int slot, int sub,
                          int cycle);
    configure(pd, subs, retries, downlink, slot, sub, cycle);
    reg_write(REG_TRACK_RESET, 32'h0);
    load_tables();
    load_output_image();
    reg_write(REG_TABLES_VALID, 32'h1);
    reg_expect(REG_STATUS, STATUS_TABLES_VALID | STATUS_RUNNING, STATUS_TABLES_VALID,
               "status before the run");
  endtask

  // ========================================================================
  // Reset
  // ========================================================================

  task automatic power_on(realtime hclk_delay_ns);
    bit seen;
    in_chip_reset = 1;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    hclk_rx_run = 0;

    // rst_n falls once in test mode, where every reset follows the pin, so that
    // all asynchronous resets act before the first clk edge. Registers start at
    // random values in two-state simulation and take a reset only on its edge.
    #(period_ns / 8.0);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    test_mode = 1'b0;
    #(19.75 * period_ns + 1.7);
    rst_n = 1'b1;
    #(3 * period_ns);
    in_chip_reset = 0;
    #(hclk_delay_ns);
    check(u_host.ready_count == 0, "READY before hclk_rx runs");
    hclk_rx_run = 1;
    u_host.wait_ready(20000, seen);
    check(seen, "no READY after reset");
  endtask

  task automatic chip_reset_pulse(realtime offset_ns);
    bit seen;
    #(offset_ns);
    in_chip_reset = 1;
    rst_n = 1'b0;
    chip_reset();
    forget_image(IMAGE_IN);
    forget_image(IMAGE_STATUS);
    forget_image(IMAGE_OUT);
    #(17 * period_ns + 2.9);
    rst_n = 1'b1;
    #(3 * period_ns);
    in_chip_reset = 0;
    u_host.drop_answers();
    reset_registers();
    latch_timing();
  endtask

  // Register state after a chip reset: the defaults, the self-clearing
  // bits at 0 and no event flag set
  task automatic reset_state_check(string when);
    words_t rdata;
    expect_access(CMD_READ_REG, REG_ID, 8, no_words(), STATUS_OK);
    rdata = op_data;
    check(rdata[0] == CHIP_ID && rdata[1][2:1] == 2'b00 && rdata[2] == STATUS_RX_READY &&
          rdata[3] == 32'h0 && rdata[5] == 32'h0 && rdata[6] == 32'h0 && rdata[7] == 32'h0,
          $sformatf("registers 00 to 07 %s:%s", when, words_text(rdata, 8)));
    expect_access(CMD_READ_REG, REG_CYCLE_LEN, 8, no_words(), STATUS_OK);
    rdata = op_data;
    check(rdata[0] == 587500 && rdata[1] == 195833 && rdata[2] == 3 && rdata[3] == 40000 &&
          rdata[4] == 16000 && rdata[5] == 2 && rdata[6] == 1 && rdata[7] == 2,
          $sformatf("timing registers %s:%s", when, words_text(rdata, 8)));
    expect_access(CMD_READ_REG, REG_MBIST_RESULT, 4, no_words(), STATUS_OK);
    rdata = op_data;
    check(rdata[0][31:8] == 24'h0 && rdata[3] == 32'h0,
          $sformatf("registers 10 to 13 %s:%s", when, words_text(rdata, 4)));
  endtask

  // Test mode clocks the host receive domain from clk and takes every
  // reset straight from rst_n; hclk_rx is stopped, so only clk can carry
  // a packet in
  task automatic test_mode_access();
    words_t rdata;
    int     status;
    bit     seen;
    hclk_rx_run = 0;
    in_chip_reset = 1;
    rst_n = 1'b0;
    test_mode = 1'b1;
    in_test_mode = 1;
    chip_reset();
    forget_image(IMAGE_IN);
    forget_image(IMAGE_STATUS);
    forget_image(IMAGE_OUT);
    #(12 * period_ns + 1.3);
    rst_n = 1'b1;
    #(3 * period_ns);
    in_chip_reset = 0;
    u_host.drop_answers();
    reset_registers();
    latch_timing();
    u_host.wait_ready(20000, seen);
    check(seen, "no READY in test mode");
    link_acquire();
    host_call(6, CMD_READ_REG, REG_ID, 2, no_words(), 0, 0, -1, 0.0, status, rdata);
    link_release();
    check(status == STATUS_OK && rdata[0] == CHIP_ID && rdata[1] == 32'h0,
          $sformatf("register read in test mode: status %0d,%s", status, words_text(rdata, 2)));

    // Back to functional mode
    in_chip_reset = 1;
    rst_n = 1'b0;
    test_mode = 1'b0;
    in_test_mode = 0;
    #(12 * period_ns + 2.2);
    rst_n = 1'b1;
    #(3 * period_ns);
    in_chip_reset = 0;
    u_host.drop_answers();
    hclk_rx_run = 1;
    u_host.wait_ready(20000, seen);
    check(seen, "no READY after leaving test mode");
    reset_state_check("after test mode");
  endtask

  // Test mode entered and left while the schedule runs, between the last
  // verdict and SUB_END, with no frame on the air and the host idle. Track
  // resets follow rst_n alone in test mode, so every track keeps its hop
  // word and ACK bits, which the next downlinks carry.
  task automatic test_mode_pulse();
    longint sub_end_time;
    sub_end_time = last_sub_end;
    wait_until(ul_close(SLOTS - 1) + 200);
    pause_traffic();
    check(now + 100 < sub_end_time, "no room for test mode before SUB_END");
    #(period_ns / 4.0);
    in_test_mode = 1;
    test_mode = 1'b1;
    #(64.0 * period_ns);
    test_mode = 1'b0;
    #(4.0 * period_ns);
    in_test_mode = 0;
    traffic_enable = 1;
  endtask

  // ========================================================================
  // Background host traffic
  // ========================================================================

  // Register reads, record and status reads, output writes and read-backs;
  // CYCLE_COUNT is read once in every cycle
  task automatic host_traffic();
    int          step;
    int          counted;
    logic [31:0] value;
    logic [31:0] choice;
    step = 0;
    counted = 0;
    forever begin
      traffic_idle = 1;
      while (!traffic_enable) @(bench_step);
      traffic_idle = 0;
      step++;
      choice = mix(32'h7AFF1C, step, 0);
      if (run_active && cycle_number > counted && now > cycle_start + 200) begin
        counted = cycle_number;
        reg_expect(REG_CYCLE_COUNT, 32'hFFFF, 32'(cycle_number), "CYCLE_COUNT");
      end else begin
        case (choice % 8)
          0: reg_expect(REG_STATUS, 32'hF, STATUS_RUNNING | STATUS_TABLES_VALID | STATUS_RX_READY,
                        "status in traffic");
          1, 2: in_check(int'(choice[15:8]) % DEVICES);
          3: status_check((int'(choice[15:8]) % 5) * 8);
          4, 5: out_write(int'(choice[15:8]) % DEVICES);
          6: out_check(int'(choice[15:8]) % DEVICES);
          default: begin
            reg_read(REG_ID, value);
            check(value == CHIP_ID, $sformatf("ID reads %08h", value));
          end
        endcase
      end
    end
  endtask

  task automatic pause_traffic();
    traffic_enable = 0;
    while (!traffic_idle) @(bench_step);
  endtask

  // Every record and status, after the copies of sub-cycle k of a cycle
  task automatic sweep_after(int number, int k);
    longint point;
    wait_cycle_start(number);
    point = cycle_start + longint'(k) * sub_len + dl_len + 9 * slot_len + 100;
    wait_until(point);
    pause_traffic();
    note($sformatf("sweep of cycle %0d", number));
    sweep();
    traffic_enable = 1;
  endtask

  task automatic sweep_after_cycle(int number);
    sweep_after(number, sub_count - 1);
  endtask

  // Reads a memory that MBIST left with its checkerboard background
  task automatic checkerboard_check(logic [7:0] command, int address);
    expect_access(command, address, 8, no_words(), STATUS_OK);
    for (int w = 0; w < 8; w++) begin
      check(op_data[w] == (((address + w) % 2 == 0) ? 32'h55555555 : 32'hAAAAAAAA),
            $sformatf("command %02h word %0h after MBIST reads %08h", command, address + w, op_data[w]));
    end
  endtask

  // Reads records again and again while their frames are copied
  task automatic hammer_records(int first_slot, int last_slot);
    longint close_time;
    for (int s = first_slot; s <= last_slot; s++) begin
      close_time = ul_close(s);
      wait_until(close_time - 700);
      while (now < close_time + 1500) begin
        in_check(int'(now % 5) * 8 + s);
      end
    end
  endtask

  // ========================================================================
  // Bench self-checks against the Python model
  // ========================================================================

  logic [31:0] air_cases [0:8191];
  logic [31:0] host_cases [0:255];

  task automatic selfcheck_air();
    int          position;
    int          cases;
    int          mismatches;
    int          samples;
    logic [31:0] header [11];
    logic [31:0] words [8];
    logic [31:0] records [8][8];
    $readmemh("tests/cases/gauss_phase.hex", phase_pulse);
    $readmemh("tests/cases/air_check.hex", air_cases);
    cases = int'(air_cases[0]);
    check(cases > 0 && cases < 20, "air_check.hex holds no cases");
    position = 1;
    mismatches = 0;
    samples = 0;
    for (int c = 0; c < cases; c++) begin
      int pd;
      int data_words;
      int bit_count;
      for (int h = 0; h < 11; h++) begin
        header[h] = air_cases[position + h];
      end
      position += 11;
      air_amplitude[5] = int'(header[9]);
      air_offset_hz[5] = real'(int'(header[10]));
      pd = int'(header[1]);
      data_words = header[0] == 0 ? pd : 8 * pd;
      if (header[0] == 0) begin
        for (int w = 0; w < 8; w++) begin
          words[w] = w < pd ? air_cases[position + w] : 32'h0;
        end
        build_uplink(5, header[2][7:0], words, pd);
      end else begin
        for (int s = 0; s < 8; s++) begin
          for (int w = 0; w < 8; w++) begin
            records[s][w] = w < pd ? air_cases[position + s * pd + w] : 32'h0;
          end
        end
        build_downlink(5, header[2][7:0], int'(header[5]), header[6][7:0], records, pd);
      end
      position += data_words;
      bit_count = int'(header[8]);
      check(air_count[5] == bit_count, $sformatf("air case %0d: %0d frame bits, model %0d",
                                                 c, air_count[5], bit_count));
      for (int n = 0; n < bit_count; n++) begin
        if (air_bits[5][n] != air_cases[position + n / 32][31 - n % 32]) begin
          mismatches++;
        end
      end
      position += (bit_count + 31) / 32;
      make_prefix(5);
      for (int n = 0; n < int'(header[7]); n++) begin
        int i_value;
        int q_value;
        modulate_sample(5, TICKS_PER_SAMPLE * n - int'(header[3]), int'(header[4]), i_value, q_value);
        if ({20'h0, sample_nibbles(i_value, q_value)} != air_cases[position + n]) begin
          mismatches++;
        end
        samples++;
      end
      position += int'(header[7]);
    end
    air_offset_hz[5] = 0.0;
    check(mismatches == 0 && samples > 1000,
          $sformatf("bench frame builder and modulator differ from model/air.py in %0d of %0d samples and bits",
                    mismatches, samples));
  endtask

  // The bench's receive chain against model/demod.py, bit by bit
  logic [31:0] demod_cases [0:16383];

  task automatic selfcheck_demod();
    int position;
    int cases;
    int mismatches;
    int bits_seen;
    $readmemh("tests/cases/demod_check.hex", demod_cases);
    cases = int'(demod_cases[0]);
    demod_taps = int'(demod_cases[1]);
    check(cases > 0 && demod_taps >= 12 && demod_taps <= 24, "demod_check.hex holds no cases");
    for (int k = 0; k < demod_taps; k++) begin
      demod_coef_re[k] = int'(demod_cases[2 + k]);
      demod_coef_im[k] = int'(demod_cases[2 + demod_taps + k]);
    end
    position = 2 + 2 * demod_taps;
    mismatches = 0;
    bits_seen = 0;
    for (int c = 0; c < cases; c++) begin
      int sample_count;
      int bit_count;
      int threshold;
      int hit_count;
      int bits_at;
      int hits_at;
      int hit;
      sample_count = int'(demod_cases[position]);
      bit_count = int'(demod_cases[position + 1]);
      threshold = int'(demod_cases[position + 2]);
      hit_count = int'(demod_cases[position + 3]);
      bits_at = position + 4 + sample_count;
      hits_at = bits_at + (bit_count + 31) / 32;
      hit = 0;
      rx_restart(5);
      for (int n = 0; n < sample_count; n++) begin
        logic [11:0] nibbles;
        bit          value;
        bit          sync;
        nibbles = demod_cases[position + 4 + n][11:0];
        if (rx_step(5, int'($signed(nibbles[11:6])), int'($signed(nibbles[5:0])), threshold, value, sync)) begin
          int index;
          index = rx_bit_count[5] - 1;
          if (index >= bit_count || value != demod_cases[bits_at + index / 32][31 - index % 32]) begin
            mismatches++;
          end
          if (sync) begin
            if (hit >= hit_count || int'(demod_cases[hits_at + hit]) != index) begin
              mismatches++;
            end
            hit++;
          end
          bits_seen++;
        end
      end
      if (rx_bit_count[5] != bit_count || hit != hit_count) begin
        mismatches++;
      end
      position = hits_at + hit_count;
    end
    check(mismatches == 0 && bits_seen > 500,
          $sformatf("bench receive chain differs from model/demod.py in %0d of %0d bits", mismatches, bits_seen));
  endtask

  task automatic selfcheck_host_crc();
    int          position;
    int          packets;
    logic [15:0] crc;
    $readmemh("tests/cases/host_check.hex", host_cases);
    packets = int'(host_cases[0]);
    check(packets > 0, "host_check.hex holds no packets");
    position = 1;
    for (int p = 0; p < packets; p++) begin
      int length;
      length = int'(host_cases[position]);
      crc = 16'hFFFF;
      for (int b = 0; b < length; b++) begin
        crc = crc16_byte(crc, host_cases[position + 1 + b][7:0]);
      end
      check(crc == host_cases[position + 1 + length][15:0],
            $sformatf("host CRC of packet %0d is %04h, model %04h", p, crc,
                      host_cases[position + 1 + length][15:0]));
      position += length + 2;
    end
  endtask

  // ========================================================================
  // Test: workload
  // ========================================================================

  localparam int WL_PD      = 1;
  localparam int WL_DL_LEN  = 39000;
  localparam int WL_SLOT    = 12801;
  localparam int WL_SUB     = 141700;

  // Slots long enough for a frame to start before its window opens
  localparam int RS_DL_LEN  = 40000;
  localparam int RS_SLOT    = 16000;
  localparam int RS_SUB     = 168300;

  task automatic test_workload();
    plan_send(1, 0, 1, 2, SEND_BAD);
    plan_send(1, 0, 3, 6, SEND_LOST);
    plan_send(1, 0, 4, 0, SEND_LOST);
    bring_up(WL_PD, 2, 2, WL_DL_LEN, WL_SLOT, WL_SUB, 2 * WL_SUB);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    start_run();
    traffic_enable = 1;
    sweep_after_cycle(1);
    wait_cycle_start(2);
    wait_until(cycle_start + dl_len - 64);
    pause_traffic();
    check(frames_good_sent >= DEVICES, $sformatf("only %0d good frames sent", frames_good_sent));
    if (errors == 0 && frames_good_acked == frames_good_sent) begin
      $display("FIGURE sample_cycles 15");
    end else begin
      fail($sformatf("%0d of %0d good frames acknowledged", frames_good_acked, frames_good_sent));
    end
  endtask

  // ========================================================================
  // Test: MBIST
  // ========================================================================

  longint mbist_launched;

  task automatic mbist_run(logic [7:0] inject, bit report);
    longint launched;
    longint deadline;
    logic [31:0] value;
    reg_write(REG_MBIST_INJECT, {24'h0, inject});
    expect_access(CMD_WRITE_REG, REG_CONTROL, 1, '{CONTROL_MBIST_START, 0, 0, 0, 0, 0, 0, 0},
                  0);
    launched = u_host.last_capture;
    mbist_launched = launched;
    reg_expect(REG_STATUS, STATUS_MBIST_BUSY, STATUS_MBIST_BUSY, "mbist_busy during the run");
    reg_expect(REG_MBIST_RESULT, 32'h300, 32'h200, "MBIST_RESULT busy and not done during the run");
    expect_access(CMD_WRITE_REG, REG_CONTROL, 1, '{CONTROL_MBIST_START, 0, 0, 0, 0, 0, 0, 0},
                  STATUS_REFUSED);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "mbist_refused during the run");
    reg_write(REG_IRQ_STATUS, 32'h2);
    expect_access(CMD_READ_TABLE, 'h00, 4, no_words(), 4);
    expect_access(CMD_WRITE_TABLE, 'h00, 1, no_words(), 4);
    expect_access(CMD_READ_IN, 'h00, 8, no_words(), 4);
    expect_access(CMD_READ_OUT, 'h08, 8, no_words(), 4);
    expect_access(CMD_WRITE_OUT, 'h10, 2, no_words(), 4);
    expect_access(CMD_READ_TABLE, 'hFC, 8, no_words(), STATUS_BUSY);
    expect_access(CMD_READ_REG, REG_TABLES_VALID, 1, no_words(), STATUS_OK);
    deadline = launched + 60000;
    while (!host_irq && now < deadline) begin
      @(posedge clk);
    end
    check(host_irq == 1'b1, "no interrupt after the MBIST start");
    if (report) begin
      $display("FIGURE mbist_cycles %0d", u_pins.irq_rise - launched);
    end
    check(u_pins.irq_rise - launched <= MBIST_LIMIT,
          $sformatf("MBIST took %0d cycles to the interrupt", u_pins.irq_rise - launched));
    reg_expect(REG_MBIST_RESULT, 32'h3FF, {22'h0, 2'b01, inject}, "MBIST_RESULT after the run");
    reg_read(REG_MBIST_CYCLES, value);
    check(value >= MARCH_CYCLES && value <= u_pins.irq_rise - launched,
          $sformatf("MBIST_CYCLES %0d, interrupt after %0d", value, u_pins.irq_rise - launched));
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "mbist_done");
    reg_expect(REG_STATUS, STATUS_MBIST_BUSY | STATUS_TABLES_VALID | STATUS_RUNNING, 32'h0,
               "status after MBIST");
    reg_expect(REG_TABLES_VALID, 32'h1, 32'h0, "TABLES_VALID after MBIST");
    reg_write(REG_IRQ_STATUS, 32'h1);
    wait_cycles(20);
    check(host_irq == 1'b0, "host_irq stays high after mbist_done is cleared");
  endtask

  // Cycle timing at its limits, with every track in reset so that no
  // frame has to fit
  task automatic cycle_timing_check();
    localparam int SUB = 1500;
    reg_write(REG_TRACK_RESET, 32'h1F);
    for (int t = 0; t < TRACKS; t++) begin
      track_reset_applied(t);
    end
    reg_write(REG_IRQ_STATUS, 32'hF);

    // A tail after the last sub-cycle
    configure(1, 2, 2, 300, 100, SUB, 2 * SUB + 700);
    start_run();
    wait_cycle_start(3);
    reg_expect(REG_IRQ_STATUS, 32'h8, 32'h0, "cycle_overrun with a cycle tail");

    // Sub-cycles longer than the cycle: the next cycle starts when the
    // last one ends
    reg_write(REG_CYCLE_LEN, 3 * SUB / 2);
    wait_cycle_start(cycle_number + 2);
    reg_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "cycle_overrun with sub-cycles longer than the cycle");
    reg_write(REG_IRQ_STATUS, 32'h8);

    // SUB_COUNT 0 is one sub-cycle, 12 is eight
    reg_write('h0A, 32'h0);
    wait_cycle_start(cycle_number + 2);
    reg_write('h0A, 32'hC);
    wait_cycle_start(cycle_number + 2);
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_write('h0A, 32'h2);
    reg_write(REG_CYCLE_LEN, 2 * SUB);
    wait_cycle_start(cycle_number + 2);
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_expect(REG_IRQ_STATUS, 32'h8, 32'h0, "cycle_overrun after the timing fits again");

    // Slots that overrun their sub-cycle come late
    period_free = 1;
    reg_write('h0B, SUB - 8 * 100 - 200);
    wait_cycle_start(cycle_number + 2);
    reg_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "cycle_overrun with slots beyond the sub-cycle");
    stop_run();
    period_free = 0;
    reg_write(REG_IRQ_STATUS, 32'hF);

    // The tracks stay in reset, and the scoreboard takes them as active
    // again, as the rest of the test expects with the run stopped
    for (int t = 0; t < TRACKS; t++) begin
      track_mode[t] = TRACK_ACTIVE;
    end
  endtask

  task automatic test_mbist();
    bit     seen_sync;
    longint previous_irq;
    bring_up(WL_PD, 1, 2, WL_DL_LEN, WL_SLOT, WL_SUB, WL_SUB);
    cycle_timing_check();
    configure(WL_PD, 1, 2, WL_DL_LEN, WL_SLOT, WL_SUB, WL_SUB);
    reg_write(REG_IRQ_ENABLE, 32'h3);

    // Refused with a track out of reset
    reg_write(REG_TRACK_RESET, 32'h0F);
    expect_access(CMD_WRITE_REG, REG_CONTROL, 1, '{CONTROL_MBIST_START, 0, 0, 0, 0, 0, 0, 0},
                  STATUS_REFUSED);
    wait_cycles(20);
    check(host_irq == 1'b1, "no interrupt after a refused MBIST start");
    reg_write(REG_IRQ_STATUS, 32'h2);

    // Two runs, the second with a planted fault in the slot buffer of track 4
    reg_write(REG_TRACK_RESET, 32'h1F);
    mbist_run(8'h00, 1);
    mbist_run(8'h08, 0);
    reg_write(REG_MBIST_INJECT, 32'h0);
    checkerboard_check(CMD_READ_TABLE, 'h00);
    checkerboard_check(CMD_READ_TABLE, 'hF8);
    checkerboard_check(CMD_READ_OUT, 'h38);
    checkerboard_check(CMD_READ_IN, 'h1F8);
    checkerboard_image(IMAGE_IN);
    checkerboard_image(IMAGE_STATUS);
    forget_image(IMAGE_OUT);

    // No cycle with the tables invalid
    seen_sync = 0;
    reg_write(REG_CONTROL, CONTROL_RUN);
    for (int n = 0; n < 3000; n++) begin
      @(posedge clk);
      seen_sync |= host_sync;
    end
    check(!seen_sync, "a cycle started with the tables invalid");
    reg_expect(REG_STATUS, STATUS_RUNNING, 32'h0, "running with the tables invalid");
    reg_write(REG_CONTROL, 32'h0);

    // Reload and resume; the first copies replace the MBIST background
    load_tables();
    table_check('h00, 8);
    table_check('h80, 8);
    load_output_image();
    reg_write(REG_TABLES_VALID, 32'h1);
    reg_write(REG_TRACK_RESET, 32'h0);
    start_run();
    wait_cycle_start(1);
    hammer_records(2, 4);

    // Refused while running, then the run stops at the end of the cycle
    expect_access(CMD_WRITE_REG, REG_CONTROL, 1, '{CONTROL_RUN | CONTROL_MBIST_START, 0, 0, 0, 0, 0, 0, 0},
                  STATUS_REFUSED);
    wait_cycles(20);
    check(host_irq == 1'b1, "no interrupt after an MBIST start refused while running");
    reg_expect(REG_IRQ_STATUS, 32'h3, 32'h2, "mbist_refused while running");
    reg_expect(REG_STATUS, STATUS_MBIST_BUSY | STATUS_RUNNING, STATUS_RUNNING, "status after the refusal");
    reg_write(REG_IRQ_STATUS, 32'h2);
    wait_cycles(20);
    check(host_irq == 1'b0, "host_irq stays high after mbist_refused is cleared");
    traffic_enable = 1;
    pause_traffic();
    stop_run();
    sweep_after_cycle(1);
    check(frames_good_copied >= DEVICES, $sformatf("%0d frames copied after MBIST", frames_good_copied));

    // A third run over tables and images that the host has rewritten since
    pause_traffic();
    reg_write(REG_TRACK_RESET, 32'h1F);
    mbist_run(8'h00, 0);

    // A fourth run whose start lands about 2,050 cycles after the third
    // run's interrupt, within a read element of a 256-word pass. A collar
    // still running by then has a read in flight at the start.
    previous_irq = u_pins.irq_rise;
    wait_until(previous_irq + 1760);
    mbist_run(8'h00, 0);
    note($sformatf("fourth MBIST run started %0d cycles after the third one's interrupt",
                   mbist_launched - previous_irq));
  endtask

  // ========================================================================
  // Test: resets
  // ========================================================================

  task automatic track_reset_at_phase(int track, int phase);
    words_t wdata;
    words_t rdata;
    int     status;
    radio_abort[track] = 1;
    track_reset_applied(track);
    wdata = no_words();
    wdata[0] = 32'h1 << track;
    link_acquire();
    host_call(2, CMD_WRITE_REG, REG_TRACK_RESET, 1, wdata, phase, 0, -1, 0.0, status, rdata);
    link_release();
    check(status == 0, $sformatf("track reset write status %0d", status));
    wait_cycles(20);
    hold_low[track] = 1;
    wait_cycles(1500);
    hold_low[track] = 0;
    wdata[0] = 32'h0;
    link_acquire();
    host_call(2, CMD_WRITE_REG, REG_TRACK_RESET, 1, wdata, phase, 0, -1, 0.0, status, rdata);
    link_release();
    check(status == 0, $sformatf("track release write status %0d", status));
    track_reset_released(track, u_host.answer_time);
    wait_cycles(20);
  endtask

  task automatic test_resets();
    words_t rdata;
    words_t old_words;
    words_t new_words;
    bit     seen;
    bit     written;
    int     ready_before;
    int     status;

    // Link reset in mid-packet
    bring_up(WL_PD, 1, 2, WL_DL_LEN, WL_SLOT, WL_SUB, WL_SUB);
    start_run();
    traffic_enable = 1;
    wait_cycle_start(1);
    wait_until(cycle_start + dl_len + slot_len + 2000);
    pause_traffic();
    for (int w = 0; w < 8; w++) begin
      old_words[w] = table_word('h48 + w);
      new_words[w] = {24'h0, ~old_words[w][7:0]};
    end
    link_acquire();
    ready_before = u_host.ready_count;
    host_call(0, CMD_WRITE_REG, REG_CONTROL, 1, '{CONTROL_RUN | CONTROL_LINK_RESET, 0, 0, 0, 0, 0, 0, 0},
              0, 0, -1, 0.0, status, rdata);
    check(status == 0, $sformatf("link reset write status %0d", status));
    host_call(4, CMD_WRITE_TABLE, 'h48, 8, new_words, 0, 0, -1, 0.0, status, rdata);
    if (u_host.ready_count == ready_before) begin
      u_host.wait_ready(20000, seen);
    end
    check(u_host.ready_count == ready_before + 1,
          $sformatf("%0d READY packets after the link reset", u_host.ready_count - ready_before));
    written = 0;
    for (int a = u_host.consumed; a < u_host.answers_seen; a++) begin
      if (u_host.answers[a].kind == 8'h83 && u_host.answers[a].status == 0) begin
        written = 1;
      end
    end
    u_host.drop_answers();
    host_call(0, CMD_READ_TABLE, 'h48, 8, no_words(), 0, 0, -1, 0.0, status, rdata);
    link_release();
    check(status == 0, $sformatf("first access after the link reset: status %0d", status));
    for (int w = 0; w < 8; w++) begin
      check(rdata[w] == (written ? new_words[w] : old_words[w]),
            $sformatf("table word %02h after a packet cut by the link reset: %08h, %s write",
                      'h48 + w, rdata[w], written ? "acknowledged" : "no"));
      if (written) begin
        table_written('h48 + w, new_words[w]);
      end
    end
    reg_expect(REG_STATUS, STATUS_RUNNING | STATUS_RX_READY, STATUS_RUNNING | STATUS_RX_READY,
               "status after the link reset");

    // One track at a time, at every sclk phase
    for (int t = 0; t < TRACKS; t++) begin
      track_reset_at_phase(t, t);
    end

    // Marginal frames on tracks 1 and 3 once they take part again
    chain_enable = 1;
    for (int s = 0; s < SLOTS; s++) begin
      plan_send(2, 0, 0, s, SEND_MARGINAL);
      plan_send(2, 0, 2, s, SEND_MARGINAL);
    end

    // Slot timing load, seen at the next cycle start
    reg_write(REG_CYCLE_LEN, WL_SUB + 10000);
    reg_write(REG_SUB_LEN, WL_SUB + 10000);
    reg_expect(REG_CYCLE_LEN, 32'hFFFFF, WL_SUB + 10000, "CYCLE_LEN read-back");
    traffic_enable = 1;
    wait_cycle_start(2);
    test_mode_pulse();
    sweep_after_cycle(2);

    // Chip reset in mid-frame, once the rejoined tracks' frames are acknowledged
    wait_cycle_start(3);
    wait_until(cycle_start + dl_len + 2000);
    pause_traffic();
    for (int t = 0; t < TRACKS; t++) begin
      check(track_mode[t] == TRACK_ACTIVE, $sformatf("track %0d did not take part again", t + 1));
    end
    chip_reset_pulse(3.1);
    u_host.wait_ready(20000, seen);
    check(seen, "no READY after the chip reset");
    reg_expect(REG_ID, 32'hFFFFFFFF, CHIP_ID, "first access after the chip reset");
    expect_access(CMD_READ_REG, REG_CYCLE_LEN, 8, no_words(), 0);
    rdata = op_data;
    check(rdata[0] == 587500 && rdata[1] == 195833 && rdata[2] == 3 && rdata[3] == 40000 &&
          rdata[4] == 16000 && rdata[5] == 2 && rdata[6] == 1 && rdata[7] == 2,
          $sformatf("timing registers after reset:%s", words_text(rdata, 8)));
    reg_expect(REG_STATUS, STATUS_RUNNING | STATUS_RX_READY, STATUS_RX_READY, "status after the chip reset");
    reg_expect(REG_TRACK_RESET, 32'h1F, 32'h0, "TRACK_RESET after the chip reset");
    reg_expect(REG_CYCLE_COUNT, 32'hFFFF, 32'h0, "CYCLE_COUNT after the chip reset");
    reset_state_check("after the chip reset");
    test_mode_access();
  endtask

  // ========================================================================
  // Test: host link
  // ========================================================================

  task automatic test_hostlink();
    words_t rdata;
    words_t wdata;
    words_t ones;
    words_t expected;
    int     status;

    // Register read-back with values other than the defaults
    wdata = '{600000, 200001, 5, 41234, 13579, 5, 3, 6};
    expect_access(CMD_WRITE_REG, REG_CYCLE_LEN, 8, wdata, STATUS_OK);
    expect_access(CMD_READ_REG, REG_CYCLE_LEN, 8, no_words(), STATUS_OK);
    check(op_data == wdata, $sformatf("timing registers read back:%s", words_text(op_data, 8)));
    reg_write(REG_RETRY_LIMIT, 32'hFFFFFFFF);
    reg_expect(REG_RETRY_LIMIT, 32'hFFFFFFFF, 32'h7, "RETRY_LIMIT reserved bits");
    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFA);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFFFFFF, 32'hA, "IRQ_ENABLE");
    reg_write(REG_TRACK_RESET, 32'h15);
    reg_expect(REG_TRACK_RESET, 32'hFFFFFFFF, 32'h15, "TRACK_RESET");
    reg_write(REG_MBIST_INJECT, 32'h5A);
    reg_expect(REG_MBIST_INJECT, 32'hFFFFFFFF, 32'h5A, "MBIST_INJECT");
    reg_write(REG_MBIST_INJECT, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Every register written with ones: fields read back, reserved bits
    // and read-only registers do not change
    expect_access(CMD_READ_REG, REG_ID, 8, no_words(), STATUS_OK);
    rdata = op_data;
    expect_access(CMD_READ_REG, REG_MBIST_RESULT, 4, no_words(), STATUS_OK);
    wdata = op_data;
    foreach (ones[w]) begin
      ones[w] = 32'hFFFFFFFF;
    end
    expected = '{32'hFFFFF, 32'hFFFFF, 32'hF, 32'hFFFFF, 32'hFFFF, 32'h7, 32'hF, 32'h7};
    expect_access(CMD_WRITE_REG, REG_CYCLE_LEN, 8, ones, STATUS_OK);
    expect_access(CMD_READ_REG, REG_CYCLE_LEN, 8, no_words(), STATUS_OK);
    check(op_data == expected, $sformatf("timing registers after writing ones:%s", words_text(op_data, 8)));
    expect_access(CMD_WRITE_REG, REG_IRQ_STATUS, 4, ones, STATUS_OK);
    expect_access(CMD_WRITE_REG, REG_ID, 1, ones, STATUS_OK);
    expect_access(CMD_WRITE_REG, REG_STATUS, 1, ones, STATUS_OK);
    expect_access(CMD_WRITE_REG, 'h07, 1, ones, STATUS_OK);
    expect_access(CMD_WRITE_REG, REG_MBIST_RESULT, 4, ones, STATUS_OK);
    expect_access(CMD_READ_REG, REG_ID, 8, no_words(), STATUS_OK);
    check(op_data[0] == rdata[0] && op_data[2] == (rdata[2] | STATUS_TABLES_VALID) && op_data[3] == 32'h0 &&
          op_data[4] == 32'hF && op_data[5] == 32'h1F && op_data[6] == 32'h1 && op_data[7] == 32'h0,
          $sformatf("registers 00 to 07 after writing ones:%s", words_text(op_data, 8)));
    expect_access(CMD_READ_REG, REG_MBIST_RESULT, 4, no_words(), STATUS_OK);
    check(op_data[0] == wdata[0] && op_data[1] == wdata[1] && op_data[2] == 32'hFF && op_data[3] == wdata[3],
          $sformatf("registers 10 to 13 after writing ones:%s", words_text(op_data, 4)));
    for (int r = REG_CYCLE_LEN; r <= 'h0F; r++) begin
      register_written(r, 32'hFFFFFFFF);
    end
    reset_registers();
    expect_access(CMD_WRITE_REG, REG_IRQ_ENABLE, 3, no_words(), STATUS_OK);
    reg_write(REG_MBIST_INJECT, 32'h0);

    // Loads and read-backs
    bring_up(WL_PD, 1, 2, WL_DL_LEN, WL_SLOT, WL_SUB, WL_SUB);
    for (int address = 0; address < 'h50; address += 8) begin
      table_check(address, 8);
    end
    for (int address = 'h80; address < 'h80 + DEVICES; address += 8) begin
      table_check(address, 8);
    end
    for (int d = 0; d < DEVICES; d += 7) begin
      out_check(d);
    end

    // Rejected packets change nothing
    for (int w = 0; w < 8; w++) begin
      wdata[w] = 32'hA0 + w;
    end
    link_acquire();
    host_call(1, CMD_WRITE_TABLE, 'h4C, 4, wdata, 0, 0, -1, 0.0, status, rdata);
    link_release();
    check(status == STATUS_BAD_CRC, $sformatf("bad CRC packet status %0d", status));
    table_check('h48, 8);
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h4, "packet_error after BAD_CRC");
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h0, "packet_error after its clear");
    expect_access(8'h09, 'h00, 1, no_words(), STATUS_BAD_CMD);
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h4, "packet_error after BAD_CMD");
    reg_write(REG_IRQ_STATUS, 32'h4);
    expect_access(CMD_READ_TABLE, 'h00, 9, no_words(), STATUS_BAD_CMD);
    expect_access(CMD_READ_TABLE, 'hFC, 8, no_words(), STATUS_BAD_ADDR);
    expect_access(CMD_READ_IN, 'h1FC, 8, no_words(), STATUS_BAD_ADDR);
    expect_access(CMD_WRITE_TABLE, 'hFE, 4, wdata, STATUS_BAD_ADDR);
    expect_access(CMD_READ_REG, 'h13, 2, no_words(), STATUS_BAD_ADDR);
    reg_write(REG_IRQ_STATUS, 32'h4);
    expect_access(CMD_READ_OUT, 'h200, 1, no_words(), STATUS_BAD_ADDR);
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h0, "packet_error after BAD_ADDR");
    reg_write('h07, 32'hFFFFFFFF);
    reg_expect('h07, 32'hFFFFFFFF, 32'h0, "register 07");

    // Other unknown commands, the order of the checks, and the address
    // range at its edges
    expect_access(8'h00, 'h00, 0, no_words(), STATUS_BAD_CMD);
    expect_access(8'h08, 'h00, 1, no_words(), STATUS_BAD_CMD);
    expect_access(8'h82, 'h00, 1, no_words(), STATUS_BAD_CMD);
    link_acquire();
    host_call(1, 8'h0A, 'h00, 1, wdata, 0, 0, -1, 0.0, status, rdata);
    link_release();
    check(status == STATUS_BAD_CRC, $sformatf("unknown command with a bad CRC: status %0d", status));
    expect_access(CMD_WRITE_TABLE, 'h48, 9, wdata, STATUS_BAD_CMD);
    expect_access(CMD_WRITE_OUT, 'h1FC, 9, wdata, STATUS_BAD_CMD);
    table_check('h48, 8);
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h4, "packet_error after the unknown commands");
    reg_write(REG_IRQ_STATUS, 32'h4);
    expect_access(CMD_READ_TABLE, 'hF8, 8, no_words(), STATUS_OK);
    expect_access(CMD_READ_TABLE, 'h100, 0, no_words(), STATUS_BAD_ADDR);
    expect_access(CMD_READ_TABLE, 'hFFFF, 1, no_words(), STATUS_BAD_ADDR);
    expect_access(CMD_READ_IN, 'h1F8, 8, no_words(), STATUS_OK);
    expect_access(CMD_WRITE_OUT, 'h200, 0, no_words(), STATUS_BAD_ADDR);
    expect_access(CMD_READ_REG, 'h0C, 8, no_words(), STATUS_OK);
    expect_access(CMD_READ_REG, 'h14, 0, no_words(), STATUS_BAD_ADDR);
    expect_access(CMD_READ_REG, 'h00, 0, no_words(), STATUS_OK);
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h0, "packet_error after address checks");

    // hclk_rx stops mid-packet
    link_acquire();
    host_call(3, CMD_WRITE_TABLE, 'h4C, 4, wdata, 0, 0, 30, 4000.0, status, rdata);
    link_release();
    check(status == STATUS_TIMEOUT, $sformatf("stalled packet status %0d", status));
    table_check('h48, 8);

    // A stall before the command byte is answered with type 80
    link_acquire();
    host_call(3, 8'h00, 'h00, 0, no_words(), 0, 0, 2, 4000.0, status, rdata);
    link_release();
    check(status == STATUS_TIMEOUT, $sformatf("packet stalled after its start code: status %0d", status));
    reg_expect(REG_ID, 32'hFFFFFFFF, CHIP_ID, "access after the time-out");
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h4, "packet_error after TIMEOUT");
    reg_write(REG_IRQ_STATUS, 32'h4);

    // Records read while their frames arrive
    start_run();
    wait_cycle_start(1);
    hammer_records(3, 5);
    reg_expect(REG_STATUS, 32'hF, STATUS_RUNNING | STATUS_TABLES_VALID | STATUS_RX_READY,
               "status at the end");
  endtask

  // ========================================================================
  // Test: radio errors
  // ========================================================================

  // Two data words per frame; SLOT_LEN covers the uplink, the longest
  // receive latency and the turnaround
  localparam int RE_PD      = 2;
  localparam int RE_DL_LEN  = 68800;
  localparam int RE_SLOT    = 16404;
  localparam int RE_SUB     = 200300;

  task automatic test_radioerr();
    words_t wdata;
    words_t rdata;
    int     status;
    longint close_time;

    // Marginal frames on tracks 1, 3 and 5 in sub-cycle 0, and on some
    // retries of tracks 1 and 3
    chain_enable = 1;
    for (int t = 0; t < TRACKS; t += 2) begin
      for (int s = 0; s < SLOTS; s++) begin
        plan_send(1, 0, t, s, SEND_MARGINAL);
        if (t < 4 && s % 2 == 1) begin
          plan_send(1, 1, t, s, SEND_MARGINAL);
        end
      end
    end

    // Slot 1 bad with slots 2 to 8 good on track 1
    plan_send(1, 0, 0, 0, SEND_BAD);
    plan_send(1, 0, 1, 3, SEND_LOST);
    plan_send(1, 0, 1, 5, SEND_BAD);
    plan_send(1, 1, 1, 5, SEND_BAD);
    plan_send(1, 0, 2, 7, SEND_LOST);
    plan_send(1, 1, 2, 7, SEND_LOST);
    plan_send(1, 0, 2, 1, SEND_BAD);
    device_present[4][7] = 0;
    bring_up(RE_PD, 3, 1, RE_DL_LEN, RE_SLOT, RE_SUB, 3 * RE_SUB);

    // An enabled entry with index 45 never opens its slot
    wdata = no_words();
    wdata[0] = {23'h0, 1'b1, 2'h0, 6'd45};
    table_write('h80 + 4 * 8 + 7, wdata, 1);
    start_run();
    traffic_enable = 1;
    wait_cycle_start(1);

    // Track 1: slot 2's entry is disabled while its verdict is pending, so
    // its verdict and copy stand; slot 5's entry is disabled before its
    // prefetch, so slot 5 stays closed
    wait_until(ul_open(2) + 400);
    pause_traffic();
    wdata = no_words();
    wdata[0] = {23'h0, 1'b0, 2'h0, 6'd2};
    table_write('h80 + 2, wdata, 1);
    wdata[0] = {23'h0, 1'b0, 2'h0, 6'd5};
    table_write('h80 + 5, wdata, 1);
    check(now < ul_close(2) - 200, "device entry writes did not land inside slot 2");
    traffic_enable = 1;

    // Track 4 reset just after a good verdict, while its copy may run
    close_time = ul_close(5);
    wait_until(close_time - 1500);
    pause_traffic();
    radio_abort[3] = 1;
    track_reset_applied(3);
    wdata[0] = 32'h08;
    link_acquire();
    host_call(0, CMD_WRITE_REG, REG_TRACK_RESET, 1, wdata, 0, close_time + 4, -1, 0.0, status, rdata);
    link_release();
    check(status == 0, $sformatf("track reset write status %0d", status));
    note($sformatf("track 4 reset captured %0d cycles after UL_CLOSE(5)", u_host.last_capture - close_time));
    for (int s = 0; s < SLOTS; s++) begin
      in_check(3 * 8 + s);
    end
    status_check(24);
    in_check(0);
    wait_cycles(3000);
    reg_write(REG_TRACK_RESET, 32'h0);
    track_reset_released(3, u_host.answer_time);
    wait_cycles(20);
    traffic_enable = 1;

    // Sub-cycle 2 opens no slot: its hop word is the plain variant, and
    // its downlink carries the ACK bits of the retries
    sweep_after(1, 1);
    wait_until(cycle_start + 2 * sub_len + dl_len - 64);
    pause_traffic();
    table_check('h80, 8);
    note($sformatf("%0d marginal frames, %0d of them good", frames_marginal, frames_marginal_good));
    check(frames_marginal >= 20 && frames_marginal_good > 0 && frames_marginal_good < frames_marginal,
          "marginal frames did not give both verdicts");
  endtask

  // ========================================================================
  // Test: restarts
  // ========================================================================

  // rst_n low for one clk period, across the clk edge after one of the
  // given sclk phase; the first packet goes out as soon as READY is seen
  task automatic short_reset(int phase);
    bit seen;
    @(posedge clk);
    while (phase_after($realtime) != phase) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
    in_chip_reset = 1;
    rst_n = 1'b0;
    chip_reset();
    forget_image(IMAGE_IN);
    forget_image(IMAGE_STATUS);
    forget_image(IMAGE_OUT);
    #(period_ns);
    rst_n = 1'b1;
    #(3 * period_ns);
    in_chip_reset = 0;
    u_host.drop_answers();
    reset_registers();
    latch_timing();
    u_host.wait_ready(20000, seen);
    check(seen, $sformatf("no READY after a one-cycle reset at phase %0d", phase));
    reg_expect(REG_ID, 32'hFFFFFFFF, CHIP_ID, "first access after a one-cycle reset");
  endtask

  // A table write whose nibbles hold no start code after its own
  task automatic cut_packet(int phase);
    words_t wdata;
    words_t rdata;
    int     status;
    foreach (wdata[w]) begin
      wdata[w] = 32'h11111111;
    end
    fork
      begin
        link_acquire();
        host_call(4, CMD_WRITE_TABLE, 'h48, 8, wdata, 0, 0, -1, 0.0, status, rdata);
        link_release();
      end
      begin
        wait_cycles(120 + 40 * phase);
        short_reset(phase);
      end
    join
  endtask

  task automatic all_tracks_reset();
    reg_write(REG_TRACK_RESET, 32'h1F);
    for (int t = 0; t < TRACKS; t++) begin
      track_reset_applied(t);
    end
  endtask

  task automatic test_restart();
    words_t rdata;
    int     status;
    int     ready_before;
    bit     seen;
    int     sent_start;
    int     acked_start;
    int     sent;
    int     acked;

    // MBIST as the first command after power-on, with a fault planted in
    // track 5's slot buffer
    all_tracks_reset();
    reg_write(REG_IRQ_ENABLE, 32'h3);
    mbist_run(8'h10, 0);

    // A reset in mid-run leaves the collars mid-pass; the next run starts over
    expect_access(CMD_WRITE_REG, REG_CONTROL, 1, '{CONTROL_MBIST_START, 0, 0, 0, 0, 0, 0, 0}, 0);
    wait_cycles(4000);
    short_reset(3);
    reset_state_check("after a reset in mid-MBIST");
    all_tracks_reset();
    reg_write(REG_IRQ_ENABLE, 32'h3);
    mbist_run(8'h10, 0);
    reg_write(REG_MBIST_INJECT, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    for (int t = 0; t < TRACKS; t++) begin
      track_mode[t] = TRACK_ACTIVE;
    end

    // Link resets at every sclk phase, each followed at once by a packet
    for (int phase = 0; phase < 5; phase++) begin
      link_acquire();
      ready_before = u_host.ready_count;
      host_call(2, CMD_WRITE_REG, REG_CONTROL, 1, '{CONTROL_LINK_RESET, 0, 0, 0, 0, 0, 0, 0},
                phase, 0, -1, 0.0, status, rdata);
      check(status == 0, $sformatf("link reset write status %0d", status));
      if (u_host.ready_count == ready_before) begin
        u_host.wait_ready(20000, seen);
      end
      check(u_host.ready_count == ready_before + 1,
            $sformatf("%0d READY packets after the link reset at phase %0d",
                      u_host.ready_count - ready_before, phase));
      host_call(0, CMD_READ_REG, REG_ID, 2, no_words(), 0, 0, -1, 0.0, status, rdata);
      link_release();
      check(status == 0 && rdata[0] == CHIP_ID && rdata[1] == 32'h0,
            $sformatf("first access after the link reset at phase %0d: status %0d,%s", phase,
                      status, words_text(rdata, 2)));
    end

    // One-cycle chip resets at every sclk phase, each cutting a host packet
    for (int phase = 0; phase < 5; phase++) begin
      cut_packet(phase);
    end
    reset_state_check("after the one-cycle resets");

    // Track 5 reset and released at the sclk phases that the resets run
    // leaves out
    for (int phase = 0; phase < 4; phase++) begin
      track_reset_at_phase(4, phase);
    end
    track_mode[4] = TRACK_ACTIVE;

    // A one-cycle reset with every radio in mid-frame
    bring_up(WL_PD, 2, 2, WL_DL_LEN, WL_SLOT, WL_SUB, 2 * WL_SUB);
    start_run();
    traffic_enable = 1;
    wait_cycle_start(1);
    wait_until(cycle_start + dl_len + 2 * slot_len + 4000);
    pause_traffic();
    short_reset(2);

    // Every track takes part again. Track 2's frames start before their
    // slots open, so that frame_rx writes as pd_mover reads the slot before.
    for (int s = 1; s < SLOTS; s++) begin
      plan_send(1, 0, 1, s, SEND_EARLY);
    end
    sent_start = frames_good_sent;
    acked_start = frames_good_acked;
    bring_up(WL_PD, 1, 2, RS_DL_LEN, RS_SLOT, RS_SUB, RS_SUB);
    start_run();
    traffic_enable = 1;
    sweep_after_cycle(1);
    wait_cycle_start(2);
    wait_until(cycle_start + dl_len - 64);
    sent = frames_good_sent - sent_start;
    acked = frames_good_acked - acked_start;
    pause_traffic();
    check(sent >= DEVICES && acked == sent,
          $sformatf("%0d of %0d good frames acknowledged after the resets", acked, sent));
  endtask

  // ========================================================================
  // Test: overload
  // ========================================================================

  // Every uplink of sub-cycle 0 overloads the radio's ADC; the retries that
  // follow are clean. The frames take the bench chain's verdicts, which the
  // ACK bits, the input image and the status words must show.
  task automatic test_overload();
    chain_enable = 1;
    for (int t = 0; t < TRACKS; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        plan_send(1, 0, t, s, SEND_OVERLOAD);
      end
    end
    rx_freq_low = 0;
    rx_freq_high = 0;
    bring_up(WL_PD, 2, 2, WL_DL_LEN, WL_SLOT, WL_SUB, 2 * WL_SUB);
    start_run();
    traffic_enable = 1;
    sweep_after_cycle(1);
    wait_cycle_start(2);
    wait_until(cycle_start + dl_len - 64);
    pause_traffic();
    note($sformatf("%0d overloaded frames, %0d of them good; discriminator %0d to %0d before saturation",
                   frames_marginal, frames_marginal_good, rx_freq_low, rx_freq_high));
    check(frames_marginal == TRACKS * SLOTS && frames_marginal_good > 0 &&
          frames_marginal_good < frames_marginal,
          "overloaded frames did not give both verdicts");
  endtask

  // ========================================================================
  // Schedule with no devices
  // ========================================================================

  // Every device entry is disabled, so the slots stay closed and a
  // sub-cycle needs little more than its downlink
  localparam int ND_DL_LEN = 39000;
  localparam int ND_SLOT   = 1000;
  localparam int ND_SUB    = 48000;

  task automatic no_devices();
    for (int t = 0; t < TRACKS; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        device_present[t][s] = 0;
      end
    end
  endtask

  // ========================================================================
  // Test: first downlink records
  // ========================================================================

  // MBIST leaves the checkerboard in every slot buffer. Tracks 1 to 4 start
  // with the run and track 5 joins it; the first downlink of each must
  // carry the output image, which the scoreboard compares.
  task automatic test_records();
    no_devices();
    reg_write(REG_IRQ_ENABLE, 32'h3);
    all_tracks_reset();
    mbist_run(8'h00, 0);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    checkerboard_image(IMAGE_IN);
    checkerboard_image(IMAGE_STATUS);
    forget_image(IMAGE_OUT);

    configure(1, 1, 2, ND_DL_LEN, ND_SLOT, ND_SUB, ND_SUB);
    load_tables();
    load_output_image();
    reg_write(REG_TABLES_VALID, 32'h1);
    reg_write(REG_TRACK_RESET, 32'h10);
    for (int t = 0; t < TRACKS - 1; t++) begin
      track_mode[t] = TRACK_ACTIVE;
    end
    start_run();
    wait_cycle_start(1);
    wait_until(cycle_start + dl_len + 200);
    for (int t = 0; t < TRACKS - 1; t++) begin
      check(first_records[t] == 1, $sformatf("track %0d: %0d first downlinks checked after the run start",
                                             t + 1, first_records[t]));
    end

    // Track 5's records are written again before it leaves reset, so
    // that no earlier contents match them
    for (int d = 4 * SLOTS; d < DEVICES; d++) begin
      out_write(d);
    end
    reg_write(REG_TRACK_RESET, 32'h0);
    track_reset_released(4, u_host.answer_time);
    for (int n = 2; n <= 4 && first_records[4] == 0; n++) begin
      wait_cycle_start(n);
      wait_until(cycle_start + dl_len);
    end
    check(first_records[4] == 1, $sformatf("track 5: %0d first downlinks checked after it joined",
                                           first_records[4]));
    note($sformatf("track 5 released at %0d, took part from cycle %0d", release_time[4], cycle_number));
    stop_run();
  endtask

  // ========================================================================
  // Test: hclk_rx stopped after a nibble
  // ========================================================================

  function automatic int packet_nibbles(logic [7:0] command, int count);
    return 2 * (7 + ((command == CMD_WRITE_REG) ? 4 * count : 0));
  endfunction

  // hclk_rx stops low right after the edge that captures nibble
  // stop_after - 1; the chip must answer before the clock runs again
  task automatic stopped_packet(logic [7:0] command, int address, int count, words_t wdata,
                                int stop_after, int stop_cycles, int expected, output words_t rdata);
    int status;
    link_acquire();
    host_call(7, command, address, count, wdata, 0, 0, stop_after, real'(stop_cycles) * period_ns,
              status, rdata);
    link_release();
    check(status == expected, $sformatf("command %02h stopped after nibble %0d: status %0d, expected %0d",
                                        command, stop_after, status, expected));
    check(u_host.answers_in_stop == 1,
          $sformatf("command %02h stopped after nibble %0d: %0d answers during the %0d-cycle stop",
                    command, stop_after, u_host.answers_in_stop, stop_cycles));
  endtask

  task automatic test_clockstop();
    words_t rdata;
    words_t wdata;

    // A whole READ_REG packet, then a whole WRITE_REG packet
    stopped_packet(CMD_READ_REG, REG_CYCLE_LEN, 1, no_words(), packet_nibbles(CMD_READ_REG, 1), 1500,
                   STATUS_OK, rdata);
    check(rdata[0] == 587500, $sformatf("CYCLE_LEN read with hclk_rx stopped: %0d", rdata[0]));
    wdata = one_word(32'd600000);
    stopped_packet(CMD_WRITE_REG, REG_CYCLE_LEN, 1, wdata, packet_nibbles(CMD_WRITE_REG, 1), 300,
                   STATUS_OK, rdata);
    register_written(REG_CYCLE_LEN, 32'd600000);
    reg_expect(REG_CYCLE_LEN, 32'hFFFFF, 32'd600000, "CYCLE_LEN written with hclk_rx stopped after the CRC");

    // Stops after the command byte and after the start code
    stopped_packet(CMD_READ_REG, REG_ID, 1, no_words(), 4, 1000, STATUS_TIMEOUT, rdata);
    stopped_packet(8'h00, 'h00, 0, no_words(), 2, 1000, STATUS_TIMEOUT, rdata);
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "packet_error after the time-outs");
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_expect(REG_ID, 32'hFFFFFFFF, CHIP_ID, "access after the stopped packets");
  endtask

  // ========================================================================
  // Test: radio outputs at a track reset
  // ========================================================================

  // Frame bits 20 to 29 of every downlink are ones of the sync word, and a
  // downlink takes 38,540 cycles from its first bit to the receive word
  localparam int SYNC_ONES_FIRST = 2350;
  localparam int DOWNLINK_CYCLES = 38540;

  logic [4:0] reset_mask;
  longint     reset_latency;

  // Launch of the first TXD bit of a track's downlink in the current
  // sub-cycle, four cycles before the radio sees it
  function automatic longint downlink_first(int track);
    case (track)
      0:       return u_radio1.downlink_first - 4;
      1:       return u_radio2.downlink_first - 4;
      2:       return u_radio3.downlink_first - 4;
      3:       return u_radio4.downlink_first - 4;
      default: return u_radio5.downlink_first - 4;
    endcase
  endfunction

  task automatic downlink_rise(int track, output longint rise);
    while (downlink_first(track) < sub_start - 8 && now < sub_start + 200) begin
      @(posedge clk);
    end
    rise = downlink_first(track);
    check(rise >= sub_start - 8, $sformatf("track %0d sent no downlink in sub-cycle %0d", track + 1, subcycle));
  endtask

  // TRACK_RESET written from the start time on, with its last nibble
  // captured at a clk edge of the given sclk phase, or just before
  // capture_at when that is given
  task automatic reset_write(int track, int phase, longint start, longint capture_at,
                             output longint capture);
    words_t rdata;
    int     status;
    track_reset_applied(track);
    radio_abort[track] = 1;
    reset_mask[track] = 1'b1;
    wait_until(start);
    link_acquire();
    host_call(capture_at > 0 ? 0 : 2, CMD_WRITE_REG, REG_TRACK_RESET, 1, one_word({27'h0, reset_mask}),
              phase, capture_at, -1, 0.0, status, rdata);
    link_release();
    capture = u_host.last_capture;
    check(status == STATUS_OK, $sformatf("track %0d reset write status %0d", track + 1, status));
  endtask

  // The fall must come from the reset, inside the run of ones, and the pin
  // monitor holds it to the launch strobe
  task automatic txd_reset(int track, int phase, longint target);
    longint capture;
    longint fall;
    reset_write(track, phase, target - 130, 0, capture);
    wait_cycles(20);
    hold_low[track] = 1;
    fall = u_pins.txd_fall[track];
    check(fall > capture && fall < capture + 200,
          $sformatf("rf%0d_txd did not fall after the track reset captured at %0d (last fall %0d)",
                    track + 1, capture, fall));
    if (fall > capture && fall - capture < reset_latency) begin
      reset_latency = fall - capture;
    end
    note($sformatf("track %0d reset captured at phase %0d, rf%0d_txd low %0d cycles later",
                   track + 1, u_host.capture_phase, track + 1, fall - capture));
  endtask

  task automatic test_launch();
    longint rise;
    longint capture;
    longint fall;
    longint ones_end;
    logic [31:0] hop_words [8];
    no_devices();
    bring_up(1, 2, 2, ND_DL_LEN, ND_SLOT, ND_SUB, 2 * ND_SUB);

    // Track 4's receive word of sub-cycle 0 carries hop word FF, so rf4_ctl
    // stays high for nine sclk periods
    hop_words = no_words();
    hop_words[0] = 32'hFF;
    table_write(3 * 16 + 1, hop_words, 1);
    reset_mask = '0;
    reset_latency = 1000;
    start_run();
    wait_cycle_start(1);

    // Tracks 1 to 3 in the sync word of sub-cycle 0, at phases 0 to 2
    downlink_rise(0, rise);
    for (int t = 0; t < 3; t++) begin
      txd_reset(t, t, rise + SYNC_ONES_FIRST + 100 + 350 * t);
    end

    // Track 4 in its receive word, with the latency just measured
    downlink_rise(3, rise);
    reset_write(3, 0, rise + DOWNLINK_CYCLES - 2000, rise + DOWNLINK_CYCLES + 22 - reset_latency, capture);
    wait_cycles(20);
    hold_low[3] = 1;
    fall = u_pins.ctl_fall[3];
    ones_end = rise + DOWNLINK_CYCLES + 45;
    check(u_pins.ctl_rise[3] >= rise + DOWNLINK_CYCLES - 5 && fall > capture && fall < ones_end,
          $sformatf("rf4_ctl rose at %0d and fell at %0d, not at the track reset captured at %0d",
                    u_pins.ctl_rise[3], fall, capture));
    note($sformatf("track 4 reset captured at phase %0d in its receive word, rf4_ctl low %0d cycles later",
                   u_host.capture_phase, fall - capture));

    // Track 1 leaves reset and joins again
    reset_mask[0] = 1'b0;
    reg_write(REG_TRACK_RESET, {27'h0, reset_mask});
    hold_low[0] = 0;
    track_reset_released(0, u_host.answer_time);

    // Track 5 in the sync word of sub-cycle 1, at phase 3
    wait_until(cycle_start + sub_len + 8);
    downlink_rise(4, rise);
    txd_reset(4, 3, rise + SYNC_ONES_FIRST + 300);

    // Track 1 once it takes part again, at phase 4
    for (int n = 2; n <= 4 && track_mode[0] != TRACK_ACTIVE; n++) begin
      wait_cycle_start(n);
    end
    check(track_mode[0] == TRACK_ACTIVE, "track 1 did not take part again");
    downlink_rise(0, rise);
    txd_reset(0, 4, rise + SYNC_ONES_FIRST + 300);
  endtask

  // ========================================================================
  // Bench handshakes
  // ========================================================================

  // Every handshake between bench processes wakes its waiters through
  // bench_step
  always @(op_serial or op_done or link_busy or traffic_enable or traffic_idle or wanted_cycle or
           u_host.request_serial or u_host.done_serial or u_host.answers_seen or
           u_host.ready_count or u_host.ready_base or u_pins.sync_serial or cycle_number or
           sub_serial or run_epoch or in_chip_reset) begin
    bench_step++;
  end

  // ========================================================================
  // Run selection
  // ========================================================================

  initial begin
    string name;
    realtime hclk_delay;
    init();
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    traffic_enable = 0;
    traffic_idle = 1;
    link_busy = 0;
    foreach (out_serial[d]) begin
      out_serial[d] = 0;
    end
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    test_name = name;
    selfcheck_air();
    selfcheck_demod();
    selfcheck_host_crc();
    hclk_delay = (name == "hostlink") ? 30000.0 : 400.0;
    power_on(hclk_delay);
    reset_state_check("after power-on");
    fork
      host_traffic();
    join_none
    case (name)
      "workload": test_workload();
      "mbist":    test_mbist();
      "resets":   test_resets();
      "hostlink": test_hostlink();
      "radioerr": test_radioerr();
      "overload": test_overload();
      "restart":  test_restart();
      "records":  test_records();
      "clockstop": test_clockstop();
      "launch":   test_launch();
      default:    fail($sformatf("unknown test %s", name));
    endcase
    finish_run();
  end

endmodule
