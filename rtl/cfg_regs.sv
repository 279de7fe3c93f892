// ==========================================================================
// cfg_regs.sv: host-visible configuration and status registers
// ==========================================================================

module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Host register port
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [4:0]  reg_addr,
  input  logic [19:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        link_reset_written,
  output logic        irq_level,
  input  logic        packet_error,
  input  logic        rx_ready,

  // Scheduler status
  input  logic        sched_running,
  input  logic [15:0] sched_cycle_count,
  input  logic        sched_overrun,

  // MBIST status
  input  logic        mbist_busy,
  input  logic        mbist_done_pulse,
  input  logic        mbist_refused_pulse,
  input  logic [9:0]  mbist_result,
  input  logic [15:0] mbist_cycles,

  // Configuration
  output logic        cfg_run,
  output logic        cfg_tables_valid,
  output logic [19:0] cfg_cycle_len,
  output logic [19:0] cfg_sub_len,
  output logic [3:0]  cfg_sub_count,
  output logic [19:0] cfg_dl_len,
  output logic [15:0] cfg_slot_len,
  output logic [2:0]  cfg_retry_limit,
  output logic [3:0]  cfg_pd_words,
  output logic [2:0]  cfg_sync_threshold,
  output logic [4:0]  cfg_track_reset,
  output logic        cfg_mbist_start,
  output logic [7:0]  cfg_mbist_inject
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [4:0] ADDR_ID             = 5'h00;
  localparam logic [4:0] ADDR_CONTROL        = 5'h01;
  localparam logic [4:0] ADDR_STATUS         = 5'h02;
  localparam logic [4:0] ADDR_IRQ_STATUS     = 5'h03;
  localparam logic [4:0] ADDR_IRQ_ENABLE     = 5'h04;
  localparam logic [4:0] ADDR_TRACK_RESET    = 5'h05;
  localparam logic [4:0] ADDR_TABLES_VALID   = 5'h06;
  localparam logic [4:0] ADDR_CYCLE_LEN      = 5'h08;
  localparam logic [4:0] ADDR_SUB_LEN        = 5'h09;
  localparam logic [4:0] ADDR_SUB_COUNT      = 5'h0A;
  localparam logic [4:0] ADDR_DL_LEN         = 5'h0B;
  localparam logic [4:0] ADDR_SLOT_LEN       = 5'h0C;
  localparam logic [4:0] ADDR_RETRY_LIMIT    = 5'h0D;
  localparam logic [4:0] ADDR_PD_WORDS       = 5'h0E;
  localparam logic [4:0] ADDR_SYNC_THRESHOLD = 5'h0F;
  localparam logic [4:0] ADDR_MBIST_RESULT   = 5'h10;
  localparam logic [4:0] ADDR_MBIST_CYCLES   = 5'h11;
  localparam logic [4:0] ADDR_MBIST_INJECT   = 5'h12;
  localparam logic [4:0] ADDR_CYCLE_COUNT    = 5'h13;

  localparam logic [31:0] CHIP_ID = 32'h4D420100;

  // Defaults
  localparam logic [19:0] DEFAULT_CYCLE_LEN      = 20'd587500;
  localparam logic [19:0] DEFAULT_SUB_LEN        = 20'd195833;
  localparam logic [3:0]  DEFAULT_SUB_COUNT      = 4'd3;
  localparam logic [19:0] DEFAULT_DL_LEN         = 20'd40000;
  localparam logic [15:0] DEFAULT_SLOT_LEN       = 16'd16000;
  localparam logic [2:0]  DEFAULT_RETRY_LIMIT    = 3'd2;
  localparam logic [3:0]  DEFAULT_PD_WORDS       = 4'd1;
  localparam logic [2:0]  DEFAULT_SYNC_THRESHOLD = 3'd2;

  logic       write_control;
  logic [3:0] irq_status_q;
  logic [3:0] irq_enable_q;
  logic       tables_valid_q;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign write_control = reg_write && (reg_addr == ADDR_CONTROL);

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic register_enable;
  logic register_clk;
  logic read_clk;

  // The seven status and self-clearing flops share this gate, being too few for one of their own
  assign register_enable = reg_write || link_reset_written || cfg_mbist_start
                        || sched_overrun || packet_error || mbist_refused_pulse || mbist_done_pulse;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reg_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // ------------------------------------------------------------------------
  // Read-write registers
  // ------------------------------------------------------------------------

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run            <= 1'b0;
      irq_enable_q       <= 4'h0;
      cfg_track_reset    <= 5'h00;
      cfg_cycle_len      <= DEFAULT_CYCLE_LEN;
      cfg_sub_len        <= DEFAULT_SUB_LEN;
      cfg_sub_count      <= DEFAULT_SUB_COUNT;
      cfg_dl_len         <= DEFAULT_DL_LEN;
      cfg_slot_len       <= DEFAULT_SLOT_LEN;
      cfg_retry_limit    <= DEFAULT_RETRY_LIMIT;
      cfg_pd_words       <= DEFAULT_PD_WORDS;
      cfg_sync_threshold <= DEFAULT_SYNC_THRESHOLD;
      cfg_mbist_inject   <= 8'h00;
    end else if (reg_write) begin
      unique case (reg_addr)
        ADDR_CONTROL:        cfg_run            <= reg_wdata[0];
        ADDR_IRQ_ENABLE:     irq_enable_q       <= reg_wdata[3:0];
        ADDR_TRACK_RESET:    cfg_track_reset    <= reg_wdata[4:0];
        ADDR_CYCLE_LEN:      cfg_cycle_len      <= reg_wdata[19:0];
        ADDR_SUB_LEN:        cfg_sub_len        <= reg_wdata[19:0];
        ADDR_SUB_COUNT:      cfg_sub_count      <= reg_wdata[3:0];
        ADDR_DL_LEN:         cfg_dl_len         <= reg_wdata[19:0];
        ADDR_SLOT_LEN:       cfg_slot_len       <= reg_wdata[15:0];
        ADDR_RETRY_LIMIT:    cfg_retry_limit    <= reg_wdata[2:0];
        ADDR_PD_WORDS:       cfg_pd_words       <= reg_wdata[3:0];
        ADDR_SYNC_THRESHOLD: cfg_sync_threshold <= reg_wdata[2:0];
        ADDR_MBIST_INJECT:   cfg_mbist_inject   <= reg_wdata[7:0];
        default: begin
        end
      endcase
    end
  end

  // MBIST leaves test patterns in the tables, so its end wins over a host write
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_valid_q <= 1'b0;
    end else if (mbist_done_pulse) begin
      tables_valid_q <= 1'b0;
    end else if (reg_write && reg_addr == ADDR_TABLES_VALID) begin
      tables_valid_q <= reg_wdata[0];
    end
  end

  // The scheduler must not start on tables that a running MBIST is overwriting
  assign cfg_tables_valid = tables_valid_q && !mbist_busy;

  // ------------------------------------------------------------------------
  // Self-clearing control bits
  // ------------------------------------------------------------------------

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset_written <= 1'b0;
      cfg_mbist_start    <= 1'b0;
    end else begin
      link_reset_written <= write_control && reg_wdata[1];
      cfg_mbist_start    <= write_control && reg_wdata[2];
    end
  end

  // ------------------------------------------------------------------------
  // Interrupts
  // ------------------------------------------------------------------------

  assign irq_events = {sched_overrun, packet_error, mbist_refused_pulse, mbist_done_pulse};
  assign irq_clear  = (reg_write && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata[3:0] : 4'h0;

  // An event in the cycle of a clearing write stays set
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= 4'h0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
    end
  end

  assign irq_level = (irq_status_q & irq_enable_q) != 4'h0;

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    unique case (reg_addr)
      ADDR_ID:             read_value = CHIP_ID;
      ADDR_CONTROL:        read_value = {31'd0, cfg_run};
      ADDR_STATUS:         read_value = {28'd0, rx_ready, mbist_busy, tables_valid_q, sched_running};
      ADDR_IRQ_STATUS:     read_value = {28'd0, irq_status_q};
      ADDR_IRQ_ENABLE:     read_value = {28'd0, irq_enable_q};
      ADDR_TRACK_RESET:    read_value = {27'd0, cfg_track_reset};
      ADDR_TABLES_VALID:   read_value = {31'd0, tables_valid_q};
      ADDR_CYCLE_LEN:      read_value = {12'd0, cfg_cycle_len};
      ADDR_SUB_LEN:        read_value = {12'd0, cfg_sub_len};
      ADDR_SUB_COUNT:      read_value = {28'd0, cfg_sub_count};
      ADDR_DL_LEN:         read_value = {12'd0, cfg_dl_len};
      ADDR_SLOT_LEN:       read_value = {16'd0, cfg_slot_len};
      ADDR_RETRY_LIMIT:    read_value = {29'd0, cfg_retry_limit};
      ADDR_PD_WORDS:       read_value = {28'd0, cfg_pd_words};
      ADDR_SYNC_THRESHOLD: read_value = {29'd0, cfg_sync_threshold};
      ADDR_MBIST_RESULT:   read_value = {22'd0, mbist_result};
      ADDR_MBIST_CYCLES:   read_value = {16'd0, mbist_cycles};
      ADDR_MBIST_INJECT:   read_value = {24'd0, cfg_mbist_inject};
      ADDR_CYCLE_COUNT:    read_value = {16'd0, sched_cycle_count};
      default:             read_value = 32'h00000000;
    endcase
  end

  always_ff @(posedge read_clk) begin
    if (reg_read) begin
      reg_rdata <= read_value;
    end
  end

endmodule
