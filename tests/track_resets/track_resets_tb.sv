// ==========================================================================
// track_resets_tb.sv: track resets at chosen moments in traffic
// ==========================================================================
`timescale 1ns/1ps

module track_resets_tb;

  import air_pkg::*;

  // ========================================================================
  // Clock, phase and the track
  // ========================================================================

  real     period_ns;
  int      cycle = 0;
  logic    clk = 1'b0;
  realtime edge_time = 0.0;

  // The cycle count moves with the rising edge, so a process that wakes on
  // that edge reads the number of the cycle that the edge starts
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.51;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      edge_time = $realtime;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  logic        rst_n = 1'b0;
  logic        cfg_reset = 1'b0;
  logic        phase = 1'b0;
  logic [3:0]  rf_rxd = 4'd0;
  logic        rf_txd;
  logic        rf_ctl;
  logic [1:0]  scan_out;
  logic        sch_event = 1'b0;
  logic [1:0]  sch_code = 2'd0;
  logic [2:0]  sch_slot = 3'd0;
  logic [2:0]  sch_subcycle = 3'd0;
  logic        sch_hop_load = 1'b0;
  logic [7:0]  sch_hop_word = 8'd0;
  logic        sch_verdict_valid;
  logic [1:0]  sch_verdict;
  logic [2:0]  sch_verdict_slot;
  logic        buf_req = 1'b0;
  logic        buf_write = 1'b0;
  logic [7:0]  buf_addr = 8'd0;
  logic [31:0] buf_wdata = 32'd0;
  logic        buf_ack;
  logic [31:0] buf_rdata;
  logic        bist_done;
  logic        bist_fail;

  track dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .phase              (phase),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (2'b00),
    .scan_out           (scan_out),
    .rf_rxd             (rf_rxd),
    .rf_txd             (rf_txd),
    .rf_ctl             (rf_ctl),
    .sch_event          (sch_event),
    .sch_code           (sch_code),
    .sch_slot           (sch_slot),
    .sch_subcycle       (sch_subcycle),
    .sch_hop_load       (sch_hop_load),
    .sch_hop_word       (sch_hop_word),
    .sch_ack_load       (1'b0),
    .sch_ack_slot       (3'd0),
    .sch_ack            (1'b0),
    .sch_verdict_valid  (sch_verdict_valid),
    .sch_verdict        (sch_verdict),
    .sch_verdict_slot   (sch_verdict_slot),
    .buf_req            (buf_req),
    .buf_write          (buf_write),
    .buf_addr           (buf_addr),
    .buf_wdata          (buf_wdata),
    .buf_ack            (buf_ack),
    .buf_rdata          (buf_rdata),
    .cfg_reset          (cfg_reset),
    .cfg_pd_words       (4'd1),
    .cfg_sync_threshold (3'd2),
    .bist_quiesce       (1'b0),
    .bist_enable        (1'b0),
    .bist_start         (1'b0),
    .bist_inject        (1'b0),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // Inputs change at the falling edge. phase is high in the cycle with
  // phase count 3, so sclk rises at the edge that starts a cycle with
  // count 0.
  always @(negedge clk) begin
    phase <= (cycle % 5 == 3);
  end

  // ========================================================================
  // Scoreboard
  // ========================================================================

  localparam logic [1:0] CODE_DL_START = 2'd0;
  localparam logic [1:0] CODE_UL_OPEN  = 2'd1;
  localparam logic [1:0] CODE_UL_CLOSE = 2'd2;
  localparam logic [1:0] CODE_SUB_END  = 2'd3;

  localparam logic [1:0] VERDICT_GOOD     = 2'd0;
  localparam logic [1:0] VERDICT_NO_FRAME = 2'd2;

  localparam int ACK_LATENCY = 4;
  localparam int ACK_LIMIT   = 64;

  int          errors = 0;
  bit          quiet = 1'b1;
  bit          polling = 1'b0;
  logic [7:0]  poll_address = 8'h07;
  logic [31:0] shadow [0:255];

  bit          outstanding = 1'b0;
  bit          pending_write;
  logic [7:0]  pending_address;
  int          request_cycle = 0;
  int          ack_cycle = 0;
  int          acks = 0;
  int          delayed_ack_cycle = -1;
  logic [31:0] read_value;

  bit          verdict_expected = 1'b0;
  int          verdict_cycle;
  logic [1:0]  verdict_value;
  logic [2:0]  verdict_slot;
  int          verdicts = 0;

  // $error ends the run in Verilator, so the verdict line goes first
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    $error("cycle %0d: %s", cycle, message);
  endtask

  // One-cycle buffer request, issued at a falling edge
  function automatic void issue(input bit write, input logic [7:0] address, input logic [31:0] data);
    buf_req         = 1'b1;
    buf_write       = write;
    buf_addr        = address;
    buf_wdata       = data;
    outstanding     = 1'b1;
    pending_write   = write;
    pending_address = address;
    request_cycle   = cycle;
    if (write) begin
      shadow[address] = data;
    end
  endfunction

  // Pins are judged at the falling edge, away from every clock edge and
  // from the reset's edges
  always @(negedge clk) begin
    if (buf_req && cycle > request_cycle) begin
      buf_req = 1'b0;
    end
    if (scan_out !== 2'b00) begin
      fail("scan_out not low");
    end
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail set without a run");
    end
    if (quiet && (sch_verdict_valid !== 1'b0 || buf_ack !== 1'b0 || rf_txd !== 1'b0 || rf_ctl !== 1'b0)) begin
      fail($sformatf("output not idle in or after reset: verdict %b ack %b txd %b ctl %b%s",
                     sch_verdict_valid, buf_ack, rf_txd, rf_ctl, rst_n ? "" : " (rst_n low)"));
    end

    // Buffer port: one ack for each request, at least four cycles on
    if (buf_ack === 1'b1) begin
      if (!outstanding) begin
        fail("buf_ack with no request open");
      end else if (cycle - request_cycle < ACK_LATENCY) begin
        fail($sformatf("buf_ack %0d cycles after buf_req", cycle - request_cycle));
      end else begin
        if (!pending_write && pending_address == poll_address && buf_rdata !== shadow[pending_address]) begin
          fail($sformatf("read of %02h gave %08h, expected %08h", pending_address, buf_rdata, shadow[pending_address]));
        end
        if (cycle - request_cycle > ACK_LATENCY && delayed_ack_cycle < 0) begin
          delayed_ack_cycle = cycle;
        end
        read_value  = buf_rdata;
        outstanding = 1'b0;
        ack_cycle   = cycle;
        acks++;
      end
    end else if (buf_ack !== 1'b0) begin
      fail("buf_ack unknown");
    end
    if (outstanding && cycle - request_cycle > ACK_LIMIT) begin
      fail($sformatf("no buf_ack for the request of cycle %0d", request_cycle));
      outstanding = 1'b0;
    end

    // Verdicts: exactly one, two cycles after UL_CLOSE
    if (sch_verdict_valid === 1'b1) begin
      if (!verdict_expected) begin
        fail("verdict without UL_CLOSE");
      end else if (cycle != verdict_cycle) begin
        fail($sformatf("verdict %0d cycles late", cycle - verdict_cycle));
      end else if (sch_verdict !== verdict_value || sch_verdict_slot !== verdict_slot) begin
        fail($sformatf("verdict %0d for slot %0d, expected %0d for slot %0d",
                       sch_verdict, sch_verdict_slot, verdict_value, verdict_slot));
      end
      verdict_expected = 1'b0;
      verdicts++;
    end else if (sch_verdict_valid !== 1'b0) begin
      fail("sch_verdict_valid unknown");
    end
    if (verdict_expected && cycle > verdict_cycle) begin
      fail("no verdict after UL_CLOSE");
      verdict_expected = 1'b0;
    end

    // Center traffic: a read of the polled word after every ack
    if (polling && !outstanding && !buf_req && cycle > ack_cycle) begin
      issue(1'b0, poll_address, 32'd0);
    end
  end

  // The radio outputs change only at the launch strobe, the rising edge
  // that starts a cycle with phase count 1. Only the asynchronous rst_n
  // may take them low elsewhere.
  always @(rf_txd or rf_ctl) begin
    bit at_edge;
    at_edge = (clk === 1'b1 && $realtime == edge_time);
    if (rst_n === 1'b1 && !(at_edge && cycle % 5 == 1)) begin
      if (at_edge) begin
        fail($sformatf("rf_txd %b rf_ctl %b changed at the edge of phase count %0d, not at the launch strobe",
                       rf_txd, rf_ctl, cycle % 5));
      end else begin
        fail($sformatf("rf_txd %b rf_ctl %b changed between clk edges", rf_txd, rf_ctl));
      end
    end
  end

  // ========================================================================
  // Radio: control word decoder and uplink transmitter
  // ========================================================================

  localparam logic [7:0] HOP_WORD   = 8'h25;
  localparam int         LEAD_TICKS = 24 * TICKS_PER_SAMPLE;
  localparam int         TAIL_TICKS = 24 * TICKS_PER_SAMPLE;

  bit          control_busy = 1'b0;
  int          control_count;
  logic [9:0]  control_shift;
  int          hop_words = 0;
  int          receive_words = 0;
  logic [7:0]  last_hop;
  int          receive_cycle = 0;
  bit          streaming = 1'b0;
  int          stream_edge;
  logic [11:0] sample_bits;

  // A receive word started sample nibbles one sclk edge after its last bit
  task automatic control_edge(input logic value);
    if (!control_busy) begin
      if (value === 1'b1) begin
        control_busy  = 1'b1;
        control_count = 0;
      end else if (value !== 1'b0) begin
        fail("rf_ctl unknown");
      end
      return;
    end
    control_shift = {control_shift[8:0], value};
    control_count++;
    if (control_count < 10) begin
      return;
    end
    control_busy = 1'b0;
    last_hop = control_shift[9:2];
    case (control_shift[1:0])
      2'b10: begin
        hop_words++;
      end
      2'b01: begin
        receive_words++;
        receive_cycle = cycle;
        streaming     = 1'b1;
        stream_edge   = 1;
      end
      default: begin
        fail($sformatf("control word with enables %b", control_shift[1:0]));
      end
    endcase
  endtask

  always @(negedge clk) begin
    int tau;
    int i_value;
    int q_value;
    if (cycle % 5 == 0) begin
      if (streaming && stream_edge > 0) begin
        tau = TICKS_PER_SAMPLE * ((stream_edge - 1) / 3) - LEAD_TICKS;
        if ((stream_edge - 1) % 3 == 0) begin
          modulate_sample(0, tau, 0, i_value, q_value);
          sample_bits = sample_nibbles(i_value, q_value);
        end
        case ((stream_edge - 1) % 3)
          0:       rf_rxd = sample_bits[11:8];
          1:       rf_rxd = sample_bits[7:4];
          default: rf_rxd = sample_bits[3:0];
        endcase
        if (tau > air_count[0] * TICKS_PER_BIT + TAIL_TICKS) begin
          streaming = 1'b0;
        end
      end else begin
        rf_rxd = 4'd0;
      end
      if (streaming) begin
        stream_edge++;
      end
      control_edge(rf_ctl);
    end
  end

  // ========================================================================
  // Stimulus
  // ========================================================================

  // Each task starts and ends just after a falling edge
  int sch_cycle = 0;

  task automatic schedule(input logic [1:0] code, input int slot, input int subcycle);
    sch_cycle    = cycle;
    sch_code     = code;
    sch_slot     = slot[2:0];
    sch_subcycle = subcycle[2:0];
    sch_event    = 1'b1;
    @(negedge clk);
    sch_event = 1'b0;
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    issue(write, address, data);
    waited = 0;
    while (outstanding && waited < ACK_LIMIT + 2) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic uplink_window(input int slot, input int subcycle, input int length, input logic [1:0] expected);
    schedule(CODE_UL_OPEN, slot, subcycle);
    repeat (length) @(negedge clk);
    verdict_expected = 1'b1;
    verdict_cycle    = cycle + 2;
    verdict_value    = expected;
    verdict_slot     = slot[2:0];
    schedule(CODE_UL_CLOSE, slot, subcycle);
    repeat (3) @(negedge clk);
  endtask

  task automatic wait_words(input int hop_count, input int receive_count, input int limit);
    int waited;
    waited = 0;
    while ((hop_words < hop_count || receive_words < receive_count) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (hop_words < hop_count || receive_words < receive_count) begin
      fail("control word missing");
    end
  endtask

  // Downlink and its receive word; the radio then sends one uplink frame
  task automatic downlink(input int subcycle);
    int waited;
    int receive_count;
    receive_count = receive_words + 1;
    schedule(CODE_DL_START, 0, subcycle);
    waited = 0;
    while (rf_txd !== 1'b1 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    if (rf_txd !== 1'b1) begin
      fail("downlink did not start within 64 cycles");
    end
    wait_words(hop_words, receive_count, 42000);
    if (last_hop !== HOP_WORD) begin
      fail($sformatf("receive word with hop %02h", last_hop));
    end
  endtask

  // Asserted a quarter period after a rising edge, and released likewise
  task automatic reset_at(input int target, input int length);
    while (cycle < target) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
    rst_n            = 1'b0;
    quiet            = 1'b1;
    polling          = 1'b0;
    outstanding      = 1'b0;
    verdict_expected = 1'b0;
    streaming        = 1'b0;
    control_busy     = 1'b0;
    repeat (length) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // cfg_reset rises at a falling edge in the target cycle and is
  // registered at the next rising edge; both outputs must be low from the
  // launch strobe after that edge until the track leaves reset
  task automatic cfg_reset_at(input int target, input int length);
    int raised;
    int strobe;
    while (cycle < target) begin
      @(negedge clk);
    end
    cfg_reset = 1'b1;
    raised    = cycle;
    polling   = 1'b0;
    strobe    = raised + 2;
    while (strobe % 5 != 1) begin
      strobe++;
    end
    while (cycle < strobe) begin
      @(negedge clk);
    end
    if (rf_txd !== 1'b0 || rf_ctl !== 1'b0) begin
      fail($sformatf("rf_txd %b rf_ctl %b after the launch strobe that follows cfg_reset (raised in cycle %0d)",
                     rf_txd, rf_ctl, raised));
    end
    while (cycle < raised + 10) begin
      @(negedge clk);
    end
    quiet            = 1'b1;
    outstanding      = 1'b0;
    verdict_expected = 1'b0;
    streaming        = 1'b0;
    control_busy     = 1'b0;
    repeat (length) begin
      @(negedge clk);
    end
    cfg_reset = 1'b0;
  endtask

  // A hop word of ones keeps rf_ctl high for ten sclk periods
  task automatic hop_word_ones(output int rise);
    int waited;
    sch_hop_load = 1'b1;
    sch_hop_word = 8'hFF;
    @(negedge clk);
    sch_hop_load = 1'b0;
    schedule(CODE_SUB_END, 0, 0);
    waited = 0;
    while (rf_ctl !== 1'b1 && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    if (rf_ctl !== 1'b1) begin
      fail("no hop word after SUB_END");
    end
    rise = cycle;
  endtask

  // After a reset: idle pins, then a buffer access from the first cycle
  // served, an empty uplink window and a hop word
  task automatic recover(input int idle, input logic [31:0] data);
    int hop_count;
    @(negedge clk);
    repeat (idle + 2) begin
      @(negedge clk);
    end
    quiet = 1'b0;
    access(1'b1, poll_address, data);
    access(1'b0, poll_address, 32'd0);
    if (read_value !== data) begin
      fail("buffer access after reset");
    end

    // No receive word since the reset, so no bit reaches frame_rx
    uplink_window(5, 1, 24, VERDICT_NO_FRAME);

    hop_count = hop_words + 1;
    sch_hop_load = 1'b1;
    sch_hop_word = HOP_WORD;
    @(negedge clk);
    sch_hop_load = 1'b0;
    schedule(CODE_SUB_END, 0, 0);
    wait_words(hop_count, receive_words, 200);
    if (last_hop !== HOP_WORD) begin
      fail($sformatf("hop word %02h, expected %02h", last_hop, HOP_WORD));
    end
  endtask

  // A whole uplink frame in slot 3 of sub-cycle 0, read back from the buffer
  task automatic receive_frame(input logic [31:0] data);
    logic [31:0] words [8];
    for (int w = 0; w < 8; w++) begin
      words[w] = (w == 0) ? data : 32'd0;
    end
    build_uplink(0, HOP_WORD, words, 1);
    downlink(0);
    repeat (64) @(negedge clk);
    schedule(CODE_UL_OPEN, 3, 0);
    delayed_ack_cycle = -1;
    polling = 1'b1;
    while (streaming) begin
      @(negedge clk);
    end
    polling = 1'b0;
    repeat (400) @(negedge clk);
    verdict_expected = 1'b1;
    verdict_cycle    = cycle + 2;
    verdict_value    = VERDICT_GOOD;
    verdict_slot     = 3'd3;
    schedule(CODE_UL_CLOSE, 3, 0);
    repeat (3) @(negedge clk);
    for (int w = 0; w < 8; w++) begin
      access(1'b0, 8'h58 + 8'(w), 32'd0);
      if (read_value !== words[w]) begin
        fail($sformatf("uplink word %0d read %08h, expected %08h", w, read_value, words[w]));
      end
    end
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================

  // The sync word's cycle is found at the pins. frame_rx writes zeros to
  // words 1 to 7 from two cycles after it takes the sync word, ahead of the
  // center port, so the first read held back by them is answered twelve
  // cycles after that cycle.
  localparam int ZERO_WRITE_ACK = 12;

  int sync_offset;
  int trials = 0;

  initial begin
    $readmemh("tests/cases/gauss_phase.hex", phase_pulse);
    air_amplitude[0] = 24;
    air_offset_hz[0] = 0.0;
    for (int a = 0; a < 256; a++) begin
      shadow[a] = 32'd0;
    end

    // Power-up reset, then a frame that also finds the sync word's cycle
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    recover(8, 32'hC0DE0000);
    receive_frame(32'h5EED1234);
    if (delayed_ack_cycle < 0) begin
      fail("no read was held back by the zero writes after the sync word");
      delayed_ack_cycle = receive_cycle;
    end
    sync_offset = delayed_ack_cycle - ZERO_WRITE_ACK - receive_cycle;
    $display("sync word taken %0d cycles after the receive word", sync_offset);

    // Reset around the sync word, with reads of the center port running
    for (int offset = -3; offset <= 5; offset++) begin
      downlink(0);
      repeat (64) @(negedge clk);
      schedule(CODE_UL_OPEN, 3, 0);
      polling = 1'b1;
      reset_at(receive_cycle + sync_offset + offset, 1 + (trials % 3) * 3);
      recover(trials % 4, 32'hC0DE0100 + 32'(trials));
      trials++;
    end

    // Reset inside a downlink
    schedule(CODE_DL_START, 0, 1);
    reset_at(cycle + 3000, 2);
    recover(1, 32'hC0DE0200);
    trials++;

    // Reset at every cycle of a center read, with pulses of 1 to 3 cycles
    for (int offset = 0; offset <= 5; offset++) begin
      for (int length = 1; length <= 3; length++) begin
        repeat (5) @(negedge clk);
        issue(1'b0, poll_address, 32'd0);
        reset_at(cycle + offset, length);
        recover(length - 1, 32'hC0DE0300 + 32'(trials));
        trials++;
      end
    end

    // cfg_reset at each phase while rf_txd carries the first preamble bit
    // (24 sclk periods high), then while rf_ctl carries a hop word of ones
    for (int offset = 0; offset < 5; offset++) begin
      int rise;
      schedule(CODE_DL_START, 0, 0);
      while (rf_txd !== 1'b1 && cycle < sch_cycle + 64) begin
        @(negedge clk);
      end
      if (rf_txd !== 1'b1) begin
        fail("downlink did not start within 64 cycles");
      end
      cfg_reset_at(cycle + 20 + offset, 3 + offset);
      recover(4, 32'hC0DE0400 + 32'(trials));
      trials++;
      hop_word_ones(rise);
      cfg_reset_at(rise + 20 + offset, 3 + offset);
      recover(4, 32'hC0DE0500 + 32'(trials));
      trials++;
    end

    // Traffic works again
    receive_frame(32'h0BADCAFE);

    if (verdicts != trials + 3) begin
      fail($sformatf("%0d verdicts, expected %0d", verdicts, trials + 3));
    end
    $display("%0d resets, %0d verdicts, %0d buffer acks in %0d cycles", trials, verdicts, acks, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog at about three times the run
  initial begin
    #12ms;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
