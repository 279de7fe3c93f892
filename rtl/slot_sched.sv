// ==========================================================================
// slot_sched.sv: cycle timing, hop select and retry placement
// ==========================================================================

module slot_sched (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Configuration
  input  logic                cfg_run,
  input  logic                cfg_tables_valid,
  input  logic [19:0]         cfg_cycle_len,
  input  logic [19:0]         cfg_sub_len,
  input  logic [3:0]          cfg_sub_count,
  input  logic [19:0]         cfg_dl_len,
  input  logic [15:0]         cfg_slot_len,
  input  logic [2:0]          cfg_retry_limit,
  input  logic [4:0]          cfg_track_reset,

  // Status
  output logic                sched_running,
  output logic                sched_cycle_start,
  output logic [15:0]         sched_cycle_count,
  output logic                sched_overrun,

  // Track strobes and hop loop
  output logic [4:0]          sch_event,
  output logic [4:0][1:0]     sch_code,
  output logic [4:0][2:0]     sch_slot,
  output logic [4:0][2:0]     sch_subcycle,
  output logic [4:0]          sch_hop_load,
  output logic [4:0][7:0]     sch_hop_word,
  output logic [4:0]          sch_ack_load,
  output logic [4:0][2:0]     sch_ack_slot,
  output logic [4:0]          sch_ack,
  input  logic [4:0]          sch_verdict_valid,
  input  logic [4:0][1:0]     sch_verdict,
  input  logic [4:0][2:0]     sch_verdict_slot,

  // Hop and device table, read only (tie the port's m_we and m_wdata low)
  output logic                tab_req,
  input  logic                tab_grant,
  output logic                tab_en,
  output logic [7:0]          tab_addr,
  input  logic                tab_rvalid,
  input  logic [31:0]         tab_rdata,

  // Copy and refresh requests; the copy fields hold until the track's next copy_valid
  output logic [4:0]          copy_valid,
  output logic [4:0][2:0]     copy_slot,
  output logic [4:0]          copy_parity,
  output logic [4:0][5:0]     copy_device,
  output logic [4:0][2:0]     copy_retries,
  output logic [4:0]          refresh_open,
  output logic [4:0]          refresh_close,
  input  logic [4:0]          refresh_done,
  input  logic                refresh_busy
);

  localparam int DEVICES = 40;

  // ------------------------------------------------------------------------
  // Timer and prefetch
  // ------------------------------------------------------------------------

  logic [2:0] subcycle;
  logic       last_subcycle;
  logic [2:0] retry_limit;
  logic [2:0] slot;
  logic       fire_cycle_start;
  logic       fire_dl_start;
  logic       fire_prefetch;
  logic [2:0] prefetch_slot;
  logic       fire_ul_open;
  logic       fire_ul_close;
  logic       fire_join_load;
  logic       fire_sub_end;
  logic       fire_start_refresh;
  logic       prefetch_busy;
  logic       refresh_wait;

  logic [4:0][1:0][5:0] entry_device;
  logic [4:0][1:0]      entry_enable;
  logic [4:0][1:0][7:0] hop_retry;
  logic [4:0][1:0][7:0] hop_plain;

  slot_timer u_timer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_run            (cfg_run),
    .cfg_tables_valid   (cfg_tables_valid),
    .cfg_cycle_len      (cfg_cycle_len),
    .cfg_sub_len        (cfg_sub_len),
    .cfg_sub_count      (cfg_sub_count),
    .cfg_dl_len         (cfg_dl_len),
    .cfg_slot_len       (cfg_slot_len),
    .cfg_retry_limit    (cfg_retry_limit),
    .running            (sched_running),
    .cycle_count        (sched_cycle_count),
    .overrun            (sched_overrun),
    .subcycle           (subcycle),
    .last_subcycle      (last_subcycle),
    .retry_limit        (retry_limit),
    .slot               (slot),
    .fire_cycle_start   (fire_cycle_start),
    .fire_dl_start      (fire_dl_start),
    .fire_prefetch      (fire_prefetch),
    .prefetch_slot      (prefetch_slot),
    .fire_ul_open       (fire_ul_open),
    .fire_ul_close      (fire_ul_close),
    .fire_join_load     (fire_join_load),
    .fire_sub_end       (fire_sub_end),
    .fire_start_refresh (fire_start_refresh),
    .prefetch_busy      (prefetch_busy),
    .refresh_wait       (refresh_wait)
  );

  table_prefetch u_prefetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (fire_prefetch),
    .slot          (prefetch_slot),
    .subcycle      (subcycle),
    .last_subcycle (last_subcycle),
    .busy          (prefetch_busy),
    .tab_req       (tab_req),
    .tab_grant     (tab_grant),
    .tab_en        (tab_en),
    .tab_addr      (tab_addr),
    .tab_rvalid    (tab_rvalid),
    .tab_rdata     (tab_rdata),
    .entry_device  (entry_device),
    .entry_enable  (entry_enable),
    .hop_retry     (hop_retry),
    .hop_plain     (hop_plain)
  );

  // ------------------------------------------------------------------------
  // Track participation
  // ------------------------------------------------------------------------

  logic schedule_clk;

  logic [4:0] active_q;
  logic [4:0] joined_q;
  logic [4:0] slot_open_q;
  logic [4:0] live;
  logic [4:0] joining;
  logic [4:0] join_pending_q;
  logic [4:0] join_now;
  logic [4:0] reset_d1_q;
  logic [4:0] reset_d2_q;
  logic [4:0] settled;

  // A track's own reset ends three cycles after cfg_track_reset falls, and an
  // event sent before then is lost. A track counts as out of reset once the
  // bit has been low for three cycles.
  assign settled = ~(cfg_track_reset | reset_d1_q | reset_d2_q);

  // A track takes part from the cycle start after a last SUB_END that found it out of reset
  assign live    = (fire_cycle_start ? joined_q : active_q) & ~cfg_track_reset;
  assign joining = ~active_q & settled;

  // A track joins at the last SUB_END only if it took the join hop load a
  // cycle earlier, so that the load and the SUB_END follow one decision
  assign join_now = join_pending_q & ~cfg_track_reset;

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_d1_q <= '1;
      reset_d2_q <= '1;
    end else begin
      reset_d1_q <= cfg_track_reset;
      reset_d2_q <= reset_d1_q;
    end
  end

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q       <= '0;
      joined_q       <= '0;
      join_pending_q <= '0;
    end else begin
      if (sched_running) begin
        active_q <= live;
      end else begin
        active_q <= '0;
      end

      if (fire_cycle_start) begin
        joined_q <= '0;
      end else if (fire_sub_end && last_subcycle) begin
        joined_q <= (active_q & ~cfg_track_reset) | join_now;
      end else begin
        joined_q <= joined_q & ~cfg_track_reset;
      end

      if (fire_join_load && last_subcycle) begin
        join_pending_q <= joining & refresh_done;
      end else if (fire_sub_end) begin
        join_pending_q <= '0;
      end else begin
        join_pending_q <= join_pending_q & ~cfg_track_reset;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Slot opening
  // ------------------------------------------------------------------------

  // Retry state is indexed by device entry to keep each track's select logic to eight entries
  logic [4:0][7:0][2:0] retry_count_q;
  logic [4:0][7:0]      retry_pending_q;
  logic [4:0][7:0]      copied_q;
  logic [4:0]           open_now;

  // A device index beyond the last device never opens its slot
  always_comb begin
    for (int track = 0; track < 5; track++) begin
      logic opens;
      if (subcycle == 3'd0) begin
        opens = entry_enable[track][slot[0]] && (entry_device[track][slot[0]] < 6'(DEVICES));
      end else begin
        opens = retry_pending_q[track][slot];
      end
      open_now[track] = opens && live[track];
    end
  end

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open_q <= '0;
    end else if (fire_ul_open) begin
      slot_open_q <= open_now;
    end else if (fire_ul_close) begin
      slot_open_q <= '0;
    end else begin
      slot_open_q <= slot_open_q & ~cfg_track_reset;
    end
  end

  // ------------------------------------------------------------------------
  // Verdict entry (loop cycle 1)
  // ------------------------------------------------------------------------

  logic [4:0]      verdict_valid_q;
  logic [4:0][1:0] verdict_code_q;
  logic [4:0][2:0] verdict_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid_q <= '0;
    end else begin
      verdict_valid_q <= sch_verdict_valid & live;
    end
  end

  always_ff @(posedge clk) begin
    verdict_code_q <= sch_verdict;
    verdict_slot_q <= sch_verdict_slot;
  end

  // ------------------------------------------------------------------------
  // Hop and ACK select, one per track
  // ------------------------------------------------------------------------

  logic [4:0]      take_verdict;
  logic [4:0][5:0] verdict_device;
  logic [4:0]      device_known;
  logic [4:0][2:0] device_count;
  logic [4:0]      device_copied;
  logic [4:0]      good;
  logic [4:0]      retry;
  logic [4:0]      copy;
  logic [4:0][7:0] verdict_hop;
  logic [4:0]      retry_needed_q;

  always_comb begin
    for (int track = 0; track < 5; track++) begin
      logic bank;
      bank                  = verdict_slot_q[track][0];
      take_verdict[track]   = verdict_valid_q[track] && !cfg_track_reset[track];
      verdict_device[track] = entry_device[track][bank];
      device_known[track]   = verdict_device[track] < 6'(DEVICES);
      device_count[track]   = retry_count_q[track][verdict_slot_q[track]];
      device_copied[track]  = copied_q[track][verdict_slot_q[track]];
      good[track]           = (verdict_code_q[track] == 2'd0);
      retry[track]          = !good[track] && device_known[track] && !last_subcycle
                              && (device_count[track] < retry_limit);
      copy[track]           = good[track] && device_known[track] && !device_copied[track];
      if (retry_needed_q[track] || retry[track]) begin
        verdict_hop[track] = hop_retry[track][bank];
      end else begin
        verdict_hop[track] = hop_plain[track][bank];
      end
    end
  end

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_needed_q <= '0;
    end else if (fire_dl_start) begin
      retry_needed_q <= '0;
    end else begin
      retry_needed_q <= (retry_needed_q | (take_verdict & retry)) & ~cfg_track_reset;
    end
  end

  // ------------------------------------------------------------------------
  // Retry state update
  // ------------------------------------------------------------------------

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_count_q   <= '0;
      retry_pending_q <= '0;
      copied_q        <= '0;
    end else begin
      for (int track = 0; track < 5; track++) begin
        if (fire_cycle_start || cfg_track_reset[track]) begin
          retry_count_q[track]   <= '0;
          retry_pending_q[track] <= '0;
          copied_q[track]        <= '0;
        end else if (take_verdict[track]) begin
          retry_pending_q[track][verdict_slot_q[track]] <= retry[track];
          if (retry[track]) begin
            retry_count_q[track][verdict_slot_q[track]] <= device_count[track] + 3'd1;
          end
          if (good[track]) begin
            copied_q[track][verdict_slot_q[track]] <= 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Track outputs (loop cycle 2)
  // ------------------------------------------------------------------------

  logic       first_open;
  logic [4:0] default_load;
  logic [4:0] join_load;
  logic [4:0] window_open;
  logic [4:0] event_now;
  logic [1:0] event_code;

  // Every active track gets (t, k + 1, 1) at the first UL_OPEN time, and verdicts override it
  assign first_open   = fire_ul_open && (slot == 3'd0);
  assign default_load = {5{first_open}} & live;

  // A settled track that does not take part refreshes its records alongside
  // the live tracks, and at the run start, so that it joins with the output
  // image's records. One whose refresh is not done joins a cycle later.
  assign window_open  = {5{first_open || fire_start_refresh}} & (live | joining);
  assign join_load    = {5{fire_join_load && last_subcycle}} & joining & refresh_done;

  // The run start waits from the window's open strobe until its last record
  assign refresh_wait = refresh_busy || (refresh_open != 5'd0);

  always_comb begin
    event_now = ({5{fire_dl_start}} & live)
              | ({5{fire_ul_open}} & open_now)
              | ({5{fire_ul_close}} & slot_open_q & ~cfg_track_reset)
              | ({5{fire_sub_end}} & (live | ({5{last_subcycle}} & join_now)));
    if (fire_dl_start) begin
      event_code = 2'd0;
    end else if (fire_ul_open) begin
      event_code = 2'd1;
    end else if (fire_ul_close) begin
      event_code = 2'd2;
    end else begin
      event_code = 2'd3;
    end
  end

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_event         <= '0;
      sch_code          <= '0;
      sch_slot          <= '0;
      sch_subcycle      <= '0;
      sch_hop_load      <= '0;
      sch_hop_word      <= '0;
      sch_ack_load      <= '0;
      sch_ack_slot      <= '0;
      sch_ack           <= '0;
      copy_valid        <= '0;
      copy_slot         <= '0;
      copy_parity       <= '0;
      copy_device       <= '0;
      copy_retries      <= '0;
      refresh_open      <= '0;
      refresh_close     <= '0;
      sched_cycle_start <= 1'b0;
    end else begin
      sched_cycle_start <= fire_cycle_start;
      sch_event         <= event_now;
      sch_ack_load      <= take_verdict;
      sch_hop_load      <= take_verdict | default_load | join_load;
      copy_valid        <= take_verdict & copy;
      refresh_open      <= window_open;
      refresh_close     <= {5{fire_sub_end}};
      for (int track = 0; track < 5; track++) begin
        if (event_now[track]) begin
          sch_code[track]     <= event_code;
          sch_slot[track]     <= slot;
          sch_subcycle[track] <= subcycle;
        end

        if (take_verdict[track]) begin
          sch_hop_word[track] <= verdict_hop[track];
          sch_ack_slot[track] <= verdict_slot_q[track];
          sch_ack[track]      <= good[track];
        end else if (default_load[track]) begin
          sch_hop_word[track] <= hop_plain[track][0];
        end else if (join_load[track]) begin
          sch_hop_word[track] <= hop_plain[track][1];
        end

        if (take_verdict[track] && copy[track]) begin
          copy_slot[track]    <= verdict_slot_q[track];
          copy_parity[track]  <= subcycle[0];
          copy_device[track]  <= verdict_device[track];
          copy_retries[track] <= device_count[track];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  // The verdict entry registers stay on clk, so that no enable term hangs on
  // the verdict's crossing from the track. The output pulses are in the
  // enable so that the gate passes the edge that clears them.
  logic schedule_enable;

  assign schedule_enable = fire_dl_start
                        || fire_ul_open
                        || fire_ul_close
                        || fire_join_load
                        || fire_sub_end
                        || fire_start_refresh
                        || (verdict_valid_q != '0)
                        || (settled != '1)
                        || (!sched_running && (active_q != '0))
                        || sched_cycle_start
                        || ((sch_event | sch_hop_load | sch_ack_load | copy_valid) != '0)
                        || ((refresh_open | refresh_close) != '0);

  clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (schedule_enable),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  for (genvar track = 0; track < 5; track++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      take_verdict[track] |=> sch_hop_load[track] && sch_ack_load[track]);

    // A track joins only with all eight records of its window refreshed
    assert property (@(posedge clk) disable iff (!rst_n)
      join_load[track] || (fire_sub_end && last_subcycle && join_now[track]) |-> refresh_done[track]);
  end

endmodule
