// ==========================================================================
// device_model.sv: the eight uplink devices heard by one radio
// ==========================================================================

module device_model #(
  parameter int TRACK = 0
);

  import air_pkg::*;
  import scoreboard::*;

  int last_try [SLOTS];
  int tries [SLOTS];
  bit acknowledged [SLOTS];

  // Retry rule of the device: resend in the next sub-cycle while the last
  // downlink's ACK bit is 0 and retries are left
  function automatic bit wants_to_send(int k, int slot);
    if (!device_present[TRACK][slot]) begin
      return 0;
    end
    if (k == 0) begin
      last_try[slot] = 0;
      tries[slot] = 0;
      acknowledged[slot] = 0;
      return 1;
    end
    if (downlink_heard[TRACK] && downlink_ack[TRACK][slot]) begin
      acknowledged[slot] = 1;
    end
    if (last_try[slot] != k - 1 || acknowledged[slot] || !downlink_heard[TRACK]) begin
      return 0;
    end
    if (tries[slot] >= retry_limit || k >= sub_count) begin
      return 0;
    end
    tries[slot]++;
    last_try[slot] = k;
    return 1;
  endfunction

  // A marginal frame is weak and noisy, or strong with a large carrier
  // error, so that the receive chain's low-order arithmetic decides some
  // of its bits
  function automatic void impair(logic [31:0] noise);
    case (int'(noise[21:20]) % 3)
      0: begin
        air_amplitude[TRACK] = 10;
        air_noise[TRACK] = 2.5;
      end
      1: begin
        air_amplitude[TRACK] = 12;
        air_noise[TRACK] = 3.0;
      end
      default: begin
        air_amplitude[TRACK] = 28 + int'(noise[23:22]);
        air_offset_hz[TRACK] = -300000.0;
        air_noise[TRACK] = 0.75;
      end
    endcase
  endfunction

  // An overloaded frame drives the radio's ADC into clipping: the wanted
  // frame beyond full scale at the largest carrier offset, or a strong
  // carrier 1 or 2 MHz away. Each row is wanted peak, carrier offset (kHz),
  // interferer peak and interferer offset (MHz).
  localparam int OVERLOAD_CASES = 20;
  localparam int OVERLOAD [OVERLOAD_CASES][4] = '{
    '{31,  250,  0,  0}, '{31, -250,  0,  0}, '{48,  250,  0,  0}, '{48, -250,  0,  0},
    '{64,  250,  0,  0}, '{64, -250,  0,  0}, '{40,  250, 31,  2}, '{40, -250, 31, -2},
    '{31,    0, 31,  1}, '{31,    0, 31, -1}, '{31,    0, 31,  2}, '{31,    0, 31, -2},
    '{16,    0, 48,  1}, '{16,    0, 48, -1}, '{16,    0, 48,  2}, '{16,    0, 48, -2},
    '{24,  250, 31,  2}, '{24, -250, 31, -2}, '{64,  125, 64,  2}, '{64, -125, 64, -2}
  };

  function automatic void overload(int slot, logic [31:0] noise);
    int row;
    row = (TRACK * SLOTS + slot) % OVERLOAD_CASES;
    air_amplitude[TRACK] = OVERLOAD[row][0];
    air_offset_hz[TRACK] = 1000.0 * real'(OVERLOAD[row][1]);
    air_tone[TRACK] = OVERLOAD[row][2];
    air_tone_hz[TRACK] = 1.0e6 * real'(OVERLOAD[row][3]);
    air_tone_phase[TRACK] = TWO_PI * real'(noise[31:26]) / 64.0;
  endfunction

  // An early frame starts so that its sync word reaches frame_rx 54 to 90
  // cycles after UL_OPEN, while pd_mover reads the slot before for its copy.
  // Ahead of that lie 40 bits of 117.5 cycles and the 139-cycle receive
  // latency at TAPS 12.
  localparam longint EARLY_LEAD = 4839;

  function automatic void send(int slot, int kind);
    logic [31:0] words [8];
    logic [31:0] noise;
    for (int w = 0; w < 8; w++) begin
      words[w] = device_word(TRACK, slot, cycle_uid, w);
    end
    noise = mix(TRACK * 8 + slot, cycle_uid, subcycle + 100);
    if (kind != SEND_LOST) begin
      build_uplink(TRACK, hop_now[TRACK], words, scoreboard::pd_words);
      if (kind == SEND_BAD) begin
        air_bits[TRACK][air_count[TRACK] - 1 - int'(noise[3:0])] ^= 1'b1;
        make_prefix(TRACK);
      end
      air_channel[TRACK] = hop_now[TRACK];
      air_carrier[TRACK] = int'(noise[13:8]);
      air_amplitude[TRACK] = 12 + int'(noise[28:24]) % 20;
      air_offset_hz[TRACK] = 0.0;
      air_noise[TRACK] = 0.0;
      air_tone[TRACK] = 0;
      air_start_tick[TRACK] = 2 * int'(sclk_count) + 2 + int'(noise[18:16]) % 6;
      air_active[TRACK] = 1;
      if (kind == SEND_MARGINAL) begin
        impair(noise);
      end else if (kind == SEND_OVERLOAD) begin
        overload(slot, noise);
      end
    end
    device_sent(TRACK, slot, kind, words);
    if (kind == SEND_MARGINAL || kind == SEND_OVERLOAD) begin
      follow_window(TRACK, slot);
    end
  endfunction

  initial begin
    int     serial;
    int     epoch;
    int     k;
    longint start;
    longint due;
    foreach (last_try[s]) begin
      last_try[s] = -1;
      tries[s] = 0;
      acknowledged[s] = 0;
    end
    serial = 0;
    forever begin
      while (sub_serial == serial) @(bench_step);
      serial = sub_serial;
      epoch = run_epoch;
      k = subcycle;
      start = sub_start;
      for (int s = 0; s < SLOTS; s++) begin
        due = start + dl_len + s * slot_len + 128 + longint'(mix(TRACK, s, cycle_uid + k) % 64);
        if (planned_send(k, TRACK, s) == SEND_EARLY) begin
          due = start + dl_len + s * slot_len - EARLY_LEAD + 48 + 6 * s;
        end
        if (due > now) begin
          #(real'(due - now) * clk_period);
        end
        if (sub_serial != serial || run_epoch != epoch) begin
          break;
        end
        prefetch_slot(TRACK, s);
        if (wants_to_send(k, s)) begin
          send(s, planned_send(k, TRACK, s));
        end
      end
    end
  end

endmodule
