// ==========================================================================
// scoreboard.sv: expected chip state and checks of observed traffic
// ==========================================================================

package scoreboard;

  import air_pkg::*;

  // ========================================================================
  // Codes
  // ========================================================================

  localparam int TRACKS  = 5;
  localparam int SLOTS   = 8;
  localparam int DEVICES = 40;

  localparam int VERDICT_NONE    = 0;
  localparam int VERDICT_GOOD    = 1;
  localparam int VERDICT_BAD     = 2;
  localparam int VERDICT_NOFRAME = 3;

  localparam int SEND_OK       = 0;
  localparam int SEND_BAD      = 1;
  localparam int SEND_LOST     = 2;
  localparam int SEND_MARGINAL = 3;
  localparam int SEND_OVERLOAD = 4;
  localparam int SEND_EARLY    = 5;

  localparam int IMAGE_IN     = 0;
  localparam int IMAGE_STATUS = 1;
  localparam int IMAGE_OUT    = 2;

  localparam logic [7:0] CMD_WRITE_REG   = 8'h01;
  localparam logic [7:0] CMD_READ_REG    = 8'h02;
  localparam logic [7:0] CMD_WRITE_TABLE = 8'h03;
  localparam logic [7:0] CMD_READ_TABLE  = 8'h04;
  localparam logic [7:0] CMD_WRITE_OUT   = 8'h05;
  localparam logic [7:0] CMD_READ_OUT    = 8'h06;
  localparam logic [7:0] CMD_READ_IN     = 8'h07;

  localparam int STATUS_OK       = 0;
  localparam int STATUS_BAD_CRC  = 1;
  localparam int STATUS_TIMEOUT  = 2;
  localparam int STATUS_BAD_CMD  = 3;
  localparam int STATUS_BUSY     = 4;
  localparam int STATUS_BAD_ADDR = 5;
  localparam int STATUS_REFUSED  = 6;
  localparam int STATUS_LOST     = -1;

  localparam int TRACK_ACTIVE   = 0;
  localparam int TRACK_IN_RESET = 1;
  localparam int TRACK_REJOIN   = 2;

  // A copy may take one SLOT_LEN after UL_CLOSE; these cycles are added
  localparam longint COPY_MARGIN = 16;

  // ========================================================================
  // Time and result counters
  // ========================================================================

  longint now;
  longint sclk_count;
  int     errors;
  int     checks;
  int     frames_good_sent;
  int     frames_good_acked;
  int     frames_good_copied;
  int     frames_marginal;
  int     frames_marginal_good;
  int     downlinks_checked;
  int     hop_words_checked;
  int     records_checked;
  string  test_name;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR @%0d [%s] %s", now, test_name, message);
    if (errors > 40) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // Bench processes wait for each other's handshakes on this one counter,
  // which the testbench advances whenever a handshake variable changes.
  // One shared event control costs the simulator far less than one per wait.
  int bench_step;

  function automatic void note(string message);
    $display("BENCH NOTE @%0d [%s] %s", now, test_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // ========================================================================
  // Air, device plans and pin conditions
  // ========================================================================

  bit         air_active [TRACKS];
  int         air_start_tick [TRACKS];
  logic [7:0] air_channel [TRACKS];
  int         air_carrier [TRACKS];
  real        air_noise [TRACKS];

  // Interfering carrier during the frame: peak, offset from the wanted
  // channel and start phase
  int         air_tone [TRACKS];
  real        air_tone_hz [TRACKS];
  real        air_tone_phase [TRACKS];

  bit device_present [TRACKS][SLOTS];
  int send_plan [int];
  bit radio_abort [TRACKS];
  bit hold_low [TRACKS];
  bit in_chip_reset;
  bit in_test_mode;
  int run_epoch;

  real    clk_period;
  realtime sclk_rise_time;

  function automatic int plan_key(int cycle, int k, int track, int slot);
    return ((cycle * 8 + k) * 8 + track) * 8 + slot;
  endfunction

  function automatic void plan_send(int cycle, int k, int track, int slot, int kind);
    send_plan[plan_key(cycle, k, track, slot)] = kind;
  endfunction

  function automatic int planned_send(int k, int track, int slot);
    int key;
    key = plan_key(cycle_number, k, track, slot);
    if (send_plan.exists(key)) begin
      return send_plan[key];
    end
    return SEND_OK;
  endfunction

  // Phase (0 to 4) of the first clk edge at or after a time, counted from
  // the clk edge at which sclk rises
  function automatic int phase_after(realtime at);
    longint edges;
    edges = longint'($ceil((at - sclk_rise_time) / clk_period - 0.001));
    return int'(edges % 5);
  endfunction

  // ========================================================================
  // Register shadow
  // ========================================================================

  int written_cycle_len;
  int written_sub_len;
  int written_sub_count;
  int written_dl_len;
  int written_slot_len;
  int written_retry_limit;
  int written_pd_words;
  int written_sync_threshold;

  int cycle_len;
  int sub_len;
  int sub_count;
  int dl_len;
  int slot_len;
  int retry_limit;
  int pd_words;

  logic [7:0] hop_table    [TRACKS][8][2];
  logic [8:0] device_table [TRACKS][SLOTS];

  function automatic void reset_registers();
    written_cycle_len   = 587500;
    written_sub_len     = 195833;
    written_sub_count   = 3;
    written_dl_len      = 40000;
    written_slot_len    = 16000;
    written_retry_limit = 2;
    written_pd_words    = 1;
    written_sync_threshold = 2;
  endfunction

  // SUB_COUNT 0 is taken as 1 and values above 8 as 8
  function automatic void latch_timing();
    cycle_len   = written_cycle_len;
    sub_len     = written_sub_len;
    sub_count   = (written_sub_count == 0) ? 1 : ((written_sub_count > 8) ? 8 : written_sub_count);
    dl_len      = written_dl_len;
    slot_len    = written_slot_len;
    retry_limit = written_retry_limit;
    pd_words    = written_pd_words;
  endfunction

  function automatic void register_written(int address, logic [31:0] value);
    case (address)
      'h08: written_cycle_len   = int'(value[19:0]);
      'h09: written_sub_len     = int'(value[19:0]);
      'h0A: written_sub_count   = int'(value[3:0]);
      'h0B: written_dl_len      = int'(value[19:0]);
      'h0C: written_slot_len    = int'(value[15:0]);
      'h0D: written_retry_limit = int'(value[2:0]);
      'h0E: written_pd_words    = int'(value[3:0]);
      'h0F: written_sync_threshold = int'(value[2:0]);
      'h05: begin
        for (int t = 0; t < TRACKS; t++) begin
          if (value[t]) begin
            ack_fresh[t] = 1;
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void table_written(int address, logic [31:0] value);
    if (address < 'h80) begin
      hop_table[address / 16][(address % 16) / 2][address % 2] = value[7:0];
    end else if (address < 'h80 + TRACKS * SLOTS) begin
      device_table[(address - 'h80) / 8][(address - 'h80) % 8] = value[8:0];
    end
  endfunction

  function automatic logic [31:0] table_word(int address);
    if (address < 'h80) begin
      return {24'h0, hop_table[address / 16][(address % 16) / 2][address % 2]};
    end
    return {23'h0, device_table[(address - 'h80) / 8][(address - 'h80) % 8]};
  endfunction

  // ========================================================================
  // Image versions
  // ========================================================================

  // A version holds from its earliest to its latest appearance time on; an
  // optional one (a copy that a track reset may have dropped) does not
  // retire the version before it. Each device keeps its last few versions
  // in plain arrays, oldest first.
  localparam int HISTORY = 12;

  logic [31:0] version_words    [3][DEVICES][HISTORY][8];
  longint      version_earliest [3][DEVICES][HISTORY];
  longint      version_latest   [3][DEVICES][HISTORY];
  bit          version_known    [3][DEVICES][HISTORY];
  bit          version_optional [3][DEVICES][HISTORY];
  int          version_track    [3][DEVICES][HISTORY];
  int          version_count    [3][DEVICES];

  function automatic void forget_image(int image);
    for (int d = 0; d < DEVICES; d++) begin
      version_count[image][d] = 1;
      version_known[image][d][0] = 0;
      version_optional[image][d][0] = 0;
      version_earliest[image][d][0] = 0;
      version_latest[image][d][0] = now;
      version_track[image][d][0] = -1;
    end
  endfunction

  // MBIST leaves 0x55555555 at even and 0xAAAAAAAA at odd addresses
  function automatic void checkerboard_image(int image);
    for (int d = 0; d < DEVICES; d++) begin
      version_count[image][d] = 1;
      version_known[image][d][0] = 1;
      version_optional[image][d][0] = 0;
      version_earliest[image][d][0] = 0;
      version_latest[image][d][0] = now;
      version_track[image][d][0] = -1;
      for (int w = 0; w < 8; w++) begin
        if (image == IMAGE_STATUS) begin
          version_words[image][d][0][w] = (d % 2 == 0) ? 32'h55555555 : 32'hAAAAAAAA;
        end else begin
          version_words[image][d][0][w] = (w % 2 == 0) ? 32'h55555555 : 32'hAAAAAAAA;
        end
      end
    end
  endfunction

  function automatic void add_version(int image, int device, logic [31:0] words [8],
                                      longint earliest, longint latest, bit optional,
                                      int track);
    int last;
    if (version_count[image][device] == HISTORY) begin
      for (int i = 1; i < HISTORY; i++) begin
        version_words[image][device][i - 1] = version_words[image][device][i];
        version_earliest[image][device][i - 1] = version_earliest[image][device][i];
        version_latest[image][device][i - 1] = version_latest[image][device][i];
        version_known[image][device][i - 1] = version_known[image][device][i];
        version_optional[image][device][i - 1] = version_optional[image][device][i];
        version_track[image][device][i - 1] = version_track[image][device][i];
      end
      version_count[image][device]--;
    end
    last = version_count[image][device];
    version_words[image][device][last] = words;
    version_earliest[image][device][last] = earliest;
    version_latest[image][device][last] = latest;
    version_known[image][device][last] = 1;
    version_optional[image][device][last] = optional;
    version_track[image][device][last] = track;
    version_count[image][device]++;
  endfunction

  // Marks copies that a track reset may end as optional
  function automatic void copies_may_drop(int track);
    for (int d = 0; d < DEVICES; d++) begin
      for (int image = IMAGE_IN; image <= IMAGE_STATUS; image++) begin
        int last;
        last = version_count[image][d] - 1;
        if (version_latest[image][d][last] > now && version_track[image][d][last] == track) begin
          version_optional[image][d][last] = 1;
        end
      end
    end
  endfunction

  // Words 0 to count - 1 must match one version that may be current in [a, b]
  function automatic bit version_match(int image, int device, logic [31:0] words [8],
                                       int count, longint a, longint b, output int index);
    int size;
    size = version_count[image][device];
    index = -1;
    for (int i = size - 1; i >= 0; i--) begin
      bit retired;
      bit same;
      retired = 0;
      for (int j = i + 1; j < size; j++) begin
        if (!version_optional[image][device][j] && version_latest[image][device][j] < a) begin
          retired = 1;
        end
      end
      if (version_earliest[image][device][i] <= b && !retired) begin
        same = 1;
        if (version_known[image][device][i]) begin
          for (int w = 0; w < count; w++) begin
            if (version_words[image][device][i][w] !== words[w]) begin
              same = 0;
            end
          end
        end
        if (same) begin
          index = i;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic string words_text(logic [31:0] words [8], int count);
    string text;
    text = "";
    for (int w = 0; w < count; w++) begin
      text = {text, $sformatf(" %08h", words[w])};
    end
    return text;
  endfunction

  function automatic string expected_text(int image, int device, int count);
    string text;
    text = "";
    for (int i = 0; i < version_count[image][device]; i++) begin
      if (version_known[image][device][i]) begin
        text = {text, $sformatf(" {%0d..%0d%s:%s}", version_earliest[image][device][i],
                version_latest[image][device][i],
                version_optional[image][device][i] ? " optional" : "",
                words_text(version_words[image][device][i], count))};
      end else begin
        text = {text, " {unknown}"};
      end
    end
    return text;
  endfunction

  function automatic void check_image(int image, int device, logic [31:0] words [8],
                                      int count, longint a, longint b, string what);
    int index;
    checks++;
    records_checked++;
    if (!version_match(image, device, words, count, a, b, index)) begin
      fail($sformatf("%s of device %0d read in %0d..%0d:%s, expected one of%s", what, device,
                     a, b, words_text(words, count), expected_text(image, device, count)));
    end
  endfunction

  // ========================================================================
  // Cycle and sub-cycle state
  // ========================================================================

  bit     run_active;
  int     cycle_number;
  int     cycle_uid;
  int     subcycle;
  int     sub_serial;
  longint cycle_start;
  longint sub_start;
  longint previous_sub_start;
  longint previous_sub_len;
  longint last_sub_end;
  longint last_sync;
  bit     subcycle_closed;

  int     track_mode [TRACKS];
  longint release_time [TRACKS];
  bit     taking_part [TRACKS];
  bit     took_part [TRACKS];
  bit     hop_known [TRACKS];

  bit         ack_fresh [TRACKS];
  bit         open_now [TRACKS][SLOTS];
  int         verdict_now [TRACKS][SLOTS];
  bit         marginal_now [TRACKS][SLOTS];
  int         device_now [TRACKS][SLOTS];
  bit         open_before [TRACKS][SLOTS];
  int         verdict_before [TRACKS][SLOTS];
  bit         records_valid [TRACKS];

  // The first downlink after a run start or a join carries the records
  // current from that start or the track's release on
  longint     refresh_from [TRACKS];
  bit         join_heard [TRACKS];
  int         first_records [TRACKS];

  int         retry_count [DEVICES];
  bit         retry_pending [DEVICES];
  bit         copied [DEVICES];
  bit         retry_needed [TRACKS];
  logic [7:0] hop_now [TRACKS];
  logic [7:0] hop_next [TRACKS];

  // Per-track downlink results for the devices of the current sub-cycle
  bit         downlink_heard [TRACKS];
  logic [7:0] downlink_ack [TRACKS];

  function automatic void init();
    now = 0;
    sclk_count = 0;
    errors = 0;
    checks = 0;
    frames_good_sent = 0;
    frames_good_acked = 0;
    frames_good_copied = 0;
    frames_marginal = 0;
    frames_marginal_good = 0;
    chain_enable = 0;
    period_free = 0;
    downlinks_checked = 0;
    hop_words_checked = 0;
    records_checked = 0;
    cycle_uid = 0;
    sub_serial = 0;
    run_epoch = 0;
    in_chip_reset = 0;
    in_test_mode = 0;
    for (int t = 0; t < TRACKS; t++) begin
      air_active[t] = 0;
      air_noise[t] = 0.0;
      air_tone[t] = 0;
      follow_start[t] = 0;
      radio_abort[t] = 0;
      hold_low[t] = 0;
      first_records[t] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        device_present[t][s] = 1;
      end
    end
    reset_registers();
    latch_timing();
    forget_image(IMAGE_IN);
    forget_image(IMAGE_STATUS);
    forget_image(IMAGE_OUT);
    chip_reset();
  endfunction

  function automatic void chip_reset();
    run_epoch++;
    run_active = 0;
    cycle_number = 0;
    subcycle = 0;
    subcycle_closed = 1;
    last_sync = 0;
    for (int t = 0; t < TRACKS; t++) begin
      track_mode[t] = TRACK_ACTIVE;
      taking_part[t] = 0;
      took_part[t] = 0;
      records_valid[t] = 0;
      refresh_from[t] = 0;
      join_heard[t] = 0;
      hop_known[t] = 0;
      ack_fresh[t] = 1;
      downlink_heard[t] = 0;
      retry_needed[t] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        open_now[t][s] = 0;
        open_before[t][s] = 0;
        verdict_now[t][s] = VERDICT_NONE;
        verdict_before[t][s] = VERDICT_NONE;
      end
    end
    clear_retry_state();
  endfunction

  function automatic void clear_retry_state();
    for (int d = 0; d < DEVICES; d++) begin
      retry_count[d] = 0;
      retry_pending[d] = 0;
      copied[d] = 0;
    end
  endfunction

  function automatic longint ul_open(int slot);
    return sub_start + dl_len + slot * slot_len;
  endfunction

  function automatic longint ul_close(int slot);
    return sub_start + dl_len + (slot + 1) * slot_len - 1;
  endfunction

  function automatic int entry_device(int track, int slot);
    return int'(device_table[track][slot][5:0]);
  endfunction

  // An entry with an index of 40 or more never opens its slot
  function automatic bit entry_enabled(int track, int slot);
    return device_table[track][slot][8] && device_table[track][slot][5:0] < DEVICES;
  endfunction

  // Run set: the first hop word of every track is entry (t, 0, 1)
  function automatic void run_started();
    run_epoch++;
    run_active = 1;
    cycle_number = 0;
    latch_timing();
    clear_retry_state();
    for (int t = 0; t < TRACKS; t++) begin
      hop_next[t] = hop_table[t][0][1];
      hop_known[t] = (track_mode[t] == TRACK_ACTIVE);
      taking_part[t] = 0;
      took_part[t] = 0;
      records_valid[t] = 0;
      refresh_from[t] = now;
    end
  endfunction

  function automatic void run_stopped();
    run_active = 0;
    for (int t = 0; t < TRACKS; t++) begin
      taking_part[t] = 0;
      took_part[t] = 0;
    end
  endfunction

  // Retry rules of one sub-cycle, applied when it ends
  function automatic void close_subcycle();
    if (subcycle_closed) begin
      return;
    end
    subcycle_closed = 1;
    for (int t = 0; t < TRACKS; t++) begin
      took_part[t] = taking_part[t];
      if (taking_part[t]) begin
        ack_fresh[t] = 0;
        for (int s = 0; s < SLOTS; s++) begin
          if (open_now[t][s]) begin
            int d;
            d = device_now[t][s];
            retry_pending[d] = 0;
            if (verdict_now[t][s] != VERDICT_GOOD) begin
              if (retry_count[d] < retry_limit && subcycle + 1 < sub_count) begin
                retry_pending[d] = 1;
                retry_count[d]++;
                retry_needed[t] = 1;
              end
            end
          end
        end
        if (subcycle + 1 < sub_count) begin
          hop_next[t] = hop_table[t][subcycle + 1][retry_needed[t] ? 0 : 1];
        end else begin
          hop_next[t] = hop_table[t][0][1];
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        open_before[t][s] = open_now[t][s];
        verdict_before[t][s] = verdict_now[t][s];
      end
    end
    previous_sub_start = sub_start;
    previous_sub_len = sub_len;
  endfunction

  function automatic void begin_subcycle(int k, longint start);
    close_subcycle();
    if (k == 0) begin
      latch_timing();
      clear_retry_state();
      for (int t = 0; t < TRACKS; t++) begin
        if (track_mode[t] == TRACK_REJOIN && join_heard[t]) begin
          track_mode[t] = TRACK_ACTIVE;
          hop_known[t] = 1;
          took_part[t] = 0;
          records_valid[t] = 0;
          refresh_from[t] = release_time[t];
        end
      end
    end
    subcycle = k;
    sub_start = start;
    subcycle_closed = 0;
    sub_serial++;
    for (int t = 0; t < TRACKS; t++) begin
      taking_part[t] = run_active && (track_mode[t] == TRACK_ACTIVE);
      records_valid[t] = took_part[t] && taking_part[t];
      if (!taking_part[t]) begin
        took_part[t] = 0;
        records_valid[t] = 0;
      end
      hop_now[t] = hop_next[t];
      retry_needed[t] = 0;
      downlink_heard[t] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        int d;
        d = entry_device(t, s);
        device_now[t][s] = d;
        if (k == 0) begin
          open_now[t][s] = taking_part[t] && entry_enabled(t, s);
        end else begin
          open_now[t][s] = taking_part[t] && d < DEVICES && retry_pending[d];
        end
        verdict_now[t][s] = open_now[t][s] ? VERDICT_NOFRAME : VERDICT_NONE;
        marginal_now[t][s] = 0;
      end
    end
    last_sub_end = start + sub_len - 128;
  endfunction

  // A cycle that its sub-cycles overrun ends with its last sub-cycle
  function automatic longint cycle_period();
    longint subs;
    subs = longint'(sub_count) * longint'(sub_len);
    return (subs > cycle_len) ? subs : longint'(cycle_len);
  endfunction

  // Events that do not fit their sub-cycle come late, so such a cycle has
  // no fixed length
  bit period_free;

  function automatic void cycle_sync(longint sync_time);
    if (last_sync != 0 && run_active && cycle_number > 0 && !period_free) begin
      check(sync_time - last_sync >= cycle_period() - 4 && sync_time - last_sync <= cycle_period() + 4,
            $sformatf("host_sync period %0d, CYCLE_LEN %0d, %0d sub-cycles of %0d", sync_time - last_sync,
                      cycle_len, sub_count, sub_len));
    end
    last_sync = sync_time;
    if (!run_active) begin
      fail("host_sync pulse while the run is stopped");
      return;
    end
    cycle_number++;
    cycle_uid++;
    cycle_start = sync_time - 3;
    note($sformatf("cycle %0d starts", cycle_number));
    begin_subcycle(0, cycle_start);
  endfunction

  // ========================================================================
  // Devices
  // ========================================================================

  // Sub-cycle 0 opens a slot from its device entry as the prefetch reads it,
  // just before UL_OPEN; the device models call this at every slot
  function automatic void prefetch_slot(int track, int slot);
    if (subcycle != 0 || !taking_part[track]) begin
      return;
    end
    device_now[track][slot] = entry_device(track, slot);
    open_now[track][slot] = entry_enabled(track, slot);
    verdict_now[track][slot] = open_now[track][slot] ? VERDICT_NOFRAME : VERDICT_NONE;
  endfunction

  function automatic logic [31:0] device_word(int track, int slot, int uid, int w);
    return mix(track * SLOTS + slot + 1, uid, w);
  endfunction

  logic [31:0] sent_words [TRACKS][SLOTS][8];

  function automatic void device_sent(int track, int slot, int kind,
                                      logic [31:0] words [8]);
    int d;
    sent_words[track][slot] = words;
    if (!taking_part[track] || !open_now[track][slot]) begin
      return;
    end
    d = device_now[track][slot];
    case (kind)
      SEND_OK, SEND_EARLY: verdict_now[track][slot] = VERDICT_GOOD;
      SEND_BAD:            verdict_now[track][slot] = VERDICT_BAD;
      default:             verdict_now[track][slot] = VERDICT_NOFRAME;
    endcase
    marginal_now[track][slot] = (kind == SEND_MARGINAL || kind == SEND_OVERLOAD);
    if (kind == SEND_OK || kind == SEND_EARLY) begin
      frames_good_sent++;
      if (!copied[d]) begin
        logic [31:0] record [8];
        logic [31:0] status [8];
        copied[d] = 1;
        frames_good_copied++;
        for (int w = 0; w < 8; w++) begin
          record[w] = (w < pd_words) ? words[w] : 32'h0;
          status[w] = 32'h0;
        end
        status[0] = {1'b1, 12'h0, 3'(retry_count[d]), 16'(cycle_number)};
        add_version(IMAGE_IN, d, record, ul_close(slot) - 10, ul_close(slot) + slot_len + COPY_MARGIN, 0, track);
        add_version(IMAGE_STATUS, d, status, ul_close(slot) - 10, ul_close(slot) + slot_len + COPY_MARGIN, 0, track);
      end
    end
  endfunction

  // The radio's receive chain hunts from a marginal frame's start to well
  // before UL_CLOSE, which leaves room for the chip's receive latency
  localparam longint FOLLOW_MARGIN = 400;

  bit     chain_enable;
  int     follow_slot [TRACKS];
  longint follow_close [TRACKS];
  bit     follow_start [TRACKS];

  function automatic void follow_window(int track, int slot);
    follow_slot[track] = slot;
    follow_close[track] = ul_close(slot) - FOLLOW_MARGIN;
    follow_start[track] = 1;
  endfunction

  // A marginal frame's verdict is the one of the bench's receive chain,
  // which is bit-exact to the chip's, over the same samples
  function automatic void model_verdict(int track, int slot, bit found, bit complete, bit good,
                                        logic [31:0] words [8]);
    int d;
    if (!taking_part[track] || !open_now[track][slot] || !marginal_now[track][slot]) begin
      return;
    end
    if (found && !complete) begin
      fail($sformatf("bench: track %0d slot %0d marginal frame does not end inside its window",
                     track + 1, slot));
    end
    frames_marginal++;
    verdict_now[track][slot] = !found ? VERDICT_NOFRAME : (good ? VERDICT_GOOD : VERDICT_BAD);
    d = device_now[track][slot];
    if (good) begin
      for (int w = 0; w < pd_words; w++) begin
        check(words[w] == sent_words[track][slot][w],
              $sformatf("track %0d slot %0d good verdict with word %0d %08h, sent %08h",
                        track + 1, slot, w, words[w], sent_words[track][slot][w]));
      end
      frames_marginal_good++;
      if (!copied[d]) begin
        logic [31:0] record [8];
        logic [31:0] status [8];
        copied[d] = 1;
        frames_good_copied++;
        for (int w = 0; w < 8; w++) begin
          record[w] = (w < pd_words) ? words[w] : 32'h0;
          status[w] = 32'h0;
        end
        status[0] = {1'b1, 12'h0, 3'(retry_count[d]), 16'(cycle_number)};
        add_version(IMAGE_IN, d, record, ul_close(slot) - 10, ul_close(slot) + slot_len + COPY_MARGIN, 0, track);
        add_version(IMAGE_STATUS, d, status, ul_close(slot) - 10, ul_close(slot) + slot_len + COPY_MARGIN, 0, track);
      end
    end
  endfunction

  // ========================================================================
  // Downlink and control word checks
  // ========================================================================

  // A released track sends its first hop word at the SUB_END of the last
  // sub-cycle that it receives, and takes part from the next cycle start
  function automatic void hop_word_seen(int track, logic [7:0] hop, longint at);
    if (run_active && track_mode[track] == TRACK_REJOIN && at > release_time[track]) begin
      join_heard[track] = 1;
    end
    if (!run_active || track_mode[track] != TRACK_ACTIVE || !taking_part[track]) begin
      return;
    end
    checks++;
    hop_words_checked++;
    if (at < last_sub_end || at > last_sub_end + 128 + 8) begin
      fail($sformatf("track %0d hop word at %0d, SUB_END at about %0d", track + 1, at, last_sub_end));
    end
  endfunction

  function automatic void receive_word_seen(int track, logic [7:0] hop, logic [7:0] tuned,
                                            longint frame_end, longint at);
    if (!run_active || !taking_part[track]) begin
      return;
    end
    check(hop == tuned, $sformatf("track %0d receive word hop %02h, hop word was %02h",
                                  track + 1, hop, tuned));
    check(at > frame_end && at < sub_start + dl_len,
          $sformatf("track %0d receive word at %0d, downlink ended %0d, UL_OPEN(0) at %0d",
                    track + 1, at, frame_end, sub_start + dl_len));
  endfunction

  function automatic void downlink_seen(int track, longint first_bit, logic [7:0] tuned,
                                        logic [7:0] index, logic [7:0] ack,
                                        logic [31:0] records [8][8], bit crc_good,
                                        bit sync_good);
    if (!run_active || !taking_part[track]) begin
      return;
    end
    downlinks_checked++;
    check(first_bit >= sub_start - 6 && first_bit <= sub_start + 64 + 16,
          $sformatf("track %0d downlink started at %0d, DL_START at about %0d",
                    track + 1, first_bit, sub_start));
    check(sync_good, $sformatf("track %0d downlink preamble or sync word wrong", track + 1));
    check(hop_known[track] && tuned == hop_now[track],
          $sformatf("track %0d sub-cycle %0d of cycle %0d on hop %02h, expected %02h",
                    track + 1, subcycle, cycle_number, tuned, hop_now[track]));
    check(crc_good, $sformatf("track %0d downlink CRC fails (hop %02h)", track + 1, tuned));
    if (!crc_good || tuned != hop_now[track]) begin
      return;
    end
    check(index == 8'(subcycle), $sformatf("track %0d downlink sub-cycle index %0d, expected %0d",
                                           track + 1, index, subcycle));
    downlink_heard[track] = 1;
    downlink_ack[track] = ack;
    if (took_part[track]) begin
      for (int s = 0; s < SLOTS; s++) begin
        bit expected;
        expected = open_before[track][s] && (verdict_before[track][s] == VERDICT_GOOD);
        check(ack[s] == expected,
              $sformatf("track %0d slot %0d ACK %0d, verdict %0d in the sub-cycle before (slot %s)",
                        track + 1, s, ack[s], verdict_before[track][s],
                        open_before[track][s] ? "open" : "closed"));
        if (expected && ack[s]) begin
          frames_good_acked++;
        end
      end
    end else if (ack_fresh[track]) begin
      check(ack == 8'h00, $sformatf("track %0d first downlink after reset has ACK bits %02h",
                                    track + 1, ack));
    end
    ack_fresh[track] = 0;
    for (int s = 0; s < SLOTS; s++) begin
      logic [31:0] words [8];
      for (int w = 0; w < 8; w++) begin
        words[w] = (w < pd_words) ? records[s][w] : 32'h0;
      end
      if (records_valid[track]) begin
        check_image(IMAGE_OUT, track * SLOTS + s, words, pd_words, previous_sub_start + dl_len - 8,
                    previous_sub_start + previous_sub_len + 8,
                    $sformatf("track %0d slot %0d downlink record", track + 1, s));
      end else begin
        check_image(IMAGE_OUT, track * SLOTS + s, words, pd_words, refresh_from[track], sub_start + 8,
                    $sformatf("track %0d slot %0d record in the first downlink of cycle %0d", track + 1, s,
                              cycle_number));
      end
    end
    if (!records_valid[track]) begin
      first_records[track]++;
    end
  endfunction

  // ========================================================================
  // Track resets
  // ========================================================================

  function automatic void track_reset_applied(int track);
    track_mode[track] = TRACK_IN_RESET;
    ack_fresh[track] = 1;
    taking_part[track] = 0;
    took_part[track] = 0;
    records_valid[track] = 0;
    hop_known[track] = 0;
    for (int s = 0; s < SLOTS; s++) begin
      open_now[track][s] = 0;
      verdict_now[track][s] = VERDICT_NONE;
    end
    copies_may_drop(track);
  endfunction

  function automatic void track_reset_released(int track, longint at);
    track_mode[track] = TRACK_REJOIN;
    release_time[track] = at;
    join_heard[track] = 0;
    hop_next[track] = hop_table[track][0][1];
  endfunction

endpackage
