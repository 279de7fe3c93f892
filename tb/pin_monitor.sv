// ==========================================================================
// pin_monitor.sv: forwarded clocks, launch phase and cycle tracking
// ==========================================================================

module pin_monitor (
  input logic       clk,
  input logic [1:0] sclk,
  input logic       hclk_tx,
  input logic [4:0] rf_txd,
  input logic [4:0] rf_ctl,
  input logic [3:0] host_txd,
  input logic       host_irq,
  input logic       host_sync
);

  import scoreboard::*;

  // ========================================================================
  // Forwarded clocks
  // ========================================================================

  bit      locked;
  realtime rise_time;
  realtime sync_rise_time;
  int      sync_serial;
  longint  irq_rise;
  logic    irq_before;
  logic    sync_before;
  logic [4:0] txd_before;
  logic [4:0] ctl_before;
  longint     txd_rise [TRACKS];
  longint     txd_fall [TRACKS];
  longint     ctl_rise [TRACKS];
  longint     ctl_fall [TRACKS];

  function automatic int edges_since_rise();
    return int'(($realtime - rise_time) / clk_period);
  endfunction

  always @(sclk[0]) begin
    if (in_chip_reset) begin
      locked = 0;
    end else if (sclk[0]) begin
      if (locked && (edges_since_rise() != 5)) begin
        fail($sformatf("sclk period %0.3f ns", $realtime - rise_time));
      end
      rise_time = $realtime;
      locked = 1;
    end else if (locked && edges_since_rise() != 2) begin
      fail($sformatf("sclk high for %0.3f ns", $realtime - rise_time));
    end
  end

  // A chip reset restarts the divider, even one too short for an sclk edge.
  // The outputs change only at rising clk edges, so they are compared just
  // before each one.
  always @(posedge clk) begin
    if (in_chip_reset) begin
      locked = 0;
    end
    if (locked && (sclk[1] != sclk[0] || hclk_tx != sclk[0])) begin
      fail($sformatf("forwarded clocks differ: sclk %b hclk_tx %b", sclk, hclk_tx));
    end
  end

  // ========================================================================
  // Launch phase of the outputs
  // ========================================================================

  // Outputs are launched one clk edge after the sclk rising edge
  function automatic void check_launch(string name, bit allowed);
    if (locked && !in_chip_reset && !allowed && edges_since_rise() != 1) begin
      fail($sformatf("%s changed %0d clk edges after the sclk rising edge", name, edges_since_rise()));
    end
  endfunction

  // In test mode the TXD pins of tracks 1, 2, 4 and 5 carry the scan
  // chains. A track reset takes both pins low at a launch strobe too.
  always @(rf_txd or rf_ctl) begin
    for (int t = 0; t < TRACKS; t++) begin
      if (rf_txd[t] != txd_before[t]) begin
        check_launch($sformatf("rf%0d_txd", t + 1), in_test_mode && t != 2);
        if (rf_txd[t]) begin
          txd_rise[t] = now;
        end else begin
          txd_fall[t] = now;
        end
      end
      if (rf_ctl[t] != ctl_before[t]) begin
        check_launch($sformatf("rf%0d_ctl", t + 1), 0);
        if (rf_ctl[t]) begin
          ctl_rise[t] = now;
        end else begin
          ctl_fall[t] = now;
        end
      end
    end
    txd_before = rf_txd;
    ctl_before = rf_ctl;
  end

  always @(host_txd) begin
    check_launch("host_txd", 0);
  end

  always @(host_irq) begin
    check_launch("host_irq", 0);
    if (host_irq && !irq_before) begin
      irq_rise = now;
    end
    irq_before = host_irq;
  end

  // host_sync starts a cycle and is high for one hclk_tx period
  always @(host_sync) begin
    check_launch("host_sync", 0);
    if (locked && !in_chip_reset) begin
      if (host_sync && !sync_before) begin
        sync_rise_time = $realtime;
        sync_serial++;
        cycle_sync(now);
      end else if (!host_sync && sync_before) begin
        check(int'(($realtime - sync_rise_time) / clk_period) == 5,
              $sformatf("host_sync high for %0.3f ns", $realtime - sync_rise_time));
      end
    end
    sync_before = host_sync;
  end

  // ========================================================================
  // Sub-cycle tracking
  // ========================================================================

  initial begin
    int     serial;
    int     epoch;
    longint start;
    longint due;
    locked = 0;
    rise_time = 0.0;
    sync_serial = 0;
    irq_rise = 0;
    irq_before = 0;
    sync_before = 0;
    txd_before = '0;
    ctl_before = '0;
    foreach (txd_fall[t]) begin
      txd_rise[t] = 0;
      txd_fall[t] = 0;
      ctl_rise[t] = 0;
      ctl_fall[t] = 0;
    end
    serial = 0;
    forever begin
      while (sync_serial == serial) @(bench_step);
      serial = sync_serial;
      epoch = run_epoch;
      start = cycle_start;
      for (int k = 1; k <= sub_count; k++) begin
        due = start + k * sub_len;
        if (due > now) begin
          fork
            begin
              fork
                while (sync_serial == serial && run_epoch == epoch) @(bench_step);
                #(real'(due - now) * clk_period);
              join_any
              disable fork;
            end
          join
        end
        if (sync_serial != serial || run_epoch != epoch) begin
          break;
        end
        if (k < sub_count) begin
          begin_subcycle(k, due);
        end else begin
          close_subcycle();
        end
      end
    end
  end

endmodule
