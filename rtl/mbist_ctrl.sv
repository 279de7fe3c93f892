// ==========================================================================
// mbist_ctrl.sv: start, sequencing and result of the memory BIST run
// ==========================================================================

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Start request and its conditions
  input  logic        cfg_mbist_start,
  input  logic [7:0]  cfg_mbist_inject,
  input  logic        cfg_run,
  input  logic        cfg_tables_valid,
  input  logic [4:0]  cfg_track_reset,
  input  logic        sched_running,

  // Collars
  output logic        bist_quiesce,
  output logic        bist_enable,
  output logic        bist_start,
  output logic [7:0]  bist_inject,
  input  logic [7:0]  bist_done,
  input  logic [7:0]  bist_fail,

  // Status
  output logic        mbist_busy,
  output logic        mbist_done_pulse,
  output logic        mbist_refused_pulse,
  output logic [9:0]  mbist_result,
  output logic [15:0] mbist_cycles
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_QUIESCE,
    S_ENABLE,
    S_SETTLE,
    S_RUN,
    S_DISABLE
  } state_t;

  state_t      state_q;
  logic [2:0]  step_count_q;
  logic [15:0] cycle_count_q;
  logic        start_allowed;
  logic        accept;
  logic        result_done_q;
  logic [7:0]  result_fail_q;

  // ------------------------------------------------------------------------
  // Controller clock gate
  // ------------------------------------------------------------------------

  logic control_enable;
  logic control_clk;

  // While idle the step counter holds instead of counting. Every state that reads it
  // sets it on entry, so the difference never reaches an output.
  assign control_enable = cfg_mbist_start || mbist_busy || mbist_done_pulse || mbist_refused_pulse;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // ------------------------------------------------------------------------
  // Start conditions
  // ------------------------------------------------------------------------

  // A run with the tables valid counts as running, since the scheduler is about to start
  assign start_allowed = !mbist_busy && !sched_running && !(cfg_run && cfg_tables_valid) && (cfg_track_reset == 5'h1F);
  assign accept        = cfg_mbist_start && start_allowed;

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  // Step times in cycles: quiesce at 0, enable at 2, start at 4. At the end the
  // collars register enable once more, so quiesce falls 3 cycles after enable.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q             <= S_IDLE;
      step_count_q        <= 3'd0;
      bist_quiesce        <= 1'b0;
      bist_enable         <= 1'b0;
      bist_start          <= 1'b0;
      bist_inject         <= 8'h00;
      mbist_busy          <= 1'b0;
      mbist_done_pulse    <= 1'b0;
      mbist_refused_pulse <= 1'b0;
      result_done_q       <= 1'b0;
      result_fail_q       <= 8'h00;
    end else begin
      bist_start          <= 1'b0;
      mbist_done_pulse    <= 1'b0;
      mbist_refused_pulse <= cfg_mbist_start && !start_allowed;
      step_count_q        <= step_count_q + 3'd1;

      unique case (state_q)
        S_IDLE: begin
          if (accept) begin
            bist_quiesce  <= 1'b1;
            bist_inject   <= cfg_mbist_inject;
            mbist_busy    <= 1'b1;
            result_done_q <= 1'b0;
            result_fail_q <= 8'h00;
            step_count_q  <= 3'd0;
            state_q       <= S_QUIESCE;
          end
        end

        S_QUIESCE: begin
          if (step_count_q == 3'd1) begin
            bist_enable  <= 1'b1;
            step_count_q <= 3'd0;
            state_q      <= S_ENABLE;
          end
        end

        S_ENABLE: begin
          if (step_count_q == 3'd1) begin
            bist_start   <= 1'b1;
            step_count_q <= 3'd0;
            state_q      <= S_SETTLE;
          end
        end

        // The collars' done flags of the last run clear a few cycles after the start pulse
        S_SETTLE: begin
          if (step_count_q == 3'd7) begin
            state_q <= S_RUN;
          end
        end

        S_RUN: begin
          step_count_q <= 3'd0;
          if (bist_done == 8'hFF) begin
            bist_enable <= 1'b0;
            state_q     <= S_DISABLE;
          end
        end

        S_DISABLE: begin
          if (step_count_q == 3'd2) begin
            bist_quiesce     <= 1'b0;
            mbist_busy       <= 1'b0;
            mbist_done_pulse <= 1'b1;
            result_done_q    <= 1'b1;
            result_fail_q    <= bist_fail;
            state_q          <= S_IDLE;
          end
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Run length
  // ------------------------------------------------------------------------

  // Counts every busy cycle, saturating
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count_q <= 16'd0;
    end else if (accept) begin
      cycle_count_q <= 16'd1;
    end else if (mbist_busy && cycle_count_q != 16'hFFFF) begin
      cycle_count_q <= cycle_count_q + 16'd1;
    end
  end

  assign mbist_cycles = cycle_count_q;
  assign mbist_result = {mbist_busy, result_done_q, result_fail_q};

  // ------------------------------------------------------------------------
  // Sequence checks
  // ------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) !$rose(bist_enable) || $past(bist_quiesce, 2));
  assert property (@(posedge clk) disable iff (!rst_n) !bist_start || (bist_enable && $past(bist_enable, 2)));
  assert property (@(posedge clk) disable iff (!rst_n) !bist_enable || bist_quiesce);
  assert property (@(posedge clk) disable iff (!rst_n) !$fell(bist_quiesce) || !($past(bist_enable, 1) || $past(bist_enable, 2) || $past(bist_enable, 3)));

endmodule
