// ==========================================================================
// tb_frame.sv: frame units, radio control and slot buffer test
// ==========================================================================
`timescale 1ns/1ps

module tb_frame;

  `include "air_vectors.svh"

  // ========================================================================
  // Clock, strobes and units
  // ========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  int          cycle = 0;
  int          phase_count = 0;
  logic        capture_strobe;
  logic        launch_strobe;
  int          errors = 0;

  always #4.255 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle       <= cycle + 1;
    phase_count <= (phase_count == 4) ? 0 : phase_count + 1;
  end

  assign capture_strobe = (phase_count == 4);
  assign launch_strobe  = (phase_count == 0);

  logic        hop_load = 1'b0;
  logic [7:0]  hop_word = 8'd0;
  logic        sub_end = 1'b0;
  logic        dl_start = 1'b0;
  logic        ul_open = 1'b0;
  logic        ul_close = 1'b0;
  logic [2:0]  event_slot = 3'd0;
  logic [2:0]  subcycle = 3'd0;
  logic [3:0]  pd_words = 4'd2;
  logic        ack_load = 1'b0;
  logic [2:0]  ack_slot = 3'd0;
  logic        ack_value = 1'b0;
  logic        sync_found = 1'b0;
  logic        bit_valid = 1'b0;
  logic        bit_value = 1'b0;
  logic        center_req = 1'b0;
  logic        center_write = 1'b0;
  logic [7:0]  center_addr = 8'd0;
  logic [31:0] center_data = 32'd0;

  logic [5:0]  hop_seed;
  logic        align;
  logic        rx_enable;
  logic        ctl;
  logic        txd;
  logic        frame_end;
  logic        tx_read;
  logic [5:0]  tx_addr;
  logic        tx_grant;
  logic        tx_valid;
  logic        search;
  logic        rx_write;
  logic [7:0]  rx_addr;
  logic [31:0] rx_data;
  logic        verdict_valid;
  logic [1:0]  verdict;
  logic [2:0]  verdict_slot;
  logic        center_ack;
  logic [31:0] rdata;

  rf_ctl u_rf_ctl (
    .clk           (clk),
    .chip_rst_n    (rst_n),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .launch_strobe (launch_strobe),
    .hop_load      (hop_load),
    .hop_word      (hop_word),
    .sub_end       (sub_end),
    .frame_end     (frame_end),
    .hop_seed      (hop_seed),
    .align         (align),
    .rx_enable     (rx_enable),
    .ctl           (ctl)
  );

  frame_tx u_frame_tx (
    .clk           (clk),
    .chip_rst_n    (rst_n),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .launch_strobe (launch_strobe),
    .dl_start      (dl_start),
    .subcycle      (subcycle),
    .pd_words      (pd_words),
    .hop_seed      (hop_seed),
    .ack_load      (ack_load),
    .ack_slot      (ack_slot),
    .ack_value     (ack_value),
    .read_req      (tx_read),
    .read_addr     (tx_addr),
    .read_grant    (tx_grant),
    .read_valid    (tx_valid),
    .read_data     (rdata),
    .frame_end     (frame_end),
    .txd           (txd)
  );

  frame_rx u_frame_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .ul_open       (ul_open),
    .ul_close      (ul_close),
    .event_slot    (event_slot),
    .odd_subcycle  (subcycle[0]),
    .pd_words      (pd_words),
    .hop_seed      (hop_seed),
    .search        (search),
    .sync_found    (sync_found),
    .bit_valid     (bit_valid),
    .bit_value     (bit_value),
    .write_req     (rx_write),
    .write_addr    (rx_addr),
    .write_data    (rx_data),
    .verdict_valid (verdict_valid),
    .verdict       (verdict),
    .verdict_slot  (verdict_slot)
  );

  slot_buf u_slot_buf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .quiesce      (1'b0),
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
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (8'd0),
    .bist_din     (32'd0)
  );

  // ========================================================================
  // Checks and stimulus helpers (all on the falling edge)
  // ========================================================================

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic buffer_access(input logic write, input logic [7:0] addr,
                               input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    center_write = write;
    center_addr  = addr;
    center_data  = data;
    pulse(center_req);
    waited = 0;
    while (!center_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 64) begin
        fail("no center acknowledge");
        break;
      end
    end
    read_data = rdata;
    @(negedge clk);
  endtask

  task automatic buffer_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    buffer_access(1'b1, addr, data, unused);
  endtask

  task automatic buffer_expect(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] value;
    buffer_access(1'b0, addr, 32'd0, value);
    if (value !== data) begin
      fail($sformatf("buffer word %02h is %08h, expected %08h", addr, value, data));
    end
  endtask

  task automatic write_ack(input int slot, input logic value);
    ack_slot  = slot[2:0];
    ack_value = value;
    pulse(ack_load);
  endtask

  // One control word: 11 bits of 5 cycles each from the first high cycle
  task automatic expect_ctl_word(input logic [7:0] hop, input logic tx_en, input logic rx_en,
                                 output int start_cycle);
    logic [10:0] expected;
    int          waited;
    expected = {1'b1, hop, tx_en, rx_en};
    waited = 0;
    while (ctl !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        fail("no control word");
        return;
      end
    end
    start_cycle = cycle;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      for (int period = 0; period < 5; period++) begin
        if (ctl !== expected[10 - bit_index]) begin
          fail($sformatf("control bit %0d is %b", bit_index, ctl));
        end
        if (align !== (rx_en && bit_index == 9 && period == 4)) begin
          fail($sformatf("align is %b at control bit %0d period %0d", align, bit_index, period));
        end
        @(negedge clk);
      end
    end
    if (ctl !== 1'b0) begin
      fail("control line not idle after the word");
    end
  endtask

  // A whole downlink frame at 24 and 23 sclk periods per bit
  task automatic expect_downlink(input bit frame [], input int corrupt, output int end_cycle);
    int waited;
    int length;
    waited = 0;
    while (txd !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 64) begin
        fail("downlink did not start within 64 cycles");
        return;
      end
    end
    if (!(phase_count == 1)) begin
      fail("first bit not launched one cycle after the sclk edge");
    end
    for (int bit_index = 0; bit_index < frame.size(); bit_index++) begin
      length = (bit_index % 2 == 0) ? 120 : 115;
      for (int step = 0; step < length; step++) begin
        if (txd !== (frame[bit_index] ^ (bit_index == corrupt))) begin
          fail($sformatf("downlink bit %0d is %b", bit_index, txd));
          return;
        end
        @(negedge clk);
      end
    end
    end_cycle = cycle;
    if (txd !== 1'b0) begin
      fail("TXD not low after the frame");
    end
  endtask

  // Feed an uplink frame as sync_corr would, from the last sync bit on
  task automatic feed_uplink(input bit frame [], input int flip, input int stop);
    for (int bit_index = 39; bit_index < frame.size() && bit_index < stop; bit_index++) begin
      bit_value  = frame[bit_index] ^ (bit_index == flip);
      bit_valid  = 1'b1;
      sync_found = (bit_index == 39);
      @(negedge clk);
      bit_valid  = 1'b0;
      sync_found = 1'b0;
      repeat (11) @(negedge clk);
    end
  endtask

  task automatic uplink_event(ref logic signal, input int slot, input int index);
    event_slot = slot[2:0];
    subcycle   = index[2:0];
    pulse(signal);
  endtask

  task automatic expect_verdict(input int slot, input logic [1:0] value);
    uplink_event(ul_close, slot, subcycle);
    if (!(verdict_valid === 1'b1 && verdict === value && verdict_slot === slot[2:0])) begin
      fail($sformatf("verdict %b/%0d/%0d, expected %0d for slot %0d",
                     verdict_valid, verdict, verdict_slot, value, slot));
    end
    @(negedge clk);
    if (verdict_valid !== 1'b0) begin
      fail("verdict longer than one cycle");
    end
  endtask

  // Verdicts appear only right after UL_CLOSE
  logic ul_close_seen = 1'b0;
  always @(negedge clk) begin
    if (verdict_valid && !ul_close_seen) begin
      fail("verdict without UL_CLOSE");
    end
    ul_close_seen = ul_close;
  end

  // ========================================================================
  // Sequence
  // ========================================================================

  int corrupt;
  int start_cycle;
  int end_cycle;
  int words;

  initial begin
    bit frame_a [];
    bit frame_b [];
    bit uplink_a [];
    bit uplink_b [];
    frame_a  = DOWNLINK_A;
    frame_b  = DOWNLINK_B;
    uplink_a = UPLINK_A;
    uplink_b = UPLINK_B;
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Buffer contents
    for (int index = 0; index < 64; index++) begin
      buffer_write(index[7:0], RECORDS[index]);
    end
    for (int index = 64; index < 192; index++) begin
      buffer_write(index[7:0], 32'hDEADBEEF);
    end
    buffer_expect(8'h05, RECORDS[5]);

    // Hop word at SUB_END
    hop_word = HOP_WORD;
    pulse(hop_load);
    hop_word = 8'h00;
    pulse(sub_end);
    expect_ctl_word(HOP_WORD, 1'b1, 1'b0, start_cycle);
    if (hop_seed !== HOP_WORD[5:0]) begin
      fail("whitening seed not taken from the sent hop word");
    end

    // ACK bits 0xA5, slot 1 set then cleared
    write_ack(0, 1'b1);
    write_ack(1, 1'b1);
    write_ack(2, 1'b1);
    write_ack(5, 1'b1);
    write_ack(7, 1'b1);
    write_ack(1, 1'b0);

    // Downlink A with an uplink, center reads and frame_rx writes competing
    pd_words = 4'd2;
    subcycle = 3'd1;
    pulse(dl_start);
    uplink_event(ul_open, 3, 0);
    fork
      expect_downlink(frame_a, corrupt, end_cycle);
      begin
        feed_uplink(uplink_a, -1, 1000);
        for (int index = 0; index < 40; index++) begin
          buffer_expect(index[7:0], RECORDS[index]);
        end
      end
    join
    expect_ctl_word(HOP_WORD, 1'b0, 1'b1, start_cycle);
    if (start_cycle != end_cycle) begin
      fail($sformatf("receive word at cycle %0d, frame ended at %0d", start_cycle, end_cycle));
    end
    if (rx_enable !== 1'b1) begin
      fail("rx_enable not set by the receive word");
    end

    // Good frame, even sub-cycle
    expect_verdict(3, 2'd0);
    buffer_expect(8'h58, UPLINK_A_WORDS[0]);
    buffer_expect(8'h59, UPLINK_A_WORDS[1]);
    for (int index = 2; index < 8; index++) begin
      buffer_expect(8'h58 + index[7:0], 32'd0);
    end
    buffer_expect(8'h57, 32'hDEADBEEF);
    buffer_expect(8'h60, 32'hDEADBEEF);

    // Bad CRC
    uplink_event(ul_open, 4, 0);
    feed_uplink(uplink_a, 70, 1000);
    expect_verdict(4, 2'd1);

    // No frame
    uplink_event(ul_open, 5, 0);
    repeat (200) @(negedge clk);
    if (search !== 1'b1) begin
      fail("search low inside the window");
    end
    expect_verdict(5, 2'd2);
    if (search !== 1'b0) begin
      fail("search high after the window");
    end

    // Frame not ended in the window
    uplink_event(ul_open, 2, 0);
    feed_uplink(uplink_a, -1, 110);
    expect_verdict(2, 2'd1);

    // Good frame, odd sub-cycle, PD_WORDS 3
    pd_words = 4'd3;
    uplink_event(ul_open, 6, 3);
    feed_uplink(uplink_b, -1, 1000);
    expect_verdict(6, 2'd0);
    for (int index = 0; index < 8; index++) begin
      buffer_expect(8'hB0 + index[7:0], (index < 3) ? UPLINK_B_WORDS[index] : 32'd0);
    end

    // UL_CLOSE without UL_OPEN
    expect_verdict(1, 2'd2);

    // Downlink B: ACK register cleared by the last DL_START
    write_ack(4, 1'b1);
    pd_words = 4'd1;
    subcycle = 3'd2;
    pulse(dl_start);
    expect_downlink(frame_b, -1, end_cycle);
    expect_ctl_word(HOP_WORD, 1'b0, 1'b1, start_cycle);

    repeat (10) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS tb_frame");
    end else begin
      $display("BENCH FAIL tb_frame: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL tb_frame: watchdog");
    $finish;
  end

endmodule
