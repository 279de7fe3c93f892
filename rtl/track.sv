// ==========================================================================
// track.sv: radio track partition, demodulator to slot buffer
// ==========================================================================

module track #(
  parameter int TAPS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [3:0]  rf_rxd,
  output logic        rf_txd,
  output logic        rf_ctl,
  input  logic        sch_event,
  input  logic [1:0]  sch_code,
  input  logic [2:0]  sch_slot,
  input  logic [2:0]  sch_subcycle,
  input  logic        sch_hop_load,
  input  logic [7:0]  sch_hop_word,
  input  logic        sch_ack_load,
  input  logic [2:0]  sch_ack_slot,
  input  logic        sch_ack,
  output logic        sch_verdict_valid,
  output logic [1:0]  sch_verdict,
  output logic [2:0]  sch_verdict_slot,
  input  logic        buf_req,
  input  logic        buf_write,
  input  logic [7:0]  buf_addr,
  input  logic [31:0] buf_wdata,
  output logic        buf_ack,
  output logic [31:0] buf_rdata,
  input  logic        cfg_reset,
  input  logic [3:0]  cfg_pd_words,
  input  logic [2:0]  cfg_sync_threshold,
  input  logic        bist_quiesce,
  input  logic        bist_enable,
  input  logic        bist_start,
  input  logic        bist_inject,
  output logic        bist_done,
  output logic        bist_fail
);

  // ========================================================================
  // Strobes, resets and port registers
  // ========================================================================

  localparam logic [1:0] CODE_DL_START = 2'd0;
  localparam logic [1:0] CODE_UL_OPEN  = 2'd1;
  localparam logic [1:0] CODE_UL_CLOSE = 2'd2;
  localparam logic [1:0] CODE_SUB_END  = 2'd3;

  logic        capture_strobe;
  logic        launch_strobe;
  logic        cfg_reset_q;
  logic        track_reset_n;
  logic        func_rst_n;

  logic        sch_event_q;
  logic [1:0]  sch_code_q;
  logic [2:0]  sch_slot_q;
  logic [2:0]  sch_subcycle_q;
  logic        sch_hop_load_q;
  logic [7:0]  sch_hop_word_q;
  logic        sch_ack_load_q;
  logic [2:0]  sch_ack_slot_q;
  logic        sch_ack_q;
  logic        buf_req_q;
  logic        buf_write_q;
  logic [7:0]  buf_addr_q;
  logic [31:0] buf_wdata_q;
  logic [3:0]  cfg_pd_words_q;
  logic [2:0]  cfg_sync_threshold_q;
  logic        bist_quiesce_q;
  logic        bist_enable_q;
  logic        bist_start_q;
  logic        bist_inject_q;

  logic        dl_start;
  logic        ul_open;
  logic        ul_close;
  logic        sub_end;
  logic        sch_port_clk;
  logic        buf_port_clk;

  // Capture strobe is phase registered once, launch strobe once more
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_strobe <= 1'b0;
      launch_strobe  <= 1'b0;
    end else begin
      capture_strobe <= phase;
      launch_strobe  <= capture_strobe;
    end
  end

  // Track reset, which follows the rst_n pin alone in test mode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_reset_q <= 1'b1;
    end else begin
      cfg_reset_q <= cfg_reset;
    end
  end

  assign track_reset_n = rst_n & (test_mode | ~cfg_reset_q);

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (track_reset_n),
    .test_mode  (test_mode),
    .rst_sync_n (func_rst_n)
  );

  // Scheduler, buffer, configuration and BIST inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_event_q    <= 1'b0;
      sch_hop_load_q <= 1'b0;
      sch_ack_load_q <= 1'b0;
      buf_req_q      <= 1'b0;
      bist_quiesce_q <= 1'b0;
      bist_enable_q  <= 1'b0;
      bist_start_q   <= 1'b0;
      bist_inject_q  <= 1'b0;
    end else begin
      sch_event_q    <= sch_event;
      sch_hop_load_q <= sch_hop_load;
      sch_ack_load_q <= sch_ack_load;
      buf_req_q      <= buf_req;
      bist_quiesce_q <= bist_quiesce;
      bist_enable_q  <= bist_enable;
      bist_start_q   <= bist_start;
      bist_inject_q  <= bist_inject;
    end
  end

  always_ff @(posedge clk) begin
    cfg_pd_words_q       <= cfg_pd_words;
    cfg_sync_threshold_q <= cfg_sync_threshold;
  end

  // The scheduler changes each sch_ field only with its strobe, and the track
  // reads the field only behind that strobe, so the strobes gate the bank
  clock_gate u_sch_port_gate (
    .clk         (clk),
    .enable      (sch_event | sch_hop_load | sch_ack_load),
    .test_enable (scan_en),
    .gated_clk   (sch_port_clk)
  );

  always_ff @(posedge sch_port_clk) begin
    sch_code_q     <= sch_code;
    sch_slot_q     <= sch_slot;
    sch_subcycle_q <= sch_subcycle;
    sch_hop_word_q <= sch_hop_word;
    sch_ack_slot_q <= sch_ack_slot;
    sch_ack_q      <= sch_ack;
  end

  // The center holds one access at a time, so the request fields load with
  // buf_req, which is the enable of their gate
  clock_gate u_buf_port_gate (
    .clk         (clk),
    .enable      (buf_req),
    .test_enable (scan_en),
    .gated_clk   (buf_port_clk)
  );

  always_ff @(posedge buf_port_clk) begin
    buf_write_q <= buf_write;
    buf_addr_q  <= buf_addr;
    buf_wdata_q <= buf_wdata;
  end

  assign dl_start = sch_event_q & (sch_code_q == CODE_DL_START);
  assign ul_open  = sch_event_q & (sch_code_q == CODE_UL_OPEN);
  assign ul_close = sch_event_q & (sch_code_q == CODE_UL_CLOSE);
  assign sub_end  = sch_event_q & (sch_code_q == CODE_SUB_END);

  // Segments are stitched by the flow
  assign scan_out = 2'b00;

  // ========================================================================
  // Demodulator
  // ========================================================================

  logic        align;
  logic        rx_enable;
  logic        sample_valid;
  logic [5:0]  sample_i;
  logic [5:0]  sample_q;
  logic        filt_valid;
  logic [6:0]  filt_i;
  logic [6:0]  filt_q;
  logic        freq_valid;
  logic [9:0]  freq;
  logic        soft_valid;
  logic [9:0]  soft_value;
  logic        bit_valid;
  logic        bit_value;
  logic        search;
  logic        sync_found;
  logic        out_valid;
  logic        out_bit;

  rf_rx u_rf_rx (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .scan_en        (scan_en),
    .capture_strobe (capture_strobe),
    .launch_strobe  (launch_strobe),
    .rxd            (rf_rxd),
    .align          (align),
    .rx_enable      (rx_enable),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q)
  );

  chan_filter #(
    .TAPS (TAPS)
  ) u_chan_filter (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .scan_en      (scan_en),
    .align        (align),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .filt_valid   (filt_valid),
    .filt_i       (filt_i),
    .filt_q       (filt_q)
  );

  freq_disc u_freq_disc (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .scan_en    (scan_en),
    .align      (align),
    .filt_valid (filt_valid),
    .filt_i     (filt_i),
    .filt_q     (filt_q),
    .freq_valid (freq_valid),
    .freq       (freq)
  );

  timing_rec u_timing_rec (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .scan_en    (scan_en),
    .align      (align),
    .freq_valid (freq_valid),
    .freq       (freq),
    .soft_valid (soft_valid),
    .soft_value (soft_value)
  );

  slicer u_slicer (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .scan_en    (scan_en),
    .align      (align),
    .soft_valid (soft_valid),
    .soft_value (soft_value),
    .bit_valid  (bit_valid),
    .bit_value  (bit_value)
  );

  sync_corr u_sync_corr (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .scan_en    (scan_en),
    .align      (align),
    .bit_valid  (bit_valid),
    .bit_value  (bit_value),
    .search     (search),
    .threshold  (cfg_sync_threshold_q),
    .sync_found (sync_found),
    .out_valid  (out_valid),
    .out_bit    (out_bit)
  );

  // The radio port register inside rf_rx loads only at capture strobes
  assert property (@(posedge clk) disable iff (!func_rst_n)
                   (u_rf_rx.rxd_q == $past(u_rf_rx.rxd_q)) || $past(capture_strobe));

  // ========================================================================
  // Frame units and radio control
  // ========================================================================

  logic [5:0]  hop_seed;
  logic        frame_end;
  logic        rx_write;
  logic [7:0]  rx_addr;
  logic [31:0] rx_data;
  logic        tx_read;
  logic [5:0]  tx_addr;
  logic        tx_grant;
  logic        tx_valid;
  logic [31:0] rdata;

  rf_ctl u_rf_ctl (
    .clk           (clk),
    .chip_rst_n    (rst_n),
    .rst_n         (func_rst_n),
    .scan_en       (scan_en),
    .launch_strobe (launch_strobe),
    .hop_load      (sch_hop_load_q),
    .hop_word      (sch_hop_word_q),
    .sub_end       (sub_end),
    .frame_end     (frame_end),
    .hop_seed      (hop_seed),
    .align         (align),
    .rx_enable     (rx_enable),
    .ctl           (rf_ctl)
  );

  frame_tx u_frame_tx (
    .clk           (clk),
    .chip_rst_n    (rst_n),
    .rst_n         (func_rst_n),
    .scan_en       (scan_en),
    .launch_strobe (launch_strobe),
    .dl_start      (dl_start),
    .subcycle      (sch_subcycle_q),
    .pd_words      (cfg_pd_words_q),
    .hop_seed      (hop_seed),
    .ack_load      (sch_ack_load_q),
    .ack_slot      (sch_ack_slot_q),
    .ack_value     (sch_ack_q),
    .read_req      (tx_read),
    .read_addr     (tx_addr),
    .read_grant    (tx_grant),
    .read_valid    (tx_valid),
    .read_data     (rdata),
    .frame_end     (frame_end),
    .txd           (rf_txd)
  );

  frame_rx u_frame_rx (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .scan_en       (scan_en),
    .ul_open       (ul_open),
    .ul_close      (ul_close),
    .event_slot    (sch_slot_q),
    .odd_subcycle  (sch_subcycle_q[0]),
    .pd_words      (cfg_pd_words_q),
    .hop_seed      (hop_seed),
    .search        (search),
    .sync_found    (sync_found),
    .bit_valid     (out_valid),
    .bit_value     (out_bit),
    .write_req     (rx_write),
    .write_addr    (rx_addr),
    .write_data    (rx_data),
    .verdict_valid (sch_verdict_valid),
    .verdict       (sch_verdict),
    .verdict_slot  (sch_verdict_slot)
  );

  // ========================================================================
  // Slot buffer and MBIST collar
  // ========================================================================

  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [7:0]  sram_bist_addr;
  logic [31:0] sram_bist_din;

  slot_buf u_slot_buf (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .scan_en      (scan_en),
    .quiesce      (bist_quiesce_q),
    .rx_write     (rx_write),
    .rx_addr      (rx_addr),
    .rx_data      (rx_data),
    .tx_read      (tx_read),
    .tx_addr      (tx_addr),
    .tx_grant     (tx_grant),
    .tx_valid     (tx_valid),
    .center_req   (buf_req_q),
    .center_write (buf_write_q),
    .center_addr  (buf_addr_q),
    .center_data  (buf_wdata_q),
    .center_ack   (buf_ack),
    .rdata        (rdata),
    .bist_en      (sram_bist_en),
    .bist_men     (sram_bist_men),
    .bist_wen     (sram_bist_wen),
    .bist_ren     (sram_bist_ren),
    .bist_addr    (sram_bist_addr),
    .bist_din     (sram_bist_din)
  );

  // The capture register drives buf_rdata, valid in the buf_ack cycle
  assign buf_rdata = rdata;

  mbist_collar #(
    .ADDR_WIDTH (8)
  ) u_mbist_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bist_enable    (bist_enable_q),
    .bist_start     (bist_start_q),
    .bist_inject    (bist_inject_q),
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
