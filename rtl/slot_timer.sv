// ==========================================================================
// slot_timer.sv: cycle and sub-cycle timers with event sequencer
// ==========================================================================

module slot_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration
  input  logic        cfg_run,
  input  logic        cfg_tables_valid,
  input  logic [19:0] cfg_cycle_len,
  input  logic [19:0] cfg_sub_len,
  input  logic [3:0]  cfg_sub_count,
  input  logic [19:0] cfg_dl_len,
  input  logic [15:0] cfg_slot_len,
  input  logic [2:0]  cfg_retry_limit,

  // Status
  output logic        running,
  output logic [15:0] cycle_count,
  output logic        overrun,

  // Cycle position
  output logic [2:0]  subcycle,
  output logic        last_subcycle,
  output logic [2:0]  retry_limit,
  output logic [2:0]  slot,

  // Actions, one per cycle
  output logic        fire_cycle_start,
  output logic        fire_dl_start,
  output logic        fire_prefetch,
  output logic [2:0]  prefetch_slot,
  output logic        fire_ul_open,
  output logic        fire_ul_close,
  output logic        fire_join_load,
  output logic        fire_sub_end,
  output logic        fire_start_refresh,

  // Prefetch engine and record refresh
  input  logic        prefetch_busy,
  input  logic        refresh_wait
);

  // ------------------------------------------------------------------------
  // Sequencer steps
  // ------------------------------------------------------------------------

  typedef enum logic [3:0] {
    STEP_STOPPED,
    STEP_START,
    STEP_DL_START,
    STEP_PREFETCH,
    STEP_UL_OPEN,
    STEP_PREFETCH_NEXT,
    STEP_UL_CLOSE,
    STEP_JOIN_LOAD,
    STEP_SUB_END,
    STEP_SUB_LAST,
    STEP_CYCLE_TAIL
  } step_t;

  step_t       step_q;
  logic [2:0]  slot_q;
  logic [2:0]  subcycle_q;
  logic        start_mode_q;
  logic        check_timing_q;

  // Countdowns, each loaded with a length at its start event and held at zero
  logic [19:0] slot_wait_q;
  logic [19:0] sub_wait_q;
  logic [19:0] cycle_wait_q;

  // Timing latched at the cycle start
  logic [19:0] sub_len_q;
  logic [2:0]  last_index_q;
  logic [19:0] dl_len_q;
  logic [15:0] slot_len_q;
  logic [2:0]  retry_limit_q;

  // ------------------------------------------------------------------------
  // Conditions
  // ------------------------------------------------------------------------

  logic [2:0]  last_index;
  logic [20:0] slot_span;
  logic        timing_bad;
  logic        slot_wait_le_1;
  logic        slot_wait_le_2;
  logic        slot_wait_le_65;
  logic        sub_wait_le_129;
  logic        sub_wait_le_130;
  logic        cycle_wait_le_1;
  logic        cycle_wait_le_2;
  logic        go;

  // SUB_COUNT outside 1 to 8 is taken as the nearest legal value
  always_comb begin
    if (cfg_sub_count == 4'd0) begin
      last_index = 3'd0;
    end else if (cfg_sub_count > 4'd8) begin
      last_index = 3'd7;
    end else begin
      last_index = 3'(cfg_sub_count - 4'd1);
    end
  end

  assign slot_span       = {1'b0, dl_len_q} + {2'd0, slot_len_q, 3'd0} + 21'd256;
  assign timing_bad      = slot_span > {1'b0, sub_len_q};
  assign slot_wait_le_1  = (slot_wait_q <= 20'd1);
  assign slot_wait_le_2  = (slot_wait_q <= 20'd2);
  assign slot_wait_le_65 = (slot_wait_q <= 20'd65);
  assign sub_wait_le_129 = (sub_wait_q <= 20'd129);
  assign sub_wait_le_130 = (sub_wait_q <= 20'd130);
  assign cycle_wait_le_1 = (cycle_wait_q <= 20'd1);
  assign cycle_wait_le_2 = (cycle_wait_q <= 20'd2);
  assign go              = cfg_run && cfg_tables_valid;

  // ------------------------------------------------------------------------
  // Actions
  // ------------------------------------------------------------------------

  // A countdown loaded with L at time t0 reaches 1 at t0 + L, which puts each event on
  // a compare with a small constant. The steps keep the events in order when the
  // timing registers break the rules, and an event then only comes late.
  logic sub_last_end;
  logic cycle_end;

  always_comb begin
    fire_dl_start  = 1'b0;
    fire_prefetch  = 1'b0;
    prefetch_slot  = slot_q;
    fire_ul_open   = 1'b0;
    fire_ul_close  = 1'b0;
    fire_join_load = 1'b0;
    fire_sub_end   = 1'b0;
    sub_last_end   = 1'b0;
    cycle_end      = 1'b0;
    case (step_q)
      STEP_START: begin
        fire_prefetch = 1'b1;
        prefetch_slot = 3'd7;
      end
      STEP_DL_START: begin
        fire_dl_start = 1'b1;
      end
      STEP_PREFETCH: begin
        fire_prefetch = slot_wait_le_65;
      end
      STEP_UL_OPEN: begin
        fire_ul_open = slot_wait_le_1 && !prefetch_busy;
      end
      STEP_PREFETCH_NEXT: begin
        fire_prefetch = slot_wait_le_65;
        prefetch_slot = slot_q + 3'd1;
      end
      STEP_UL_CLOSE: begin
        fire_ul_close = slot_wait_le_2;
      end
      STEP_JOIN_LOAD: begin
        if (start_mode_q) begin
          fire_join_load = !refresh_wait && !prefetch_busy;
        end else begin
          fire_join_load = sub_wait_le_130 && !prefetch_busy;
        end
      end
      STEP_SUB_END: begin
        fire_sub_end = start_mode_q || sub_wait_le_129;
      end
      STEP_SUB_LAST: begin
        sub_last_end = slot_wait_le_1;
        cycle_end    = slot_wait_le_1 && last_subcycle && (start_mode_q || cycle_wait_le_2);
      end
      STEP_CYCLE_TAIL: begin
        cycle_end = cycle_wait_le_2;
      end
      default: begin
        cycle_end = 1'b0;
      end
    endcase
  end

  assign fire_cycle_start   = fire_dl_start && (subcycle_q == 3'd0);
  assign fire_start_refresh = (step_q == STEP_START);

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q         <= STEP_STOPPED;
      slot_q         <= '0;
      subcycle_q     <= '0;
      start_mode_q   <= 1'b0;
      check_timing_q <= 1'b0;
      slot_wait_q    <= '0;
      sub_wait_q     <= '0;
      cycle_wait_q   <= '0;
      cycle_count    <= '0;
      overrun        <= 1'b0;
    end else begin
      overrun        <= check_timing_q && timing_bad;
      check_timing_q <= 1'b0;

      // Countdowns
      if (slot_wait_q != 20'd0) begin
        slot_wait_q <= slot_wait_q - 20'd1;
      end
      if (sub_wait_q != 20'd0) begin
        sub_wait_q <= sub_wait_q - 20'd1;
      end
      if (cycle_wait_q != 20'd0) begin
        cycle_wait_q <= cycle_wait_q - 20'd1;
      end

      // Run start: record refresh of the settled tracks, hop word for
      // sub-cycle 0, SUB_END, first cycle 128 later
      if (step_q == STEP_STOPPED && go) begin
        step_q        <= STEP_START;
        start_mode_q  <= 1'b1;
        cycle_count   <= '0;
        subcycle_q    <= last_index;
      end

      if (step_q == STEP_START) begin
        step_q <= STEP_JOIN_LOAD;
      end

      // Sub-cycle events
      if (fire_dl_start) begin
        step_q      <= STEP_PREFETCH;
        slot_q      <= '0;
        slot_wait_q <= dl_len_q;
        sub_wait_q  <= sub_len_q;
      end

      if (fire_cycle_start) begin
        cycle_wait_q <= cfg_cycle_len;
      end

      if (fire_prefetch && step_q == STEP_PREFETCH) begin
        step_q <= STEP_UL_OPEN;
      end

      if (fire_ul_open) begin
        slot_wait_q <= {4'd0, slot_len_q};
        if (slot_q == 3'd7) begin
          step_q <= STEP_UL_CLOSE;
        end else begin
          step_q <= STEP_PREFETCH_NEXT;
        end
      end

      if (fire_prefetch && step_q == STEP_PREFETCH_NEXT) begin
        step_q <= STEP_UL_CLOSE;
      end

      if (fire_ul_close) begin
        if (slot_q == 3'd7) begin
          step_q <= STEP_JOIN_LOAD;
        end else begin
          step_q <= STEP_UL_OPEN;
          slot_q <= slot_q + 3'd1;
        end
      end

      if (fire_join_load) begin
        step_q <= STEP_SUB_END;
      end

      if (fire_sub_end) begin
        step_q      <= STEP_SUB_LAST;
        slot_wait_q <= 20'd127;
      end

      // Sub-cycle and cycle ends
      if (sub_last_end) begin
        if (!last_subcycle) begin
          step_q     <= STEP_DL_START;
          subcycle_q <= subcycle_q + 3'd1;
        end else if (!cycle_end) begin
          step_q <= STEP_CYCLE_TAIL;
        end
      end

      if (cycle_end) begin
        start_mode_q <= 1'b0;
        if (!start_mode_q && step_q == STEP_SUB_LAST && cycle_wait_le_1) begin
          overrun <= 1'b1;
        end
        if (go) begin
          step_q         <= STEP_DL_START;
          subcycle_q     <= '0;
          check_timing_q <= 1'b1;
          cycle_count    <= cycle_count + 16'd1;
        end else begin
          step_q <= STEP_STOPPED;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Cycle timing
  // ------------------------------------------------------------------------

  // Loaded at the run start and at each cycle end that goes on
  logic load_timing;
  logic timing_clk;

  assign load_timing = go && (step_q == STEP_STOPPED || cycle_end);

  clock_gate u_timing_gate (
    .clk         (clk),
    .enable      (load_timing),
    .test_enable (scan_en),
    .gated_clk   (timing_clk)
  );

  always_ff @(posedge timing_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_len_q     <= '0;
      last_index_q  <= '0;
      dl_len_q      <= '0;
      slot_len_q    <= '0;
      retry_limit_q <= '0;
    end else if (load_timing) begin
      sub_len_q     <= cfg_sub_len;
      last_index_q  <= last_index;
      dl_len_q      <= cfg_dl_len;
      slot_len_q    <= cfg_slot_len;
      retry_limit_q <= cfg_retry_limit;
    end
  end

  // ------------------------------------------------------------------------
  // Position outputs
  // ------------------------------------------------------------------------

  assign running       = (step_q != STEP_STOPPED);
  assign subcycle      = subcycle_q;
  assign last_subcycle = (subcycle_q == last_index_q);
  assign retry_limit   = retry_limit_q;
  assign slot          = slot_q;

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  // The prefetch of a slot is complete at its UL_OPEN time
  assert property (@(posedge clk) disable iff (!rst_n)
    step_q == STEP_UL_OPEN && slot_wait_q == 20'd1 |-> !prefetch_busy);

endmodule
