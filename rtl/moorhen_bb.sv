// ==========================================================================
// moorhen_bb.sv: Moorhen-BB chip level
// ==========================================================================

module moorhen_bb (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [1:0] sclk,
  input  logic [3:0] rf1_rxd,
  output logic       rf1_txd,
  output logic       rf1_ctl,
  input  logic [3:0] rf2_rxd,
  output logic       rf2_txd,
  output logic       rf2_ctl,
  input  logic [3:0] rf3_rxd,
  output logic       rf3_txd,
  output logic       rf3_ctl,
  input  logic [3:0] rf4_rxd,
  output logic       rf4_txd,
  output logic       rf4_ctl,
  input  logic [3:0] rf5_rxd,
  output logic       rf5_txd,
  output logic       rf5_ctl,
  input  logic       hclk_rx,
  input  logic [3:0] host_rxd,
  output logic       hclk_tx,
  output logic [3:0] host_txd,
  output logic       host_irq,
  output logic       host_sync
);

  // ------------------------------------------------------------------------
  // Pad ring
  // ------------------------------------------------------------------------

  logic       clk_core;
  logic       rst_n_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [1:0] sclk_core;
  logic [3:0] rf1_rxd_core;
  logic       rf1_txd_core;
  logic       rf1_ctl_core;
  logic [3:0] rf2_rxd_core;
  logic       rf2_txd_core;
  logic       rf2_ctl_core;
  logic [3:0] rf3_rxd_core;
  logic       rf3_txd_core;
  logic       rf3_ctl_core;
  logic [3:0] rf4_rxd_core;
  logic       rf4_txd_core;
  logic       rf4_ctl_core;
  logic [3:0] rf5_rxd_core;
  logic       rf5_txd_core;
  logic       rf5_ctl_core;
  logic       hclk_rx_core;
  logic [3:0] host_rxd_core;
  logic       hclk_tx_core;
  logic [3:0] host_txd_core;
  logic       host_irq_core;
  logic       host_sync_core;

  pad_ring u_pad_ring (
    .rf1_rxd        (rf1_rxd),
    .rf1_rxd_core   (rf1_rxd_core),
    .rf1_txd        (rf1_txd),
    .rf1_txd_core   (rf1_txd_core),
    .rf1_ctl        (rf1_ctl),
    .rf1_ctl_core   (rf1_ctl_core),
    .rf2_rxd        (rf2_rxd),
    .rf2_rxd_core   (rf2_rxd_core),
    .rf2_txd        (rf2_txd),
    .rf2_txd_core   (rf2_txd_core),
    .rf2_ctl        (rf2_ctl),
    .rf2_ctl_core   (rf2_ctl_core),
    .rf3_rxd        (rf3_rxd),
    .rf3_rxd_core   (rf3_rxd_core),
    .rf3_txd        (rf3_txd),
    .rf3_txd_core   (rf3_txd_core),
    .rf3_ctl        (rf3_ctl),
    .rf3_ctl_core   (rf3_ctl_core),
    .clk            (clk),
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .rst_n_core     (rst_n_core),
    .sclk           (sclk),
    .sclk_core      (sclk_core),
    .test_mode      (test_mode),
    .test_mode_core (test_mode_core),
    .scan_en        (scan_en),
    .scan_en_core   (scan_en_core),
    .rf4_rxd        (rf4_rxd),
    .rf4_rxd_core   (rf4_rxd_core),
    .rf4_txd        (rf4_txd),
    .rf4_txd_core   (rf4_txd_core),
    .rf4_ctl        (rf4_ctl),
    .rf4_ctl_core   (rf4_ctl_core),
    .rf5_rxd        (rf5_rxd),
    .rf5_rxd_core   (rf5_rxd_core),
    .rf5_txd        (rf5_txd),
    .rf5_txd_core   (rf5_txd_core),
    .rf5_ctl        (rf5_ctl),
    .rf5_ctl_core   (rf5_ctl_core),
    .hclk_rx        (hclk_rx),
    .hclk_rx_core   (hclk_rx_core),
    .host_rxd       (host_rxd),
    .host_rxd_core  (host_rxd_core),
    .hclk_tx        (hclk_tx),
    .hclk_tx_core   (hclk_tx_core),
    .host_txd       (host_txd),
    .host_txd_core  (host_txd_core),
    .host_irq       (host_irq),
    .host_irq_core  (host_irq_core),
    .host_sync      (host_sync),
    .host_sync_core (host_sync_core)
  );

  // ------------------------------------------------------------------------
  // Clocks, resets and sclk phase
  // ------------------------------------------------------------------------

  logic clk_rst_n;
  logic hrx_clk;
  logic hrx_rst_n;
  logic rx_ready;
  logic launch_strobe;
  logic track_phase;
  logic link_reset_request;

  clk_rst u_clk_rst (
    .clk                (clk_core),
    .rst_n              (rst_n_core),
    .test_mode          (test_mode_core),
    .scan_en            (scan_en_core),
    .hclk_rx            (hclk_rx_core),
    .link_reset_request (link_reset_request),
    .clk_rst_n          (clk_rst_n),
    .hrx_clk            (hrx_clk),
    .hrx_rst_n          (hrx_rst_n),
    .rx_ready           (rx_ready),
    .launch_strobe      (launch_strobe),
    .track_phase        (track_phase),
    .sclk               (sclk_core),
    .hclk_tx            (hclk_tx_core)
  );

  // ------------------------------------------------------------------------
  // Center nets
  // ------------------------------------------------------------------------

  // Registers
  logic        reg_write;
  logic        reg_read;
  logic [4:0]  reg_addr;
  logic [19:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        link_reset_written;
  logic        packet_error;
  logic        irq_level;

  // Configuration
  logic        cfg_run;
  logic        cfg_tables_valid;
  logic [19:0] cfg_cycle_len;
  logic [19:0] cfg_sub_len;
  logic [3:0]  cfg_sub_count;
  logic [19:0] cfg_dl_len;
  logic [15:0] cfg_slot_len;
  logic [2:0]  cfg_retry_limit;
  logic [3:0]  cfg_pd_words;
  logic [2:0]  cfg_sync_threshold;
  logic [4:0]  cfg_track_reset;
  logic        cfg_mbist_start;
  logic [7:0]  cfg_mbist_inject;

  // Scheduler status
  logic        sched_running;
  logic        sched_cycle_start;
  logic [15:0] sched_cycle_count;
  logic        sched_overrun;

  // MBIST
  logic        mbist_busy;
  logic        mbist_done_pulse;
  logic        mbist_refused_pulse;
  logic [9:0]  mbist_result;
  logic [15:0] mbist_cycles;
  logic        bist_quiesce;
  logic        bist_enable;
  logic        bist_start;
  logic [7:0]  bist_inject;
  logic [7:0]  bist_done;
  logic [7:0]  bist_fail;

  // Hop and device table
  logic        table_h_req;
  logic        table_h_grant;
  logic        table_h_en;
  logic        table_h_we;
  logic [7:0]  table_h_addr;
  logic [31:0] table_h_wdata;
  logic        table_h_rvalid;
  logic [31:0] table_h_rdata;
  logic        table_m_req;
  logic        table_m_grant;
  logic        table_m_en;
  logic [7:0]  table_m_addr;
  logic        table_m_rvalid;
  logic [31:0] table_m_rdata;

  // Input image
  logic        image_in_h_req;
  logic        image_in_h_grant;
  logic        image_in_h_en;
  logic        image_in_h_we;
  logic [8:0]  image_in_h_addr;
  logic [31:0] image_in_h_wdata;
  logic        image_in_h_rvalid;
  logic [31:0] image_in_h_rdata;
  logic        image_in_m_req;
  logic        image_in_m_grant;
  logic        image_in_m_en;
  logic [8:0]  image_in_m_addr;
  logic [31:0] image_in_m_wdata;

  // Output image
  logic        image_out_h_req;
  logic        image_out_h_grant;
  logic        image_out_h_en;
  logic        image_out_h_we;
  logic [8:0]  image_out_h_addr;
  logic [31:0] image_out_h_wdata;
  logic        image_out_h_rvalid;
  logic [31:0] image_out_h_rdata;
  logic        image_out_m_req;
  logic        image_out_m_grant;
  logic        image_out_m_en;
  logic [8:0]  image_out_m_addr;
  logic        image_out_m_rvalid;
  logic [31:0] image_out_m_rdata;

  // Scheduler to pd_mover
  logic [4:0]       copy_valid;
  logic [4:0][2:0]  copy_slot;
  logic [4:0]       copy_parity;
  logic [4:0][5:0]  copy_device;
  logic [4:0][2:0]  copy_retries;
  logic [4:0]       refresh_open;
  logic [4:0]       refresh_close;
  logic [4:0]       refresh_done;
  logic             refresh_busy;

  // Track ports, index 0 = track 1
  logic [4:0][3:0]  track_rf_rxd;
  logic [4:0]       track_rf_txd;
  logic [4:0]       track_rf_ctl;
  logic [4:0][1:0]  track_scan_in;
  logic [4:0][1:0]  track_scan_out;
  logic [4:0]       sch_event;
  logic [4:0][1:0]  sch_code;
  logic [4:0][2:0]  sch_slot;
  logic [4:0][2:0]  sch_subcycle;
  logic [4:0]       sch_hop_load;
  logic [4:0][7:0]  sch_hop_word;
  logic [4:0]       sch_ack_load;
  logic [4:0][2:0]  sch_ack_slot;
  logic [4:0]       sch_ack;
  logic [4:0]       sch_verdict_valid;
  logic [4:0][1:0]  sch_verdict;
  logic [4:0][2:0]  sch_verdict_slot;
  logic [4:0]       buf_req;
  logic [4:0]       buf_write;
  logic [4:0][7:0]  buf_addr;
  logic [4:0][31:0] buf_wdata;
  logic [4:0]       buf_ack;
  logic [4:0][31:0] buf_rdata;

  // ------------------------------------------------------------------------
  // Host link
  // ------------------------------------------------------------------------

  host_link u_host_link (
    .clk                 (clk_core),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en_core),
    .hrx_clk             (hrx_clk),
    .hrx_rst_n           (hrx_rst_n),
    .rx_ready            (rx_ready),
    .launch_strobe       (launch_strobe),
    .host_rxd            (host_rxd_core),
    .host_txd            (host_txd_core),
    .host_irq            (host_irq_core),
    .host_sync           (host_sync_core),
    .reg_write           (reg_write),
    .reg_read            (reg_read),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .link_reset_written  (link_reset_written),
    .link_reset_request  (link_reset_request),
    .packet_error        (packet_error),
    .irq_level           (irq_level),
    .cycle_start         (sched_cycle_start),
    .mbist_busy          (mbist_busy),
    .mbist_refused_pulse (mbist_refused_pulse),
    .table_req           (table_h_req),
    .table_grant         (table_h_grant),
    .table_en            (table_h_en),
    .table_we            (table_h_we),
    .table_addr          (table_h_addr),
    .table_wdata         (table_h_wdata),
    .table_rvalid        (table_h_rvalid),
    .table_rdata         (table_h_rdata),
    .image_in_req        (image_in_h_req),
    .image_in_grant      (image_in_h_grant),
    .image_in_en         (image_in_h_en),
    .image_in_we         (image_in_h_we),
    .image_in_addr       (image_in_h_addr),
    .image_in_wdata      (image_in_h_wdata),
    .image_in_rvalid     (image_in_h_rvalid),
    .image_in_rdata      (image_in_h_rdata),
    .image_out_req       (image_out_h_req),
    .image_out_grant     (image_out_h_grant),
    .image_out_en        (image_out_h_en),
    .image_out_we        (image_out_h_we),
    .image_out_addr      (image_out_h_addr),
    .image_out_wdata     (image_out_h_wdata),
    .image_out_rvalid    (image_out_h_rvalid),
    .image_out_rdata     (image_out_h_rdata)
  );

  // ------------------------------------------------------------------------
  // Registers and MBIST control
  // ------------------------------------------------------------------------

  cfg_regs u_cfg_regs (
    .clk                 (clk_core),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en_core),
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
    .sched_cycle_count   (sched_cycle_count),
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
    .clk                 (clk_core),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en_core),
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

  // ------------------------------------------------------------------------
  // Slot scheduler and process-data mover
  // ------------------------------------------------------------------------

  slot_sched u_slot_sched (
    .clk               (clk_core),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en_core),
    .cfg_run           (cfg_run),
    .cfg_tables_valid  (cfg_tables_valid),
    .cfg_cycle_len     (cfg_cycle_len),
    .cfg_sub_len       (cfg_sub_len),
    .cfg_sub_count     (cfg_sub_count),
    .cfg_dl_len        (cfg_dl_len),
    .cfg_slot_len      (cfg_slot_len),
    .cfg_retry_limit   (cfg_retry_limit),
    .cfg_track_reset   (cfg_track_reset),
    .sched_running     (sched_running),
    .sched_cycle_start (sched_cycle_start),
    .sched_cycle_count (sched_cycle_count),
    .sched_overrun     (sched_overrun),
    .sch_event         (sch_event),
    .sch_code          (sch_code),
    .sch_slot          (sch_slot),
    .sch_subcycle      (sch_subcycle),
    .sch_hop_load      (sch_hop_load),
    .sch_hop_word      (sch_hop_word),
    .sch_ack_load      (sch_ack_load),
    .sch_ack_slot      (sch_ack_slot),
    .sch_ack           (sch_ack),
    .sch_verdict_valid (sch_verdict_valid),
    .sch_verdict       (sch_verdict),
    .sch_verdict_slot  (sch_verdict_slot),
    .tab_req           (table_m_req),
    .tab_grant         (table_m_grant),
    .tab_en            (table_m_en),
    .tab_addr          (table_m_addr),
    .tab_rvalid        (table_m_rvalid),
    .tab_rdata         (table_m_rdata),
    .copy_valid        (copy_valid),
    .copy_slot         (copy_slot),
    .copy_parity       (copy_parity),
    .copy_device       (copy_device),
    .copy_retries      (copy_retries),
    .refresh_open      (refresh_open),
    .refresh_close     (refresh_close),
    .refresh_done      (refresh_done),
    .refresh_busy      (refresh_busy)
  );

  pd_mover u_pd_mover (
    .clk               (clk_core),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en_core),
    .cfg_track_reset   (cfg_track_reset),
    .sched_cycle_count (sched_cycle_count),
    .copy_valid        (copy_valid),
    .copy_slot         (copy_slot),
    .copy_parity       (copy_parity),
    .copy_device       (copy_device),
    .copy_retries      (copy_retries),
    .refresh_open      (refresh_open),
    .refresh_close     (refresh_close),
    .refresh_done      (refresh_done),
    .refresh_busy      (refresh_busy),
    .buf_req           (buf_req),
    .buf_write         (buf_write),
    .buf_addr          (buf_addr),
    .buf_wdata         (buf_wdata),
    .buf_ack           (buf_ack),
    .buf_rdata         (buf_rdata),
    .in_req            (image_in_m_req),
    .in_grant          (image_in_m_grant),
    .in_en             (image_in_m_en),
    .in_addr           (image_in_m_addr),
    .in_wdata          (image_in_m_wdata),
    .out_req           (image_out_m_req),
    .out_grant         (image_out_m_grant),
    .out_en            (image_out_m_en),
    .out_addr          (image_out_m_addr),
    .out_rvalid        (image_out_m_rvalid),
    .out_rdata         (image_out_m_rdata)
  );

  // ------------------------------------------------------------------------
  // Center memories
  // ------------------------------------------------------------------------

  // Table: slot_sched prefetch reads win a tie with the host
  mem_port #(
    .ADDR_WIDTH (8),
    .HOST_FIRST (1'b0)
  ) u_hop_table (
    .clk          (clk_core),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en_core),
    .h_req        (table_h_req),
    .h_grant      (table_h_grant),
    .h_en         (table_h_en),
    .h_we         (table_h_we),
    .h_addr       (table_h_addr),
    .h_wdata      (table_h_wdata),
    .h_rvalid     (table_h_rvalid),
    .h_rdata      (table_h_rdata),
    .m_req        (table_m_req),
    .m_grant      (table_m_grant),
    .m_en         (table_m_en),
    .m_we         (1'b0),
    .m_addr       (table_m_addr),
    .m_wdata      (32'h00000000),
    .m_rvalid     (table_m_rvalid),
    .m_rdata      (table_m_rdata),
    .bist_quiesce (bist_quiesce),
    .bist_enable  (bist_enable),
    .bist_start   (bist_start),
    .bist_inject  (bist_inject[5]),
    .bist_done    (bist_done[5]),
    .bist_fail    (bist_fail[5])
  );

  // Input image: pd_mover only writes, so its read return is left open
  mem_port #(
    .ADDR_WIDTH (9),
    .HOST_FIRST (1'b1)
  ) u_pimg_in (
    .clk          (clk_core),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en_core),
    .h_req        (image_in_h_req),
    .h_grant      (image_in_h_grant),
    .h_en         (image_in_h_en),
    .h_we         (image_in_h_we),
    .h_addr       (image_in_h_addr),
    .h_wdata      (image_in_h_wdata),
    .h_rvalid     (image_in_h_rvalid),
    .h_rdata      (image_in_h_rdata),
    .m_req        (image_in_m_req),
    .m_grant      (image_in_m_grant),
    .m_en         (image_in_m_en),
    .m_we         (1'b1),
    .m_addr       (image_in_m_addr),
    .m_wdata      (image_in_m_wdata),
    .m_rvalid     (),
    .m_rdata      (),
    .bist_quiesce (bist_quiesce),
    .bist_enable  (bist_enable),
    .bist_start   (bist_start),
    .bist_inject  (bist_inject[6]),
    .bist_done    (bist_done[6]),
    .bist_fail    (bist_fail[6])
  );

  mem_port #(
    .ADDR_WIDTH (9),
    .HOST_FIRST (1'b1)
  ) u_pimg_out (
    .clk          (clk_core),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en_core),
    .h_req        (image_out_h_req),
    .h_grant      (image_out_h_grant),
    .h_en         (image_out_h_en),
    .h_we         (image_out_h_we),
    .h_addr       (image_out_h_addr),
    .h_wdata      (image_out_h_wdata),
    .h_rvalid     (image_out_h_rvalid),
    .h_rdata      (image_out_h_rdata),
    .m_req        (image_out_m_req),
    .m_grant      (image_out_m_grant),
    .m_en         (image_out_m_en),
    .m_we         (1'b0),
    .m_addr       (image_out_m_addr),
    .m_wdata      (32'h00000000),
    .m_rvalid     (image_out_m_rvalid),
    .m_rdata      (image_out_m_rdata),
    .bist_quiesce (bist_quiesce),
    .bist_enable  (bist_enable),
    .bist_start   (bist_start),
    .bist_inject  (bist_inject[7]),
    .bist_done    (bist_done[7]),
    .bist_fail    (bist_fail[7])
  );

  // ------------------------------------------------------------------------
  // Radio tracks
  // ------------------------------------------------------------------------

  assign track_rf_rxd[0] = rf1_rxd_core;
  assign track_rf_rxd[1] = rf2_rxd_core;
  assign track_rf_rxd[2] = rf3_rxd_core;
  assign track_rf_rxd[3] = rf4_rxd_core;
  assign track_rf_rxd[4] = rf5_rxd_core;

  track u_track1 (
    .clk                (clk_core),
    .rst_n              (clk_rst_n),
    .phase              (track_phase),
    .test_mode          (test_mode_core),
    .scan_en            (scan_en_core),
    .scan_in            (track_scan_in[0]),
    .scan_out           (track_scan_out[0]),
    .rf_rxd             (track_rf_rxd[0]),
    .rf_txd             (track_rf_txd[0]),
    .rf_ctl             (track_rf_ctl[0]),
    .sch_event          (sch_event[0]),
    .sch_code           (sch_code[0]),
    .sch_slot           (sch_slot[0]),
    .sch_subcycle       (sch_subcycle[0]),
    .sch_hop_load       (sch_hop_load[0]),
    .sch_hop_word       (sch_hop_word[0]),
    .sch_ack_load       (sch_ack_load[0]),
    .sch_ack_slot       (sch_ack_slot[0]),
    .sch_ack            (sch_ack[0]),
    .sch_verdict_valid  (sch_verdict_valid[0]),
    .sch_verdict        (sch_verdict[0]),
    .sch_verdict_slot   (sch_verdict_slot[0]),
    .buf_req            (buf_req[0]),
    .buf_write          (buf_write[0]),
    .buf_addr           (buf_addr[0]),
    .buf_wdata          (buf_wdata[0]),
    .buf_ack            (buf_ack[0]),
    .buf_rdata          (buf_rdata[0]),
    .cfg_reset          (cfg_track_reset[0]),
    .cfg_pd_words       (cfg_pd_words),
    .cfg_sync_threshold (cfg_sync_threshold),
    .bist_quiesce       (bist_quiesce),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_inject        (bist_inject[0]),
    .bist_done          (bist_done[0]),
    .bist_fail          (bist_fail[0])
  );

  track u_track2 (
    .clk                (clk_core),
    .rst_n              (clk_rst_n),
    .phase              (track_phase),
    .test_mode          (test_mode_core),
    .scan_en            (scan_en_core),
    .scan_in            (track_scan_in[1]),
    .scan_out           (track_scan_out[1]),
    .rf_rxd             (track_rf_rxd[1]),
    .rf_txd             (track_rf_txd[1]),
    .rf_ctl             (track_rf_ctl[1]),
    .sch_event          (sch_event[1]),
    .sch_code           (sch_code[1]),
    .sch_slot           (sch_slot[1]),
    .sch_subcycle       (sch_subcycle[1]),
    .sch_hop_load       (sch_hop_load[1]),
    .sch_hop_word       (sch_hop_word[1]),
    .sch_ack_load       (sch_ack_load[1]),
    .sch_ack_slot       (sch_ack_slot[1]),
    .sch_ack            (sch_ack[1]),
    .sch_verdict_valid  (sch_verdict_valid[1]),
    .sch_verdict        (sch_verdict[1]),
    .sch_verdict_slot   (sch_verdict_slot[1]),
    .buf_req            (buf_req[1]),
    .buf_write          (buf_write[1]),
    .buf_addr           (buf_addr[1]),
    .buf_wdata          (buf_wdata[1]),
    .buf_ack            (buf_ack[1]),
    .buf_rdata          (buf_rdata[1]),
    .cfg_reset          (cfg_track_reset[1]),
    .cfg_pd_words       (cfg_pd_words),
    .cfg_sync_threshold (cfg_sync_threshold),
    .bist_quiesce       (bist_quiesce),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_inject        (bist_inject[1]),
    .bist_done          (bist_done[1]),
    .bist_fail          (bist_fail[1])
  );

  track u_track3 (
    .clk                (clk_core),
    .rst_n              (clk_rst_n),
    .phase              (track_phase),
    .test_mode          (test_mode_core),
    .scan_en            (scan_en_core),
    .scan_in            (track_scan_in[2]),
    .scan_out           (track_scan_out[2]),
    .rf_rxd             (track_rf_rxd[2]),
    .rf_txd             (track_rf_txd[2]),
    .rf_ctl             (track_rf_ctl[2]),
    .sch_event          (sch_event[2]),
    .sch_code           (sch_code[2]),
    .sch_slot           (sch_slot[2]),
    .sch_subcycle       (sch_subcycle[2]),
    .sch_hop_load       (sch_hop_load[2]),
    .sch_hop_word       (sch_hop_word[2]),
    .sch_ack_load       (sch_ack_load[2]),
    .sch_ack_slot       (sch_ack_slot[2]),
    .sch_ack            (sch_ack[2]),
    .sch_verdict_valid  (sch_verdict_valid[2]),
    .sch_verdict        (sch_verdict[2]),
    .sch_verdict_slot   (sch_verdict_slot[2]),
    .buf_req            (buf_req[2]),
    .buf_write          (buf_write[2]),
    .buf_addr           (buf_addr[2]),
    .buf_wdata          (buf_wdata[2]),
    .buf_ack            (buf_ack[2]),
    .buf_rdata          (buf_rdata[2]),
    .cfg_reset          (cfg_track_reset[2]),
    .cfg_pd_words       (cfg_pd_words),
    .cfg_sync_threshold (cfg_sync_threshold),
    .bist_quiesce       (bist_quiesce),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_inject        (bist_inject[2]),
    .bist_done          (bist_done[2]),
    .bist_fail          (bist_fail[2])
  );

  track u_track4 (
    .clk                (clk_core),
    .rst_n              (clk_rst_n),
    .phase              (track_phase),
    .test_mode          (test_mode_core),
    .scan_en            (scan_en_core),
    .scan_in            (track_scan_in[3]),
    .scan_out           (track_scan_out[3]),
    .rf_rxd             (track_rf_rxd[3]),
    .rf_txd             (track_rf_txd[3]),
    .rf_ctl             (track_rf_ctl[3]),
    .sch_event          (sch_event[3]),
    .sch_code           (sch_code[3]),
    .sch_slot           (sch_slot[3]),
    .sch_subcycle       (sch_subcycle[3]),
    .sch_hop_load       (sch_hop_load[3]),
    .sch_hop_word       (sch_hop_word[3]),
    .sch_ack_load       (sch_ack_load[3]),
    .sch_ack_slot       (sch_ack_slot[3]),
    .sch_ack            (sch_ack[3]),
    .sch_verdict_valid  (sch_verdict_valid[3]),
    .sch_verdict        (sch_verdict[3]),
    .sch_verdict_slot   (sch_verdict_slot[3]),
    .buf_req            (buf_req[3]),
    .buf_write          (buf_write[3]),
    .buf_addr           (buf_addr[3]),
    .buf_wdata          (buf_wdata[3]),
    .buf_ack            (buf_ack[3]),
    .buf_rdata          (buf_rdata[3]),
    .cfg_reset          (cfg_track_reset[3]),
    .cfg_pd_words       (cfg_pd_words),
    .cfg_sync_threshold (cfg_sync_threshold),
    .bist_quiesce       (bist_quiesce),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_inject        (bist_inject[3]),
    .bist_done          (bist_done[3]),
    .bist_fail          (bist_fail[3])
  );

  track u_track5 (
    .clk                (clk_core),
    .rst_n              (clk_rst_n),
    .phase              (track_phase),
    .test_mode          (test_mode_core),
    .scan_en            (scan_en_core),
    .scan_in            (track_scan_in[4]),
    .scan_out           (track_scan_out[4]),
    .rf_rxd             (track_rf_rxd[4]),
    .rf_txd             (track_rf_txd[4]),
    .rf_ctl             (track_rf_ctl[4]),
    .sch_event          (sch_event[4]),
    .sch_code           (sch_code[4]),
    .sch_slot           (sch_slot[4]),
    .sch_subcycle       (sch_subcycle[4]),
    .sch_hop_load       (sch_hop_load[4]),
    .sch_hop_word       (sch_hop_word[4]),
    .sch_ack_load       (sch_ack_load[4]),
    .sch_ack_slot       (sch_ack_slot[4]),
    .sch_ack            (sch_ack[4]),
    .sch_verdict_valid  (sch_verdict_valid[4]),
    .sch_verdict        (sch_verdict[4]),
    .sch_verdict_slot   (sch_verdict_slot[4]),
    .buf_req            (buf_req[4]),
    .buf_write          (buf_write[4]),
    .buf_addr           (buf_addr[4]),
    .buf_wdata          (buf_wdata[4]),
    .buf_ack            (buf_ack[4]),
    .buf_rdata          (buf_rdata[4]),
    .cfg_reset          (cfg_track_reset[4]),
    .cfg_pd_words       (cfg_pd_words),
    .cfg_sync_threshold (cfg_sync_threshold),
    .bist_quiesce       (bist_quiesce),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_inject        (bist_inject[4]),
    .bist_done          (bist_done[4]),
    .bist_fail          (bist_fail[4])
  );

  // ------------------------------------------------------------------------
  // Scan chains
  // ------------------------------------------------------------------------

  // The flow splices the chip's own flip-flops in ahead of these chain ends
  (* keep *) logic [3:0] scan_chain_out;

  // Chain 0: rf1_rxd[0], track 1 both segments, track 3 segment 0
  assign track_scan_in[0][0] = rf1_rxd_core[0];
  assign track_scan_in[0][1] = track_scan_out[0][0];
  assign track_scan_in[2][0] = track_scan_out[0][1];
  assign scan_chain_out[0]   = track_scan_out[2][0];

  // Chain 1: rf2_rxd[0], track 2 both segments
  assign track_scan_in[1][0] = rf2_rxd_core[0];
  assign track_scan_in[1][1] = track_scan_out[1][0];
  assign scan_chain_out[1]   = track_scan_out[1][1];

  // Chain 2: rf4_rxd[0], track 4 both segments, track 3 segment 1
  assign track_scan_in[3][0] = rf4_rxd_core[0];
  assign track_scan_in[3][1] = track_scan_out[3][0];
  assign track_scan_in[2][1] = track_scan_out[3][1];
  assign scan_chain_out[2]   = track_scan_out[2][1];

  // Chain 3: rf5_rxd[0], track 5 both segments
  assign track_scan_in[4][0] = rf5_rxd_core[0];
  assign track_scan_in[4][1] = track_scan_out[4][0];
  assign scan_chain_out[3]   = track_scan_out[4][1];

  // ------------------------------------------------------------------------
  // Radio outputs
  // ------------------------------------------------------------------------

  // In test mode the chain ends replace the transmit data of tracks 1, 2, 4 and 5
  assign rf1_txd_core = test_mode_core ? scan_chain_out[0] : track_rf_txd[0];
  assign rf2_txd_core = test_mode_core ? scan_chain_out[1] : track_rf_txd[1];
  assign rf3_txd_core = track_rf_txd[2];
  assign rf4_txd_core = test_mode_core ? scan_chain_out[2] : track_rf_txd[3];
  assign rf5_txd_core = test_mode_core ? scan_chain_out[3] : track_rf_txd[4];

  assign rf1_ctl_core = track_rf_ctl[0];
  assign rf2_ctl_core = track_rf_ctl[1];
  assign rf3_ctl_core = track_rf_ctl[2];
  assign rf4_ctl_core = track_rf_ctl[3];
  assign rf5_ctl_core = track_rf_ctl[4];

  // ------------------------------------------------------------------------
  // Launch phase checks
  // ------------------------------------------------------------------------

  // Track resets included, since the tracks take both outputs low at a launch strobe
  for (genvar index = 0; index < 5; index++) begin : g_radio_launch_check
    assert property (@(posedge clk_core) disable iff (!clk_rst_n || test_mode_core)
                     $stable(track_rf_txd[index]) || $past(launch_strobe));
    assert property (@(posedge clk_core) disable iff (!clk_rst_n || test_mode_core)
                     $stable(track_rf_ctl[index]) || $past(launch_strobe));
  end

  assert property (@(posedge clk_core) disable iff (!clk_rst_n) $stable(host_txd_core) || $past(launch_strobe));
  assert property (@(posedge clk_core) disable iff (!clk_rst_n) $stable(host_irq_core) || $past(launch_strobe));
  assert property (@(posedge clk_core) disable iff (!clk_rst_n) $stable(host_sync_core) || $past(launch_strobe));

  // ------------------------------------------------------------------------
  // Downlink record checks
  // ------------------------------------------------------------------------

  logic [4:0][7:0] records_written_q;
  logic            running_q;

  // Reference from the ports: records written since the track's reset or the run start
  always_ff @(posedge clk_core or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      records_written_q <= '0;
      running_q         <= 1'b0;
    end else begin
      running_q <= sched_running;
      for (int track = 0; track < 5; track++) begin
        if (cfg_track_reset[track] || (sched_running && !running_q)) begin
          records_written_q[track] <= '0;
        end else if (buf_req[track] && buf_write[track] && buf_addr[track][7:6] == 2'b00
                     && buf_addr[track][2:0] == 3'd7) begin
          records_written_q[track][buf_addr[track][5:3]] <= 1'b1;
        end
      end
    end
  end

  // No downlink before all eight records of the track were refreshed
  for (genvar index = 0; index < 5; index++) begin : g_downlink_record_check
    assert property (@(posedge clk_core) disable iff (!clk_rst_n)
                     sch_event[index] && sch_code[index] == 2'd0 |-> records_written_q[index] == 8'hFF);
  end

endmodule
