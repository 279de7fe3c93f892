// ==========================================================================
// sched_tb.sv: unit bench of slot_sched, pd_mover and mem_port
// ==========================================================================

module sched_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  // Test timing
  // ------------------------------------------------------------------------

  localparam int DL_LEN    = 200;
  localparam int SLOT_LEN  = 300;
  localparam int SUB_LEN   = 5000;
  localparam int DEVICES   = 40;
  localparam int WATCHDOG  = 800000;

  int sub_count;
  int cycle_len;
  int retry_limit;

  // ------------------------------------------------------------------------
  // Clock, reset and configuration
  // ------------------------------------------------------------------------

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #4.255 clk = ~clk;
  end

  logic        cfg_run;
  logic        cfg_tables_valid;
  logic [19:0] cfg_cycle_len;
  logic [19:0] cfg_sub_len;
  logic [3:0]  cfg_sub_count;
  logic [15:0] cfg_dl_len;
  logic [15:0] cfg_slot_len;
  logic [2:0]  cfg_retry_limit;
  logic [4:0]  cfg_track_reset;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic        sched_running;
  logic        sched_cycle_start;
  logic [15:0] sched_cycle_count;
  logic        sched_overrun;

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

  logic [4:0]       copy_valid;
  logic [4:0][2:0]  copy_slot;
  logic [4:0]       copy_parity;
  logic [4:0][5:0]  copy_device;
  logic [4:0][2:0]  copy_retries;
  logic [4:0]       refresh_open;
  logic [4:0]       refresh_close;
  logic [4:0]       refresh_done;
  logic             refresh_busy;

  logic [4:0]       buf_req;
  logic [4:0]       buf_write;
  logic [4:0][7:0]  buf_addr;
  logic [4:0][31:0] buf_wdata;
  logic [4:0]       buf_ack;
  logic [4:0][31:0] buf_rdata;

  logic        tab_req;
  logic        tab_grant;
  logic        tab_en;
  logic [7:0]  tab_addr;
  logic        tab_rvalid;
  logic [31:0] tab_rdata;

  logic        in_req;
  logic        in_grant;
  logic        in_en;
  logic [8:0]  in_addr;
  logic [31:0] in_wdata;

  logic        out_req;
  logic        out_grant;
  logic        out_en;
  logic [8:0]  out_addr;
  logic        out_rvalid;
  logic [31:0] out_rdata;

  // Host side of the three ports: 0 table, 1 input image, 2 output image
  logic        host_req   [3];
  logic        host_grant [3];
  logic        host_en    [3];
  logic        host_we    [3];
  logic [8:0]  host_addr  [3];
  logic [31:0] host_wdata [3];
  logic        host_rvalid[3];
  logic [31:0] host_rdata [3];

  logic [2:0] bist_done;
  logic [2:0] bist_fail;

  slot_sched u_sched (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .tab_req           (tab_req),
    .tab_grant         (tab_grant),
    .tab_en            (tab_en),
    .tab_addr          (tab_addr),
    .tab_rvalid        (tab_rvalid),
    .tab_rdata         (tab_rdata),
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

  pd_mover u_mover (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .in_req            (in_req),
    .in_grant          (in_grant),
    .in_en             (in_en),
    .in_addr           (in_addr),
    .in_wdata          (in_wdata),
    .out_req           (out_req),
    .out_grant         (out_grant),
    .out_en            (out_en),
    .out_addr          (out_addr),
    .out_rvalid        (out_rvalid),
    .out_rdata         (out_rdata)
  );

  logic        unused_in_rvalid;
  logic [31:0] unused_in_rdata;
  logic [31:0] unused_tab_wdata;

  assign unused_tab_wdata = '0;

  mem_port #(.ADDR_WIDTH(8), .HOST_FIRST(1'b0)) u_hop_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .h_req        (host_req[0]),
    .h_grant      (host_grant[0]),
    .h_en         (host_en[0]),
    .h_we         (host_we[0]),
    .h_addr       (host_addr[0][7:0]),
    .h_wdata      (host_wdata[0]),
    .h_rvalid     (host_rvalid[0]),
    .h_rdata      (host_rdata[0]),
    .m_req        (tab_req),
    .m_grant      (tab_grant),
    .m_en         (tab_en),
    .m_we         (1'b0),
    .m_addr       (tab_addr),
    .m_wdata      (unused_tab_wdata),
    .m_rvalid     (tab_rvalid),
    .m_rdata      (tab_rdata),
    .bist_quiesce (1'b0),
    .bist_enable  (1'b0),
    .bist_start   (1'b0),
    .bist_inject  (1'b0),
    .bist_done    (bist_done[0]),
    .bist_fail    (bist_fail[0])
  );

  mem_port #(.ADDR_WIDTH(9), .HOST_FIRST(1'b1)) u_pimg_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .h_req        (host_req[1]),
    .h_grant      (host_grant[1]),
    .h_en         (host_en[1]),
    .h_we         (host_we[1]),
    .h_addr       (host_addr[1]),
    .h_wdata      (host_wdata[1]),
    .h_rvalid     (host_rvalid[1]),
    .h_rdata      (host_rdata[1]),
    .m_req        (in_req),
    .m_grant      (in_grant),
    .m_en         (in_en),
    .m_we         (1'b1),
    .m_addr       (in_addr),
    .m_wdata      (in_wdata),
    .m_rvalid     (unused_in_rvalid),
    .m_rdata      (unused_in_rdata),
    .bist_quiesce (1'b0),
    .bist_enable  (1'b0),
    .bist_start   (1'b0),
    .bist_inject  (1'b0),
    .bist_done    (bist_done[1]),
    .bist_fail    (bist_fail[1])
  );

  mem_port #(.ADDR_WIDTH(9), .HOST_FIRST(1'b1)) u_pimg_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .h_req        (host_req[2]),
    .h_grant      (host_grant[2]),
    .h_en         (host_en[2]),
    .h_we         (host_we[2]),
    .h_addr       (host_addr[2]),
    .h_wdata      (host_wdata[2]),
    .h_rvalid     (host_rvalid[2]),
    .h_rdata      (host_rdata[2]),
    .m_req        (out_req),
    .m_grant      (out_grant),
    .m_en         (out_en),
    .m_we         (1'b0),
    .m_addr       (out_addr),
    .m_wdata      (32'd0),
    .m_rvalid     (out_rvalid),
    .m_rdata      (out_rdata),
    .bist_quiesce (1'b0),
    .bist_enable  (1'b0),
    .bist_start   (1'b0),
    .bist_inject  (1'b0),
    .bist_done    (bist_done[2]),
    .bist_fail    (bist_fail[2])
  );

  // ------------------------------------------------------------------------
  // Track stand-ins
  // ------------------------------------------------------------------------

  logic [4:0]      event_taken;
  logic [4:0][1:0] event_code;
  logic [4:0]      hop_taken;
  logic [4:0][7:0] held_hop;
  int              dropped [5];
  logic [4:0][2:0] ack_delay;

  // A track leaves reset at the third rising edge that samples its bit low
  logic [4:0] reset_delayed [2];
  logic [4:0] track_in_reset;

  always_ff @(posedge clk) begin
    reset_delayed[0] <= cfg_track_reset;
    reset_delayed[1] <= reset_delayed[0];
  end

  assign track_in_reset = cfg_track_reset | reset_delayed[0] | reset_delayed[1];

  for (genvar track = 0; track < 5; track++) begin : g_track
    track_standin u_track (
      .clk          (clk),
      .in_reset     (track_in_reset[track]),
      .ack_delay    (ack_delay[track]),
      .sch_event    (sch_event[track]),
      .sch_code     (sch_code[track]),
      .sch_hop_load (sch_hop_load[track]),
      .sch_hop_word (sch_hop_word[track]),
      .event_taken  (event_taken[track]),
      .event_code   (event_code[track]),
      .hop_taken    (hop_taken[track]),
      .held_hop     (held_hop[track]),
      .dropped      (dropped[track]),
      .buf_req      (buf_req[track]),
      .buf_write    (buf_write[track]),
      .buf_addr     (buf_addr[track]),
      .buf_wdata    (buf_wdata[track]),
      .buf_ack      (buf_ack[track]),
      .buf_rdata    (buf_rdata[track])
    );
  end

  function automatic logic [31:0] buffer_peek(input int track, input int address);
    case (track)
      0: return g_track[0].u_track.peek(address);
      1: return g_track[1].u_track.peek(address);
      2: return g_track[2].u_track.peek(address);
      3: return g_track[3].u_track.peek(address);
      default: return g_track[4].u_track.peek(address);
    endcase
  endfunction

  function automatic void buffer_poke(input int track, input int address, input logic [31:0] data);
    case (track)
      0: g_track[0].u_track.poke(address, data);
      1: g_track[1].u_track.poke(address, data);
      2: g_track[2].u_track.poke(address, data);
      3: g_track[3].u_track.poke(address, data);
      default: g_track[4].u_track.poke(address, data);
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Errors
  // ------------------------------------------------------------------------

  int    errors;
  string test_name;
  bit    bad_input;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Host accesses
  // ------------------------------------------------------------------------

  logic [31:0] table_shadow [256];
  logic [31:0] out_shadow   [512];
  logic [31:0] in_expected  [512];

  task automatic host_write(input int port, input int address, input logic [31:0] data);
    host_req[port] = 1'b1;
    @(negedge clk);
    while (!host_grant[port]) begin
      @(negedge clk);
    end
    host_en[port]    = 1'b1;
    host_we[port]    = 1'b1;
    host_addr[port]  = 9'(address);
    host_wdata[port] = data;
    @(negedge clk);
    host_en[port]  = 1'b0;
    host_we[port]  = 1'b0;
    host_req[port] = 1'b0;
    if (port == 0) begin
      table_shadow[address] = data;
    end else if (port == 2) begin
      out_shadow[address] = data;
    end
  endtask

  // Eight-word locked read, the host's longest transfer
  task automatic host_read_burst(input int port, input int address, output logic [31:0] data [8]);
    int returned;
    host_req[port] = 1'b1;
    @(negedge clk);
    while (!host_grant[port]) begin
      @(negedge clk);
    end
    returned = 0;
    for (int word = 0; word < 11; word++) begin
      host_en[port]   = (word < 8);
      host_we[port]   = 1'b0;
      host_addr[port] = 9'(address + word);
      @(negedge clk);
      if (host_rvalid[port]) begin
        data[returned] = host_rdata[port];
        returned++;
      end
      if (word == 7) begin
        host_req[port] = 1'b0;
      end
    end
    host_en[port] = 1'b0;
    if (returned != 8) begin
      fail($sformatf("host burst read returned %0d words", returned));
    end
  endtask

  // ------------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------------

  // Table contents
  function automatic logic [7:0] hop_value(input int track, input int subcycle, input int variant);
    return 8'((track << 5) | (subcycle << 1) | variant);
  endfunction

  function automatic logic [31:0] frame_word(input int track, input int cycle, input int subcycle,
                                             input int slot, input int word);
    return 32'((track << 28) | ((cycle & 12'hFFF) << 16) | (subcycle << 12) | (slot << 8) | (word << 4) | 5);
  endfunction

  // Verdict script: [track][subcycle][slot], 0 good, 1 bad CRC, 2 no frame
  int  script [5][8][8];
  bit  random_verdicts;
  int  verdict_delay [5];

  // Retry state by table entry (track x 8 + slot) and participation
  int  model_count   [DEVICES];
  bit  model_pending [DEVICES];
  bit  model_copied  [DEVICES];
  bit  model_retry_needed [5];
  bit  model_active  [5];
  bit  model_joined  [5];
  bit  join_loaded   [5];
  int  join_load_time;
  int  reset_seen    [5];
  bit  window_full   [5];
  bit  window_now    [5];
  logic [31:0] refresh_source [5][64];

  // Entries seen by each slot's prefetch
  int          snap_device [5][8];
  bit          snap_known  [5][8];
  logic [7:0]  snap_retry  [5][8];
  logic [7:0]  snap_plain  [5][8];
  bit          slot_open   [5][8];

  // Expected outputs by cycle number
  typedef struct {
    bit         hop_load;
    logic [7:0] hop_word;
    bit         ack_load;
    int         ack_slot;
    bit         ack;
    bit         copy;
    int         copy_device;
    int         copy_slot;
    int         copy_parity;
    int         copy_retries;
  } expect_t;

  expect_t expected [int][5];

  // Copies requested and not yet written, and copies dropped by a track reset
  logic [31:0] staged [512];
  typedef struct {
    int track;
    int device;
    int dropped_at;
  } copy_t;

  copy_t       open_copies [$];
  logic [7:0] model_held [5];

  // Verdicts waiting to be driven
  typedef struct {
    int track;
    int due;
    int slot;
  } verdict_t;

  verdict_t verdict_queue [$];

  int  now;
  int  cycle_time;
  int  cycle_number;
  bit  in_cycle;
  int  start_sub_end_time;
  int  events_seen;
  int  verdicts_seen;
  int  copies_seen;
  int  overruns_seen;
  bit  issue_case_checked;
  logic [4:0] reset_before;

  function automatic void snapshot(input int track, input int slot, input int subcycle);
    int entry;
    int hop_subcycle;
    entry = int'(table_shadow[8'h80 + track * 8 + slot]);
    snap_device[track][slot] = entry & 6'h3F;
    snap_known[track][slot]  = (entry & 6'h3F) < DEVICES;
    if (subcycle == sub_count - 1) begin
      snap_retry[track][slot] = table_shadow[track * 16 + 1][7:0];
      snap_plain[track][slot] = table_shadow[track * 16 + 1][7:0];
    end else begin
      hop_subcycle = subcycle + 1;
      snap_retry[track][slot] = table_shadow[track * 16 + hop_subcycle * 2][7:0];
      snap_plain[track][slot] = table_shadow[track * 16 + hop_subcycle * 2 + 1][7:0];
    end
    if (!snap_known[track][slot] || !model_active[track] || reset_before[track]) begin
      slot_open[track][slot] = 1'b0;
    end else if (subcycle == 0) begin
      slot_open[track][slot] = entry[8];
    end else begin
      slot_open[track][slot] = model_pending[track * 8 + slot];
    end
  endfunction

  function automatic int pick_verdict(input int track, input int subcycle, input int slot);
    int roll;
    if (!random_verdicts) begin
      return script[track][subcycle][slot];
    end
    roll = $urandom_range(0, 9);
    if (roll < 6) begin
      return 0;
    end
    return (roll < 8) ? 1 : 2;
  endfunction

  // One verdict as the specification's retry rules see it
  function automatic void model_verdict(input int track, input int slot, input int subcycle, input int code,
                                        input int when);
    int  device;
    bit  good;
    bit  retry;
    int  count;
    expect_t entry;
    int  entry_index;
    bit  known;
    device      = snap_device[track][slot];
    known       = snap_known[track][slot];
    entry_index = track * 8 + slot;
    good        = (code == 0);
    count       = model_count[entry_index];
    retry       = !good && known && (count < retry_limit) && (subcycle + 1 < sub_count);
    model_pending[entry_index] = retry;
    if (retry) begin
      model_count[entry_index] = count + 1;
      model_retry_needed[track] = 1'b1;
    end
    entry = '{default: 0};
    if (expected.exists(when)) begin
      entry = expected[when][track];
    end
    entry.hop_load = 1'b1;
    entry.hop_word = model_retry_needed[track] ? snap_retry[track][slot] : snap_plain[track][slot];
    entry.ack_load = 1'b1;
    entry.ack_slot = slot;
    entry.ack      = good;
    if (good && known && !model_copied[entry_index]) begin
      model_copied[entry_index] = 1'b1;
      entry.copy         = 1'b1;
      entry.copy_device  = device;
      entry.copy_slot    = slot;
      entry.copy_parity  = subcycle & 1;
      entry.copy_retries = count;
      for (int word = 0; word < 8; word++) begin
        staged[device * 8 + word] = frame_word(track, cycle_number, subcycle, slot, word);
      end
      staged[320 + device] = {1'b1, 12'd0, 3'(count), 16'(cycle_number)};
      open_copies.push_back('{track, device, -1});
    end
    expected[when][track] = entry;
    model_held[track] = entry.hop_word;
  endfunction

  function automatic void expect_load(input int when, input int track, input logic [7:0] word);
    expect_t entry;
    entry = '{default: 0};
    if (expected.exists(when)) begin
      entry = expected[when][track];
    end
    entry.hop_load = 1'b1;
    entry.hop_word = word;
    expected[when][track] = entry;
    model_held[track] = word;
  endfunction

  // ------------------------------------------------------------------------
  // Cycle checker
  // ------------------------------------------------------------------------

  bit checking;

  always @(negedge clk) begin
    if (sched_overrun) begin
      overruns_seen++;
    end
    if (rst_n && checking) begin
      now++;
      if (sched_cycle_start) begin
        if (in_cycle && cycle_time + 1 != cycle_len) begin
          fail($sformatf("cycle start after %0d cycles, expected %0d", cycle_time + 1, cycle_len));
        end
        if (!in_cycle && start_sub_end_time >= 0 && now - start_sub_end_time != 128) begin
          fail($sformatf("first cycle start %0d cycles after SUB_END", now - start_sub_end_time));
        end
        in_cycle     = 1'b1;
        cycle_time   = 0;
        cycle_number++;
        if (int'(sched_cycle_count) != cycle_number) begin
          fail($sformatf("cycle count %0d, expected %0d", sched_cycle_count, cycle_number));
        end
        for (int device = 0; device < DEVICES; device++) begin
          model_count[device]   = 0;
          model_pending[device] = 1'b0;
          model_copied[device]  = 1'b0;
        end
        for (int track = 0; track < 5; track++) begin
          model_active[track] = model_joined[track] && !reset_before[track];
          model_joined[track] = 1'b0;
          join_loaded[track]  = 1'b0;
        end
        join_load_time = -1;
      end else if (in_cycle) begin
        cycle_time++;
      end
      check_cycle();
      check_join();
      check_copy_writes();
      drive_verdicts();
    end
  end

  // slot_sched counts a track in reset exactly as long as the track itself
  always @(posedge clk) begin
    reset_before <= track_in_reset;
  end

  // A copy reaches the expected image when its status word is written
  task automatic check_copy_writes();
    foreach (open_copies[index]) begin
      if (reset_before[open_copies[index].track] && open_copies[index].dropped_at < 0) begin
        open_copies[index].dropped_at = now;
      end
    end
    if (in_en && in_addr >= 9'd320) begin
      int  device;
      bit  found;
      int  position;
      device   = int'(in_addr) - 320;
      found    = 1'b0;
      position = -1;
      foreach (open_copies[index]) begin
        if (position < 0 && open_copies[index].device == device
            && (open_copies[index].dropped_at < 0 || now - open_copies[index].dropped_at <= 10)) begin
          position = index;
        end
      end
      if (position >= 0) begin
        found = 1'b1;
        open_copies.delete(position);
      end
      if (!found) begin
        fail($sformatf("status write of device %0d without an open copy", device));
      end else begin
        for (int word = 0; word < 8; word++) begin
          in_expected[device * 8 + word] = staged[device * 8 + word];
        end
        in_expected[320 + device] = staged[320 + device];
      end
    end
  endtask

  task automatic check_cycle();
    logic [4:0]      want_event;
    logic [4:0][1:0] want_code;
    int              subcycle;
    int              offset;
    int              slot;
    bit              last;
    expect_t         entry;

    want_event = '0;
    want_code  = '0;
    subcycle   = cycle_time / SUB_LEN;
    offset     = cycle_time % SUB_LEN;
    slot       = 0;
    last       = (subcycle == sub_count - 1);

    // Participation follows the reset value the design sampled
    for (int track = 0; track < 5; track++) begin
      if (reset_before[track]) begin
        model_active[track] = 1'b0;
        model_joined[track] = 1'b0;
        join_loaded[track]  = 1'b0;
        reset_seen[track]   = now;
        window_full[track]  = 1'b0;
        window_now[track]   = 1'b0;
        model_held[track]   = 8'h00;
        for (int slot = 0; slot < 8; slot++) begin
          model_count[track * 8 + slot]   = 0;
          model_pending[track * 8 + slot] = 1'b0;
          model_copied[track * 8 + slot]  = 1'b0;
        end
      end
    end

    // Start sequence: a refresh window for every track out of reset, one hop
    // load per refreshed track, then SUB_END and the close of every window
    if (!in_cycle) begin
      if (refresh_close != '0 && refresh_close != '1) begin
        fail($sformatf("refresh close %b at the start SUB_END, expected all five", refresh_close));
      end
      for (int track = 0; track < 5; track++) begin
        if (refresh_open[track]) begin
          if (reset_before[track] || !sched_running) begin
            fail($sformatf("track %0d start refresh window with its reset bit low for fewer than three cycles",
                           track));
          end
          window_full[track] = 1'b1;
          window_now[track]  = 1'b1;
        end
        if (refresh_close[track]) begin
          window_now[track] = 1'b0;
          for (int word = 0; word < 64; word++) begin
            refresh_source[track][word] = out_shadow[track * 64 + word];
          end
        end
        if (sch_event[track] && !refresh_close[track]) begin
          fail($sformatf("track %0d start SUB_END without the close of the refresh windows", track));
        end
        if (sch_event[track]) begin
          if (sch_code[track] != 2'd3 || reset_before[track]) begin
            fail($sformatf("track %0d unexpected event %0d before the first cycle", track, sch_code[track]));
          end else if (!join_loaded[track]) begin
            fail($sformatf("track %0d SUB_END before the first cycle without a hop load before it", track));
          end
          start_sub_end_time  = now;
          model_joined[track] = 1'b1;
          join_loaded[track]  = 1'b0;
          check_held(track, 0);
        end
        if (sch_hop_load[track]) begin
          if (reset_before[track]) begin
            fail($sformatf("track %0d start hop load with its reset bit low for fewer than three cycles", track));
          end else if (!window_now[track] || refresh_busy) begin
            fail($sformatf("track %0d start hop load before its records were refreshed", track));
          end else if (sch_hop_word[track] != table_shadow[track * 16 + 1][7:0]) begin
            fail($sformatf("track %0d start hop word %h", track, sch_hop_word[track]));
          end
          join_loaded[track] = !reset_before[track];
          model_held[track]  = sch_hop_word[track];
        end
        if (sch_ack_load[track] || copy_valid[track]) begin
          fail($sformatf("track %0d output outside a cycle", track));
        end
      end
      return;
    end

    // Expected events of this cycle position
    if (subcycle < sub_count) begin
      for (int track = 0; track < 5; track++) begin
        if (offset == 0 && model_active[track]) begin
          want_event[track] = 1'b1;
          want_code[track]  = 2'd0;
          model_retry_needed[track] = 1'b0;
        end
        if (offset == SUB_LEN - 128) begin
          if (model_active[track] || (last && join_loaded[track])) begin
            want_event[track] = 1'b1;
            want_code[track]  = 2'd3;
          end
        end
      end
      if (offset >= DL_LEN && offset < DL_LEN + 8 * SLOT_LEN) begin
        slot = (offset - DL_LEN) / SLOT_LEN;
        if ((offset - DL_LEN) % SLOT_LEN == 0) begin
          for (int track = 0; track < 5; track++) begin
            snapshot(track, slot, subcycle);
            if (slot_open[track][slot]) begin
              want_event[track] = 1'b1;
              want_code[track]  = 2'd1;
            end
          end
        end
        if ((offset - DL_LEN) % SLOT_LEN == SLOT_LEN - 1) begin
          for (int track = 0; track < 5; track++) begin
            if (slot_open[track][slot] && !reset_before[track]) begin
              want_event[track] = 1'b1;
              want_code[track]  = 2'd2;
              verdict_queue.push_back('{track, now + verdict_delay[track], slot});
              for (int word = 0; word < 8; word++) begin
                buffer_poke(track, ((subcycle & 1) ? 8'h80 : 8'h40) + slot * 8 + word,
                            frame_word(track, cycle_number, subcycle, slot, word));
              end
            end
            slot_open[track][slot] = 1'b0;
          end
        end
      end

      // Default load at the first UL_OPEN time
      for (int track = 0; track < 5; track++) begin
        if (offset == DL_LEN && model_active[track]) begin
          expect_load(now, track, snap_plain[track][0]);
        end
      end
      if (last && offset <= SUB_LEN - 129) begin
        observe_join_load();
      end
    end

    // Event comparison
    for (int track = 0; track < 5; track++) begin
      if (sch_event[track] != want_event[track]) begin
        fail($sformatf("track %0d event %0b, expected %0b (code %0d) at sub-cycle %0d offset %0d",
                       track, sch_event[track], want_event[track], want_code[track], subcycle, offset));
      end else if (want_event[track]) begin
        events_seen++;
        if (sch_code[track] != want_code[track]) begin
          fail($sformatf("track %0d code %0d, expected %0d", track, sch_code[track], want_code[track]));
        end
        if (sch_subcycle[track] != 3'(subcycle)) begin
          fail($sformatf("track %0d sub-cycle %0d, expected %0d", track, sch_subcycle[track], subcycle));
        end
        if ((want_code[track] == 2'd1 || want_code[track] == 2'd2) && sch_slot[track] != 3'(slot)) begin
          fail($sformatf("track %0d slot %0d, expected %0d", track, sch_slot[track], slot));
        end
        if (want_code[track] == 2'd3) begin
          check_held(track, subcycle);
          if (last) begin
            model_joined[track] = !reset_before[track];
          end
        end
      end
    end

    // A join hop load lies somewhere in the last sub-cycle before SUB_END, so a
    // track out of reset for all of it cannot have missed the load.
    if (last && offset == SUB_LEN - 128) begin
      for (int track = 0; track < 5; track++) begin
        if (!model_active[track] && join_load_time < 0 && reset_seen[track] < now - offset) begin
          fail($sformatf("track %0d out of reset for the whole last sub-cycle got no join hop load", track));
        end
        join_loaded[track] = 1'b0;
      end
    end

    // Refresh window strobes
    for (int track = 0; track < 5; track++) begin
      bit want_open;
      bit want_close;
      want_open  = (subcycle < sub_count) && offset == DL_LEN && (model_active[track] || !reset_before[track]);
      want_close = (subcycle < sub_count) && offset == SUB_LEN - 128;
      if (refresh_open[track] != want_open || refresh_close[track] != want_close) begin
        fail($sformatf("track %0d refresh strobes %0b%0b, expected %0b%0b",
                       track, refresh_open[track], refresh_close[track], want_open, want_close));
      end
      if (want_open) begin
        window_full[track] = 1'b1;
        window_now[track]  = 1'b1;
      end
      if (want_close) begin
        window_now[track] = 1'b0;
        for (int word = 0; word < 64; word++) begin
          refresh_source[track][word] = out_shadow[track * 64 + word];
        end
      end
      if (offset == 0 && subcycle < sub_count && model_active[track]) begin
        if (!window_full[track]) begin
          fail($sformatf("track %0d DL_START of sub-cycle %0d without a refresh window since it joined",
                         track, subcycle));
        end else begin
          check_downlink(track);
        end
      end
    end

    // Hop, ACK and copy outputs
    for (int track = 0; track < 5; track++) begin
      entry = '{default: 0};
      if (expected.exists(now)) begin
        entry = expected[now][track];
      end
      if (sch_hop_load[track] != entry.hop_load) begin
        fail($sformatf("track %0d hop load %0b, expected %0b", track, sch_hop_load[track], entry.hop_load));
      end else if (entry.hop_load && sch_hop_word[track] != entry.hop_word) begin
        fail($sformatf("track %0d hop word %h, expected %h", track, sch_hop_word[track], entry.hop_word));
      end
      if (sch_ack_load[track] != entry.ack_load) begin
        fail($sformatf("track %0d ACK load %0b, expected %0b", track, sch_ack_load[track], entry.ack_load));
      end else if (entry.ack_load) begin
        if (sch_ack[track] != entry.ack || sch_ack_slot[track] != 3'(entry.ack_slot)) begin
          fail($sformatf("track %0d ACK %0b slot %0d, expected %0b slot %0d", track, sch_ack[track],
                         sch_ack_slot[track], entry.ack, entry.ack_slot));
        end
      end
      if (copy_valid[track] != entry.copy) begin
        fail($sformatf("track %0d copy request %0b, expected %0b", track, copy_valid[track], entry.copy));
      end else if (entry.copy) begin
        copies_seen++;
        if (copy_device[track] != 6'(entry.copy_device) || copy_slot[track] != 3'(entry.copy_slot)
            || copy_parity[track] != 1'(entry.copy_parity) || copy_retries[track] != 3'(entry.copy_retries)) begin
          fail($sformatf("track %0d copy device %0d slot %0d parity %0d retries %0d, expected %0d %0d %0d %0d",
                         track, copy_device[track], copy_slot[track], copy_parity[track], copy_retries[track],
                         entry.copy_device, entry.copy_slot, entry.copy_parity, entry.copy_retries));
        end
      end
    end
    expected.delete(now);

    if (subcycle >= sub_count && (|sch_event || |sch_hop_load)) begin
      fail("track strobe in the cycle tail");
    end
  endtask

  // Join hop load: one time for every track that does not take part
  function automatic void observe_join_load();
    logic [4:0] loaded;
    loaded = '0;
    for (int track = 0; track < 5; track++) begin
      if (!model_active[track] && sch_hop_load[track]
          && !(expected.exists(now) && expected[now][track].hop_load)) begin
        loaded[track] = 1'b1;
      end
    end
    if (loaded == '0) begin
      return;
    end

    if (join_load_time >= 0) begin
      fail($sformatf("second join hop load, %0d cycles after the first", now - join_load_time));
    end
    join_load_time = now;
    for (int track = 0; track < 5; track++) begin
      if (!model_active[track]) begin
        if (loaded[track] && reset_before[track]) begin
          fail($sformatf("join hop load to track %0d with its reset bit low for fewer than three cycles", track));
        end else if (loaded[track] && !window_now[track]) begin
          fail($sformatf("join hop load to track %0d without a refresh window in this sub-cycle", track));
        end else if (!loaded[track] && !reset_before[track] && window_now[track]) begin
          fail($sformatf("track %0d missed the join hop load with its records refreshed", track));
        end
        if (loaded[track]) begin
          expect_load(now, track, table_shadow[track * 16 + 1][7:0]);
          join_loaded[track] = !reset_before[track];
        end
      end
    end
  endfunction

  // Held word at SUB_END
  int issue_track;
  int issue_subcycle;

  function automatic void check_held(input int track, input int subcycle);
    logic [7:0] want;
    want = model_held[track];
    if (in_cycle && track == issue_track && subcycle == issue_subcycle && cycle_number == 1) begin
      want = table_shadow[track * 16 + (subcycle + 1) * 2][7:0];
      if (bad_input) begin
        want = table_shadow[track * 16 + (subcycle + 1) * 2 + 1][7:0];
      end
      issue_case_checked = 1'b1;
      $display("check: track %0d sub-cycle %0d held hop word %h, retry variant %h", track, subcycle,
               held_hop[track], want);
    end
    if (held_hop[track] != want) begin
      fail($sformatf("track %0d held hop word %h at SUB_END of sub-cycle %0d, expected %h", track,
                     held_hop[track], subcycle, want));
    end
  endfunction

  function automatic void check_downlink(input int track);
    for (int slot = 0; slot < 8; slot++) begin
      for (int word = 0; word < 8; word++) begin
        logic [31:0] got;
        got = buffer_peek(track, slot * 8 + word);
        if (got != refresh_source[track][slot * 8 + word]) begin
          fail($sformatf("track %0d downlink slot %0d word %0d is %h, expected %h", track, slot, word, got,
                         refresh_source[track][slot * 8 + word]));
          return;
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Join monitor
  // ------------------------------------------------------------------------

  // Times are values of now, one per rising edge
  int         join_track;
  int         join_reference;
  int         join_fall;
  int         join_sub_end;
  int         join_open;
  int         join_load_edge;
  bit         join_hop_taken;
  int         join_ready_cycle;
  logic [7:0] join_ready_word;
  int         join_cycle;

  function automatic void check_join();
    int track;
    track = join_track;
    if (track < 0) begin
      return;
    end

    // First rising edge that samples the bit low
    if (reset_delayed[1][track] && !reset_delayed[0][track]) begin
      join_fall        = now;
      join_hop_taken   = 1'b0;
      join_ready_cycle = -1;
      join_cycle       = -1;
    end

    // Refresh window of the last sub-cycle, from a track that runs on
    if (refresh_open[join_reference] && in_cycle && cycle_time / SUB_LEN == sub_count - 1) begin
      join_open = now;
    end

    // Last SUB_END of the cycle at slot_sched, from a track that runs on
    if (sch_event[join_reference] && sch_code[join_reference] == 2'd3
        && sch_subcycle[join_reference] == 3'(sub_count - 1)) begin
      join_sub_end   = now;
      join_load_edge = join_load_time;
    end

    // What the track took at its port
    if (hop_taken[track]) begin
      join_hop_taken = 1'b1;
    end
    if (event_taken[track] && event_code[track] == 2'd3 && join_hop_taken) begin
      join_ready_cycle = cycle_number;
      join_ready_word  = held_hop[track];
    end

    // First DL_START after the release
    if (sch_event[track] && sch_code[track] == 2'd0 && join_cycle < 0) begin
      join_cycle = cycle_number;
      if (join_ready_cycle != cycle_number - 1) begin
        fail($sformatf("offset %0d: track %0d got DL_START without a hop load and SUB_END taken before it",
                       join_fall - join_sub_end, track));
      end else if (join_ready_word != table_shadow[track * 16 + 1][7:0]) begin
        fail($sformatf("offset %0d: track %0d held hop word %h at its first DL_START, expected %h",
                       join_fall - join_sub_end, track, join_ready_word, table_shadow[track * 16 + 1][7:0]));
      end
    end
  endfunction

  task automatic drive_verdicts();
    verdict_t remaining [$];
    sch_verdict_valid = '0;
    remaining = {};
    foreach (verdict_queue[index]) begin
      if (verdict_queue[index].due != now) begin
        remaining.push_back(verdict_queue[index]);
      end else begin
        int track;
        int slot;
        int code;
        int subcycle;
        track    = verdict_queue[index].track;
        slot     = verdict_queue[index].slot;
        subcycle = cycle_time / SUB_LEN;
        code     = pick_verdict(track, subcycle, slot);
        sch_verdict_valid[track] = 1'b1;
        sch_verdict[track]       = 2'(code);
        sch_verdict_slot[track]  = 3'(slot);
        verdicts_seen++;
        if (model_active[track] && !reset_before[track] && !cfg_track_reset[track]) begin
          model_verdict(track, slot, subcycle, code, now + 2);
        end
      end
    end
    verdict_queue = remaining;
  endtask

  // ------------------------------------------------------------------------
  // Helpers for scenarios
  // ------------------------------------------------------------------------

  task automatic wait_position(input int cycle, input int subcycle, input int offset);
    while (!(in_cycle && cycle_number == cycle && cycle_time == subcycle * SUB_LEN + offset)) begin
      @(negedge clk);
    end
  endtask

  task automatic load_tables(input bit permuted);
    for (int track = 0; track < 5; track++) begin
      for (int subcycle = 0; subcycle < 8; subcycle++) begin
        for (int variant = 0; variant < 2; variant++) begin
          host_write(0, track * 16 + subcycle * 2 + variant, {24'd0, hop_value(track, subcycle, variant)});
        end
      end
      for (int slot = 0; slot < 8; slot++) begin
        int device;
        device = permuted ? 39 - (track * 8 + slot) : track * 8 + slot;
        host_write(0, 8'h80 + track * 8 + slot, 32'h100 | device);
      end
    end
    for (int address = 0; address < 320; address++) begin
      host_write(2, address, 32'h0B000000 | address);
    end
    for (int address = 0; address < 512; address++) begin
      host_write(1, address, 32'd0);
      in_expected[address] = 32'd0;
    end
  endtask

  task automatic set_timing(input int subcycles, input int cycle_length, input int limit);
    sub_count       = subcycles;
    cycle_len       = cycle_length;
    retry_limit     = limit;
    cfg_sub_count   = 4'(subcycles);
    cfg_cycle_len   = 20'(cycle_length);
    cfg_retry_limit = 3'(limit);
    cfg_sub_len     = 20'(SUB_LEN);
    cfg_dl_len      = 16'(DL_LEN);
    cfg_slot_len    = 16'(SLOT_LEN);
  endtask

  task automatic stop_and_compare();
    logic [31:0] data [8];
    cfg_run = 1'b0;
    while (sched_running) begin
      @(negedge clk);
    end
    in_cycle       = 1'b0;
    join_load_time = -1;
    for (int track = 0; track < 5; track++) begin
      join_loaded[track] = 1'b0;
    end
    repeat (2000) @(negedge clk);
    if (in_req || out_req || |buf_req) begin
      fail("pd_mover still busy after the run stopped");
    end
    foreach (open_copies[index]) begin
      if (open_copies[index].dropped_at < 0) begin
        fail($sformatf("copy of device %0d never written", open_copies[index].device));
      end
    end
    for (int record = 0; record < 45; record++) begin
      host_read_burst(1, record * 8, data);
      for (int word = 0; word < 8; word++) begin
        if (data[word] != in_expected[record * 8 + word]) begin
          fail($sformatf("input image word %h is %h, expected %h", record * 8 + word, data[word],
                         in_expected[record * 8 + word]));
        end
      end
    end
  endtask

  // Host table traffic: eight-word locked reads at random times
  bit hammer;

  task automatic table_hammer();
    logic [31:0] data [8];
    while (hammer) begin
      repeat ($urandom_range(5, 60)) @(negedge clk);
      if (hammer) begin
        host_read_burst(0, $urandom_range(0, 160), data);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------------------

  // Retry rules, with the case of slot 1 bad and the later slots good
  task automatic test_retry();
    set_timing(3, 3 * SUB_LEN + 300, 2);
    for (int track = 0; track < 5; track++) begin
      verdict_delay[track] = 1;
    end
    issue_track    = 0;
    issue_subcycle = 0;
    script[0][0][1] = 1;
    script[0][1][1] = 2;
    script[0][2][1] = 1;
    script[1][0][7] = 2;
    script[1][1][7] = 0;
    for (int slot = 0; slot < 8; slot++) begin
      script[3][0][slot] = 2;
    end
    script[3][1][2] = 1;
    script[2][2][0] = 1;
    load_tables(1'b0);
    host_write(0, 8'h80 + 4 * 8 + 3, 32'h000 | (4 * 8 + 3));
    host_write(0, 8'h80 + 4 * 8 + 4, 32'h000 | (4 * 8 + 4));
    cfg_tables_valid = 1'b1;
    cfg_run          = 1'b1;
    wait_position(1, 2, 100);
    cfg_retry_limit = 3'd0;
    wait_position(2, 0, 1);
    retry_limit = 0;
    for (int slot = 0; slot < 8; slot++) begin
      script[3][0][slot] = 1;
    end
    wait_position(3, 0, 5);
    stop_and_compare();
    if (!issue_case_checked) begin
      fail("slot 1 bad case was not reached");
    end
  endtask

  // Device and hop entries rewritten while a verdict is pending
  task automatic test_rewrite();
    set_timing(3, 3 * SUB_LEN + 300, 2);
    for (int track = 0; track < 5; track++) begin
      verdict_delay[track] = 3;
    end
    issue_track = -1;
    script[1][0][2] = 0;
    script[3][0][4] = 1;
    script[2][0][6] = 1;
    load_tables(1'b1);
    cfg_tables_valid = 1'b1;
    cfg_run          = 1'b1;
    wait_position(1, 0, DL_LEN + 2 * SLOT_LEN + 20);
    host_write(0, 8'h80 + 1 * 8 + 2, 32'h100 | 33);
    wait_position(1, 0, DL_LEN + 4 * SLOT_LEN + 20);
    host_write(0, 8'h80 + 3 * 8 + 4, 32'h100 | 38);
    wait_position(1, 0, DL_LEN + 6 * SLOT_LEN + 20);
    host_write(0, 2 * 16 + 2, 32'h000000EE);
    wait_position(2, 0, 5);
    stop_and_compare();

    // The good verdict pending during the rewrite went to the old device
    begin
      logic [31:0] data [8];
      host_read_burst(1, 29 * 8, data);
      $display("check: device 29 record word 0 %h, track 1 slot 2 frame %h", data[0],
               frame_word(1, 1, 0, 2, 0));
      if (data[0] != frame_word(1, 1, 0, 2, 0)) begin
        fail("verdict pending during the rewrite did not use the old device entry");
      end
    end
  endtask

  // Track resets during pd_mover transfers and around the cycle start
  task automatic test_reset();
    int wait_cycles;
    set_timing(3, 3 * SUB_LEN + 300, 2);
    for (int track = 0; track < 5; track++) begin
      verdict_delay[track] = 1 + track;
    end
    issue_track = -1;
    random_verdicts = 1'b1;
    load_tables(1'b0);
    cfg_tables_valid = 1'b1;
    cfg_run          = 1'b1;

    // Track 2 into reset while pd_mover reads its uplink frame
    wait_position(1, 0, DL_LEN);
    wait_cycles = 0;
    while (!(buf_req[2] && !buf_write[2] && buf_addr[2][2:0] == 3'd3) && wait_cycles < 20000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles >= 20000) begin
      fail("no copy from track 2 seen");
    end
    cfg_track_reset[2] = 1'b1;
    $display("check: track 2 reset during the copy of device %0d", u_mover.device_q);
    repeat (3) @(negedge clk);
    if (in_req && u_mover.track_q == 3'd2) begin
      fail("input image still requested for the reset track");
    end

    // Track 4 into reset during an output image read of its refresh
    wait_cycles = 0;
    while (!(out_en && u_mover.track_q == 3'd4) && wait_cycles < 20000) begin
      @(negedge clk);
      wait_cycles++;
    end
    cfg_track_reset[4] = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (out_req) begin
      fail("output image still requested after the track reset");
    end

    // Track 2 leaves reset mid-cycle and joins the next cycle
    wait_position(1, 1, 1000);
    cfg_track_reset[2] = 1'b0;

    // Track 4 leaves reset between the last SUB_END and the cycle start, so it joins one cycle later
    wait_position(2, 2, SUB_LEN - 20);
    cfg_track_reset[4] = 1'b0;
    wait_position(3, 0, 0);
    if (model_active[4] || !model_active[2]) begin
      fail("participation after reset is wrong");
    end
    wait_position(4, 0, 5);
    if (!model_active[4]) begin
      fail("track 4 did not rejoin");
    end
    wait_position(4, 1, 5);
    stop_and_compare();
  endtask

  // Random verdicts, random verdict delays, host table traffic and image updates
  task automatic test_random();
    set_timing(4, 4 * SUB_LEN + 500, 2);
    for (int track = 0; track < 5; track++) begin
      verdict_delay[track] = $urandom_range(1, 6);
      ack_delay[track]     = 3'($urandom_range(0, 4));
    end
    issue_track = -1;
    random_verdicts = 1'b1;
    load_tables(1'b1);
    cfg_tables_valid = 1'b1;
    cfg_run          = 1'b1;
    hammer = 1'b1;
    fork
      table_hammer();
    join_none
    for (int cycle = 1; cycle <= 3; cycle++) begin
      wait_position(cycle, 1, SUB_LEN - 100);
      for (int record = 0; record < 40; record += 7) begin
        host_write(2, record * 8 + cycle, 32'hA0000000 | (cycle << 16) | record);
      end
    end
    wait_position(4, 0, 5);
    hammer = 1'b0;
    stop_and_compare();
  endtask

  // Track released at each offset around the last SUB_END of a cycle
  task automatic test_join();
    int round_cycle;
    int dropped_before;
    int release_edge;
    int offset;
    int load_offset;
    int companion;
    int joined_next;
    int joined_later;
    bit late;
    set_timing(2, 2 * SUB_LEN + 300, 2);
    for (int track = 0; track < 5; track++) begin
      verdict_delay[track] = 1;
    end
    issue_track    = -1;
    join_track     = 2;
    join_reference = 0;
    companion      = 4;
    joined_next    = 0;
    joined_later   = 0;
    load_offset    = 0;
    load_tables(1'b0);
    cfg_tables_valid = 1'b1;
    cfg_run          = 1'b1;
    round_cycle      = 1;

    for (int step = -6; step <= 6; step++) begin
      // Reset from a quiet time for more than one whole cycle
      wait_position(round_cycle, 0, DL_LEN / 2);
      cfg_track_reset[join_track] = 1'b1;
      cfg_track_reset[companion]  = 1'b1;
      dropped_before = dropped[join_track];

      // The companion is out of reset for the whole last sub-cycle, so it
      // takes the join hop load and shows its time in every round.
      wait_position(round_cycle + 1, 0, DL_LEN / 2);
      cfg_track_reset[companion] = 1'b0;

      // Release near the refresh window of the next cycle's last sub-cycle,
      // which decides the join. Step 1 ns past each falling edge so that the
      // checker has counted it and now is current.
      wait_position(round_cycle + 1, sub_count - 1, DL_LEN - 20);
      #1;
      release_edge = now + ((sub_count - 1) * SUB_LEN + DL_LEN - cycle_time) + step;
      while (now < release_edge - 1) begin
        @(negedge clk);
        #1;
      end
      cfg_track_reset[join_track] = 1'b0;

      wait_position(round_cycle + 2, 0, 5);
      offset = join_fall - join_open;
      late   = (join_cycle < 0);
      if (late) begin
        wait_position(round_cycle + 3, 0, 5);
      end
      if (join_load_edge < 0) begin
        fail($sformatf("offset %0d: no join hop load seen before the last SUB_END", offset));
      end else begin
        load_offset = join_load_edge - join_sub_end;
      end
      $display("check: bit low from the refresh window %0d, join hop load at %0d from SUB_END, track %0d took part from cycle %0d %s",
               offset, load_offset, join_track, late ? 2 : 1, "after the release");
      if (offset != step) begin
        fail($sformatf("release landed at offset %0d, expected %0d", offset, step));
      end

      if (dropped[join_track] != dropped_before) begin
        fail($sformatf("offset %0d: %0d strobes reached track %0d in reset", offset,
                       dropped[join_track] - dropped_before, join_track));
      end
      if (join_cycle < 0) begin
        fail($sformatf("offset %0d: track %0d left out of the cycle after next", offset, join_track));
      end

      // Joining needs the bit low at the refresh window's open edge and the two before it
      if (late != (offset > -2)) begin
        fail($sformatf("offset %0d: track %0d took part from the wrong cycle", offset, join_track));
      end
      if (late) begin
        joined_later++;
      end else begin
        joined_next++;
      end
      round_cycle = late ? round_cycle + 3 : round_cycle + 2;
    end

    if (joined_next == 0 || joined_later == 0) begin
      fail($sformatf("releases did not straddle the refresh window: %0d joined the next cycle, %0d later",
                     joined_next, joined_later));
    end
    join_track = -1;
    stop_and_compare();
  endtask

  // Timing registers that break the rules give an overrun pulse
  task automatic test_overrun();
    int starts;
    set_timing(3, 2 * SUB_LEN, 2);
    for (int track = 0; track < 5; track++) begin
      verdict_delay[track] = 1;
    end
    issue_track = -1;
    load_tables(1'b0);
    cfg_tables_valid = 1'b1;
    cfg_run          = 1'b1;
    cycle_len        = 3 * SUB_LEN;
    wait_position(2, 0, 10);
    if (overruns_seen != 1) begin
      fail($sformatf("%0d overrun pulses after a long cycle, expected 1", overruns_seen));
    end
    stop_and_compare();

    // Slots that run past SUB_END: events come late and in order, and the run goes on
    checking   = 1'b0;
    cfg_dl_len = 16'(SUB_LEN);
    cfg_run    = 1'b1;
    starts     = 0;
    while (starts < 3) begin
      @(negedge clk);
      if (sched_cycle_start) begin
        starts++;
      end
    end
    if (overruns_seen < 3) begin
      fail($sformatf("%0d overrun pulses with slots past SUB_END, expected at least 3", overruns_seen));
    end
    cfg_run = 1'b0;
    while (sched_running) begin
      @(negedge clk);
    end
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------

  initial begin
    errors             = 0;
    now                = 0;
    cycle_time         = 0;
    cycle_number       = 0;
    in_cycle           = 1'b0;
    start_sub_end_time = -1;
    issue_track        = -1;
    issue_subcycle     = -1;
    join_track         = -1;
    join_load_time     = -1;
    hammer             = 1'b0;
    checking           = 1'b1;
    random_verdicts    = 1'b0;
    rst_n              = 1'b0;
    cfg_run            = 1'b0;
    cfg_tables_valid   = 1'b0;
    cfg_track_reset    = '0;
    reset_before       = '0;
    reset_delayed[0]   = '0;
    reset_delayed[1]   = '0;
    sch_verdict_valid  = '0;
    sch_verdict        = '0;
    sch_verdict_slot   = '0;
    for (int port = 0; port < 3; port++) begin
      host_req[port]   = 1'b0;
      host_en[port]    = 1'b0;
      host_we[port]    = 1'b0;
      host_addr[port]  = '0;
      host_wdata[port] = '0;
    end
    for (int track = 0; track < 5; track++) begin
      model_active[track] = 1'b0;
      model_joined[track] = 1'b0;
      join_loaded[track]  = 1'b0;
      reset_seen[track]   = -1;
      model_held[track]   = 8'h00;
      ack_delay[track]    = 3'd1;
      for (int subcycle = 0; subcycle < 8; subcycle++) begin
        for (int slot = 0; slot < 8; slot++) begin
          script[track][subcycle][slot] = 0;
        end
      end
    end
    set_timing(3, 3 * SUB_LEN + 300, 2);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "retry";
    end
    bad_input = $test$plusargs("bad_input");

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    fork
      begin
        case (test_name)
          "retry":   test_retry();
          "rewrite": test_rewrite();
          "reset":   test_reset();
          "random":  test_random();
          "overrun": test_overrun();
          "join":    test_join();
          default:   fail({"unknown test ", test_name});
        endcase
      end
      begin
        repeat (WATCHDOG) @(negedge clk);
        fail("watchdog");
      end
    join_any

    $display("test %s: %0d events, %0d verdicts, %0d copies, %0d overruns", test_name, events_seen,
             verdicts_seen, copies_seen, overruns_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
