// ==========================================================================
// activity_probe.sv: SRAM, clock gate and unit activity in the bench
// ==========================================================================

`timescale 1ns / 1ps

// One counter per row, placed in the table by ORDER
`define ACTIVITY_ROW(order, unit, label, signal) \
  if (1) begin \
    activity_counter #( \
      .ORDER (order), \
      .UNIT  (unit), \
      .LABEL (label), \
      .PATH  (`"signal`") \
    ) u_counter ( \
      .clk      (clk), \
      .counting (counting), \
      .level    (signal) \
    ); \
  end

`define ACTIVITY_SRAM(base, unit, sram) \
  `ACTIVITY_ROW(base + 0, unit, "enabled", sram.men) \
  `ACTIVITY_ROW(base + 1, unit, "read", sram.men && sram.ren) \
  `ACTIVITY_ROW(base + 2, unit, "write", sram.men && sram.wen) \
  `ACTIVITY_ROW(base + 3, unit, "BIST port selected", sram.bist_en) \
  `ACTIVITY_ROW(base + 4, unit, "BIST enabled", sram.bist_en && sram.bist_men)

`define ACTIVITY_TRACK(base, unit, track) \
  `ACTIVITY_ROW(base + 0, unit, "rf_rx receive enabled", track.u_rf_rx.rx_enable) \
  `ACTIVITY_ROW(base + 1, unit, "rf_rx sample strobe", track.u_rf_rx.sample_valid) \
  `ACTIVITY_ROW(base + 2, unit, "chan_filter multipliers busy", track.u_chan_filter.active) \
  `ACTIVITY_ROW(base + 3, unit, "freq_disc input strobe", track.u_freq_disc.filt_valid) \
  `ACTIVITY_ROW(base + 4, unit, "timing_rec input strobe", track.u_timing_rec.freq_valid) \
  `ACTIVITY_ROW(base + 5, unit, "timing_rec interpolator busy", |track.u_timing_rec.stage) \
  `ACTIVITY_ROW(base + 6, unit, "slicer input strobe", track.u_slicer.soft_valid) \
  `ACTIVITY_ROW(base + 7, unit, "sync_corr correlating", track.u_sync_corr.busy) \
  `ACTIVITY_ROW(base + 8, unit, "sync_corr searching", track.u_sync_corr.search) \
  `ACTIVITY_ROW(base + 9, unit, "frame_rx uplink window", track.u_frame_rx.window) \
  `ACTIVITY_ROW(base + 10, unit, "frame_rx frame after sync", track.u_frame_rx.found) \
  `ACTIVITY_ROW(base + 11, unit, "frame_rx buffer write request", track.u_frame_rx.write_req) \
  `ACTIVITY_ROW(base + 12, unit, "frame_tx frame busy", track.u_frame_tx.busy) \
  `ACTIVITY_ROW(base + 13, unit, "frame_tx buffer read request", track.u_frame_tx.read_req) \
  `ACTIVITY_ROW(base + 14, unit, "rf_ctl control word shifting", track.u_rf_ctl.remaining != 4'd0)

module activity_probe;

  // ========================================================================
  // Window
  // ========================================================================

  // Counting starts at the first clk edge after the core reset is released
  // and runs to the end of the test
  logic clk;
  logic core_reset_n;
  logic started;
  logic counting;
  real  first_ns;

  assign clk          = moorhen_bb_tb.dut.clk_core;
  assign core_reset_n = moorhen_bb_tb.dut.clk_rst_n;
  assign counting     = started || core_reset_n;

  initial begin
    started  = 1'b0;
    first_ns = -1.0;
  end

  always @(posedge clk) begin
    if (counting && first_ns < 0.0) begin
      first_ns = $realtime;
    end
    if (core_reset_n) begin
      started <= 1'b1;
    end
  end

  final begin
    $display("ACTIVITY\tWINDOW\t%0.3f\t%0.3f", first_ns, $realtime);
  end

  // ========================================================================
  // SRAMs
  // ========================================================================

  `ACTIVITY_SRAM(0, "track1 slot buffer", moorhen_bb_tb.dut.u_track1.u_slot_buf.u_sram)
  `ACTIVITY_SRAM(5, "track2 slot buffer", moorhen_bb_tb.dut.u_track2.u_slot_buf.u_sram)
  `ACTIVITY_SRAM(10, "track3 slot buffer", moorhen_bb_tb.dut.u_track3.u_slot_buf.u_sram)
  `ACTIVITY_SRAM(15, "track4 slot buffer", moorhen_bb_tb.dut.u_track4.u_slot_buf.u_sram)
  `ACTIVITY_SRAM(20, "track5 slot buffer", moorhen_bb_tb.dut.u_track5.u_slot_buf.u_sram)
  `ACTIVITY_SRAM(25, "hop table", moorhen_bb_tb.dut.u_hop_table.g_256.u_sram)
  `ACTIVITY_SRAM(30, "input image", moorhen_bb_tb.dut.u_pimg_in.g_512.u_sram)
  `ACTIVITY_SRAM(35, "output image", moorhen_bb_tb.dut.u_pimg_out.g_512.u_sram)

  // ========================================================================
  // Clock gates
  // ========================================================================

  `ACTIVITY_ROW(40, "clk_rst", "u_sclk0_gate open",
                moorhen_bb_tb.dut.u_clk_rst.u_sclk0_gate.enable || moorhen_bb_tb.dut.u_clk_rst.u_sclk0_gate.test_enable)
  `ACTIVITY_ROW(41, "clk_rst", "u_sclk1_gate open",
                moorhen_bb_tb.dut.u_clk_rst.u_sclk1_gate.enable || moorhen_bb_tb.dut.u_clk_rst.u_sclk1_gate.test_enable)
  `ACTIVITY_ROW(42, "clk_rst", "u_hclk_tx_gate open",
                moorhen_bb_tb.dut.u_clk_rst.u_hclk_tx_gate.enable || moorhen_bb_tb.dut.u_clk_rst.u_hclk_tx_gate.test_enable)

  // ========================================================================
  // Center units
  // ========================================================================

  `ACTIVITY_ROW(43, "slot_sched", "schedule running", moorhen_bb_tb.dut.u_slot_sched.sched_running)
  `ACTIVITY_ROW(44, "slot_sched", "track event strobe", |moorhen_bb_tb.dut.u_slot_sched.sch_event)
  `ACTIVITY_ROW(45, "table_prefetch", "prefetch busy", moorhen_bb_tb.dut.u_slot_sched.u_prefetch.busy)
  `ACTIVITY_ROW(46, "pd_mover", "record transfer", moorhen_bb_tb.dut.u_pd_mover.state_q != 3'd0)
  `ACTIVITY_ROW(47, "pd_mover", "slot buffer request", |moorhen_bb_tb.dut.u_pd_mover.buf_req)
  `ACTIVITY_ROW(48, "host_rx", "receive FIFO read", moorhen_bb_tb.dut.u_host_link.fifo_read)
  `ACTIVITY_ROW(49, "packet_decoder", "packet in progress", moorhen_bb_tb.dut.u_host_link.u_decoder.state_q != 3'd0)
  `ACTIVITY_ROW(50, "packet_decoder", "packet receive", moorhen_bb_tb.dut.u_host_link.u_decoder.state_q == 3'd1)
  `ACTIVITY_ROW(51, "packet_builder", "packet send", moorhen_bb_tb.dut.u_host_link.u_builder.state_q != 3'd0)
  `ACTIVITY_ROW(52, "mbist_ctrl", "MBIST busy", moorhen_bb_tb.dut.u_mbist_ctrl.mbist_busy)

  // ========================================================================
  // Tracks
  // ========================================================================

  `ACTIVITY_TRACK(53, "track1", moorhen_bb_tb.dut.u_track1)
  `ACTIVITY_TRACK(68, "track2", moorhen_bb_tb.dut.u_track2)
  `ACTIVITY_TRACK(83, "track3", moorhen_bb_tb.dut.u_track3)
  `ACTIVITY_TRACK(98, "track4", moorhen_bb_tb.dut.u_track4)
  `ACTIVITY_TRACK(113, "track5", moorhen_bb_tb.dut.u_track5)

endmodule

bind moorhen_bb_tb activity_probe u_activity_probe ();

// Every clock gate of the design, wherever the RTL places it
bind clock_gate gate_counter u_gate_counter (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
