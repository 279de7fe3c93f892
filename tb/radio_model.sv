// ==========================================================================
// radio_model.sv: one track's radio, control decoder and air receiver
// ==========================================================================

module radio_model #(
  parameter int TRACK = 0
) (
  input  logic       sclk,
  input  logic       txd,
  input  logic       ctl,
  output logic [3:0] rxd
);

  import air_pkg::*;
  import scoreboard::*;

  localparam int MODE_IDLE = 0;
  localparam int MODE_TX   = 1;
  localparam int MODE_RX   = 2;

  int         mode;
  logic [7:0] tuned_hop;

  // Control word decoder
  bit         control_busy;
  int         control_count;
  logic [9:0] control_word;

  // Sample stream and the receive chain that follows a marginal frame
  bit          streaming;
  longint      stream_first_edge;
  logic [11:0] sample_bits;
  bit          following;

  // Downlink decoder
  bit     downlink_busy;
  int     downlink_index;
  int     downlink_run;
  bit     downlink_level;
  int     downlink_length;
  longint downlink_first;
  longint downlink_end;
  bit     downlink_bits [0:MAX_BITS-1];

  // sclk edges at which TXD was first seen low after a downlink, and at
  // which the start bit of the last control word was seen
  longint downlink_end_edge;
  longint control_start_edge;

  function automatic void radio_fail(string message);
    if (run_active && track_mode[TRACK] == TRACK_ACTIVE && !in_chip_reset) begin
      fail($sformatf("radio %0d: %s", TRACK + 1, message));
    end
  endfunction

  function automatic void reset_decoders();
    control_busy = 0;
    control_count = 0;
    downlink_busy = 0;
    following = 0;
    downlink_end_edge = -1;
  endfunction

  // ========================================================================
  // Downlink frame check
  // ========================================================================

  function automatic void downlink_finished();
    logic [6:0]  state;
    logic [15:0] crc;
    logic [15:0] received_crc;
    logic [7:0]  preamble;
    logic [31:0] sync;
    logic [7:0]  index;
    logic [7:0]  ack;
    logic [31:0] records [8][8];
    bit          body [0:MAX_BITS-1];
    int          body_length;
    int          position;
    body_length = downlink_length - 56;
    preamble = '0;
    sync = '0;
    for (int n = 0; n < 8; n++) begin
      preamble = {preamble[6:0], downlink_bits[n]};
    end
    for (int n = 8; n < 40; n++) begin
      sync = {sync[30:0], downlink_bits[n]};
    end
    state = whitening_seed(tuned_hop);
    for (int n = 40; n < downlink_length; n++) begin
      body[n - 40] = downlink_bits[n] ^ state[6];
      state = whitening_step(state);
    end
    crc = 16'hFFFF;
    for (int n = 0; n < body_length; n++) begin
      crc = crc16_bit(crc, body[n]);
    end
    received_crc = '0;
    for (int n = body_length; n < body_length + 16; n++) begin
      received_crc = {received_crc[14:0], body[n]};
    end
    index = '0;
    ack = '0;
    for (int n = 0; n < 8; n++) begin
      index = {index[6:0], body[n]};
      ack = {ack[6:0], body[n + 8]};
    end
    position = 16;
    foreach (records[s, w]) begin
      records[s][w] = '0;
    end
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < scoreboard::pd_words; w++) begin
        for (int b = 0; b < 32; b++) begin
          records[s][w] = {records[s][w][30:0], body[position]};
          position++;
        end
      end
    end
    downlink_end = now;
    downlink_seen(TRACK, downlink_first, tuned_hop, index, ack, records,
                  crc == received_crc, preamble == PREAMBLE && sync == SYNC_WORD);
  endfunction

  // ========================================================================
  // Per sclk edge
  // ========================================================================

  function automatic void control_word_done();
    logic [7:0] hop;
    bit         tx_enable;
    bit         rx_enable;
    hop = control_word[9:2];
    tx_enable = control_word[1];
    rx_enable = control_word[0];
    if (tx_enable && !rx_enable) begin
      if (downlink_busy) begin
        radio_fail("hop word while a downlink frame is on TXD");
      end
      tuned_hop = hop;
      downlink_end_edge = -1;
      mode = MODE_TX;
      streaming = 0;
      hop_word_seen(TRACK, hop, now);
    end else if (!tx_enable && rx_enable) begin
      if (downlink_busy) begin
        radio_fail("receive word while a downlink frame is on TXD");
      end
      receive_word_seen(TRACK, hop, tuned_hop, downlink_end, now);

      // The receive word's start bit leaves at the launch strobe at which
      // TXD returns low, so the radio sees both at one sclk edge
      if (downlink_end_edge >= 0 && control_start_edge != downlink_end_edge) begin
        radio_fail($sformatf("receive word started %0d sclk periods after TXD returned low",
                             control_start_edge - downlink_end_edge));
      end
      downlink_end_edge = -1;
      mode = MODE_RX;
      streaming = 1;
      stream_first_edge = sclk_count + 1;
      rx_restart(TRACK);
    end else begin
      radio_fail($sformatf("control word with tx_en %0d and rx_en %0d", tx_enable, rx_enable));
    end
  endfunction

  function automatic void control_edge(logic value);
    if (!control_busy) begin
      if (value) begin
        control_busy = 1;
        control_count = 0;
        control_start_edge = sclk_count;
      end
      return;
    end
    control_word = {control_word[8:0], value};
    control_count++;
    if (control_count == 10) begin
      control_busy = 0;
      control_word_done();
    end
  endfunction

  function automatic void transmit_edge(logic value);
    if (!downlink_busy) begin
      if (value) begin
        if (mode != MODE_TX) begin
          radio_fail("TXD high while the radio is not transmitting");
        end
        downlink_busy = 1;
        downlink_index = 0;
        downlink_run = 1;
        downlink_level = 1;
        downlink_first = now;
        downlink_length = downlink_bit_count(scoreboard::pd_words);
      end
      return;
    end
    if (downlink_run == ((downlink_index % 2 == 0) ? 24 : 23)) begin
      downlink_bits[downlink_index] = downlink_level;
      downlink_index++;
      if (downlink_index == downlink_length) begin
        downlink_busy = 0;
        downlink_end_edge = sclk_count;
        if (value) begin
          radio_fail("TXD not low after the last downlink bit");
        end
        downlink_finished();
        return;
      end
      downlink_level = value;
      downlink_run = 1;
    end else begin
      if (value != downlink_level) begin
        radio_fail($sformatf("TXD changed inside downlink bit %0d after %0d sclk periods",
                             downlink_index, downlink_run));
        downlink_busy = 0;
        return;
      end
      downlink_run++;
    end
  endfunction

  function automatic int clamp_sample(int value);
    return (value > 31) ? 31 : ((value < -32) ? -32 : value);
  endfunction

  // The interferer sits air_tone_hz from the wanted channel, which the
  // radio delivers at its 1 MHz IF
  function automatic void add_tone(int tau, inout int i_value, inout int q_value);
    real phase;
    phase = air_tone_phase[TRACK] + TWO_PI * (1.0e6 + air_tone_hz[TRACK]) * real'(tau) / TICK_HZ;
    i_value += $rtoi($floor(real'(air_tone[TRACK]) * $cos(phase) + 0.5));
    q_value += $rtoi($floor(real'(air_tone[TRACK]) * $sin(phase) + 0.5));
  endfunction

  // The bench's receive chain sees every sample that the chip captures
  function automatic void receive_chain(int i_value, int q_value);
    bit          value;
    bit          sync;
    logic [31:0] words [8];
    if (follow_start[TRACK]) begin
      follow_start[TRACK] = 0;
      following = 1;
      rx_open_window(TRACK);
    end
    if (rx_step(TRACK, i_value, q_value, written_sync_threshold, value, sync)) begin
      rx_deframe(TRACK, value, sync, scoreboard::pd_words, tuned_hop);
    end
    if (following && now >= follow_close[TRACK]) begin
      following = 0;
      rx_hunting[TRACK] = 0;
      for (int w = 0; w < 8; w++) begin
        words[w] = rx_words[TRACK][w];
      end
      model_verdict(TRACK, follow_slot[TRACK], rx_found[TRACK], rx_complete[TRACK],
                    rx_found[TRACK] && rx_complete[TRACK] && rx_crc[TRACK] == 16'h0, words);
    end
  endfunction

  function automatic void receive_edge();
    int step;
    int tau;
    int i_value;
    int q_value;
    if (!streaming || sclk_count < stream_first_edge) begin
      rxd <= 4'h0;
      return;
    end
    step = int'(sclk_count - stream_first_edge) % 3;
    if (step == 0) begin
      i_value = 0;
      q_value = 0;
      if (air_active[TRACK] && air_channel[TRACK] == tuned_hop) begin
        tau = 2 * int'(sclk_count) - air_start_tick[TRACK];
        modulate_sample(TRACK, tau, air_carrier[TRACK], i_value, q_value);
        if (tau >= 0 && tau < air_count[TRACK] * TICKS_PER_BIT) begin
          if (air_noise[TRACK] > 0.0) begin
            i_value += noise_sample(TRACK * 2, 32'(sclk_count), air_noise[TRACK]);
            q_value += noise_sample(TRACK * 2 + 1, 32'(sclk_count), air_noise[TRACK]);
          end
          if (air_tone[TRACK] > 0) begin
            add_tone(tau, i_value, q_value);
          end
        end

        // The ADC clips at full scale
        i_value = clamp_sample(i_value);
        q_value = clamp_sample(q_value);
      end
      sample_bits = sample_nibbles(i_value, q_value);
      if (chain_enable) begin
        receive_chain(i_value, q_value);
      end
    end
    case (step)
      0:       rxd <= sample_bits[11:8];
      1:       rxd <= sample_bits[7:4];
      default: rxd <= sample_bits[3:0];
    endcase
  endfunction

  initial begin
    mode = MODE_IDLE;
    tuned_hop = '0;
    streaming = 0;
    sample_bits = '0;
    downlink_end = 0;
    rxd = 4'h0;
    reset_decoders();
  end

  // Pins are read at the sclk edge, where the chip's outputs are stable; the
  // nibble is driven with a nonblocking assignment, after the chip sampled
  always @(posedge sclk) begin
    logic ctl_value;
    logic txd_value;
    ctl_value = ctl;
    txd_value = txd;

    // In test mode rf1, rf2, rf4 and rf5_txd carry the scan chains' outputs,
    // which the radio does not read
    if (in_test_mode && TRACK != 2) begin
      txd_value = 1'b0;
    end
    if (radio_abort[TRACK] || in_chip_reset) begin
      radio_abort[TRACK] = 0;
      reset_decoders();
    end
    if (hold_low[TRACK] && (ctl_value || txd_value)) begin
      fail($sformatf("track %0d in reset drives ctl %0d txd %0d", TRACK + 1, ctl_value, txd_value));
    end
    control_edge(ctl_value);
    transmit_edge(txd_value);
    receive_edge();
  end

endmodule
