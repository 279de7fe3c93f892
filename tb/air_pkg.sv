// ==========================================================================
// air_pkg.sv: air frames, GFSK modulator and bit-exact receive chain
// ==========================================================================

package air_pkg;

  // ========================================================================
  // Frame format
  // ========================================================================

  localparam logic [7:0]  PREAMBLE  = 8'hAA;
  localparam logic [31:0] SYNC_WORD = 32'h1ACFFC1D;
  localparam int          MAX_BITS  = 2200;

  // ========================================================================
  // Modulator constants
  // ========================================================================

  // One tick is 1/47 us: a bit is 47 ticks, a 15-cycle sample period 6, an
  // sclk period 2
  localparam int  TICKS_PER_BIT    = 47;
  localparam int  TICKS_PER_SAMPLE = 6;
  localparam int  PULSE_FIRST      = -47;
  localparam int  PULSE_LAST       = 94;
  localparam int  PULSE_ENTRIES    = 142;
  localparam real PULSE_SCALE      = 1073741824.0;
  localparam int  CARRIER_STEPS    = 64;
  localparam real PI               = 3.141592653589793;
  localparam real TWO_PI           = 2.0 * PI;
  localparam real HALF_PI          = 0.5 * PI;
  localparam real TICK_HZ          = 47.0e6;

  // Channel 0 to 4 serve the five radios, channel 5 the self-check
  localparam int CHANNELS = 6;

  logic [31:0] phase_pulse [0:PULSE_ENTRIES-1];

  bit air_bits   [CHANNELS][0:MAX_BITS-1];
  int air_prefix [CHANNELS][0:MAX_BITS];
  int air_count  [CHANNELS];

  // Peak of I and Q per channel, as the radio's gain leaves it, and the
  // carrier's frequency error
  int  air_amplitude [CHANNELS];
  real air_offset_hz [CHANNELS];

  // Channel filter coefficients of the receive chain, from the model
  int demod_taps;
  int demod_coef_re [24];
  int demod_coef_im [24];

  // ========================================================================
  // CRC-16-CCITT and whitening
  // ========================================================================

  function automatic logic [15:0] crc16_bit(logic [15:0] crc, bit value);
    logic feedback;
    feedback = crc[15] ^ value;
    crc = {crc[14:0], 1'b0};
    if (feedback) begin
      crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] value);
    for (int i = 7; i >= 0; i--) begin
      crc = crc16_bit(crc, value[i]);
    end
    return crc;
  endfunction

  function automatic logic [6:0] whitening_seed(logic [7:0] hop);
    return {1'b1, hop[5:0]};
  endfunction

  function automatic logic [6:0] whitening_step(logic [6:0] state);
    return {state[5:0], state[6] ^ state[3]};
  endfunction

  // ========================================================================
  // Frame building into a channel buffer
  // ========================================================================

  function automatic void put_bits(int channel, logic [31:0] value, int width);
    for (int i = width - 1; i >= 0; i--) begin
      air_bits[channel][air_count[channel]] = value[i];
      air_count[channel]++;
    end
  endfunction

  // The body sits in the buffer from bit 40; this adds CRC and whitening
  function automatic void close_frame(int channel, logic [7:0] hop);
    logic [15:0] crc;
    logic [6:0]  state;
    int          body_end;
    crc = 16'hFFFF;
    body_end = air_count[channel];
    for (int n = 40; n < body_end; n++) begin
      crc = crc16_bit(crc, air_bits[channel][n]);
    end
    put_bits(channel, {16'h0, crc}, 16);
    state = whitening_seed(hop);
    for (int n = 40; n < air_count[channel]; n++) begin
      air_bits[channel][n] = air_bits[channel][n] ^ state[6];
      state = whitening_step(state);
    end
  endfunction

  function automatic void open_frame(int channel);
    air_count[channel] = 0;
    put_bits(channel, {24'h0, PREAMBLE}, 8);
    put_bits(channel, SYNC_WORD, 32);
  endfunction

  function automatic void build_uplink(int channel, logic [7:0] hop,
                                       logic [31:0] words [8], int pd_words);
    open_frame(channel);
    for (int w = 0; w < pd_words; w++) begin
      put_bits(channel, words[w], 32);
    end
    close_frame(channel, hop);
    make_prefix(channel);
  endfunction

  function automatic void build_downlink(int channel, logic [7:0] hop,
                                         int subcycle, logic [7:0] ack,
                                         logic [31:0] records [8][8],
                                         int pd_words);
    open_frame(channel);
    put_bits(channel, subcycle, 8);
    put_bits(channel, {24'h0, ack}, 8);
    for (int slot = 0; slot < 8; slot++) begin
      for (int w = 0; w < pd_words; w++) begin
        put_bits(channel, records[slot][w], 32);
      end
    end
    close_frame(channel, hop);
  endfunction

  function automatic int uplink_bit_count(int pd_words);
    return 8 + 32 + 32 * pd_words + 16;
  endfunction

  function automatic int downlink_bit_count(int pd_words);
    return 8 + 32 + 16 + 8 * 32 * pd_words + 16;
  endfunction

  // ========================================================================
  // GFSK modulator
  // ========================================================================

  function automatic void make_prefix(int channel);
    air_prefix[channel][0] = 0;
    for (int n = 0; n < air_count[channel]; n++) begin
      air_prefix[channel][n + 1] = air_prefix[channel][n] + (air_bits[channel][n] ? 1 : -1);
    end
  endfunction

  function automatic int floor_div(int numerator, int denominator);
    int quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) begin
      quotient--;
    end
    return quotient;
  endfunction

  // Sample at tick tau after the first bit's start; the phase sum keeps the
  // operation order of the Python model so that both round alike
  function automatic void modulate_sample(int channel, int tau, int carrier_step,
                                          output int i_value, output int q_value);
    int  count;
    int  first;
    int  last;
    real total;
    real phase;
    real symbol;
    count = air_count[channel];
    i_value = 0;
    q_value = 0;
    if (tau < 0 || tau >= count * TICKS_PER_BIT) begin
      return;
    end
    first = -floor_div(PULSE_LAST - tau, TICKS_PER_BIT);
    if (first < 0) begin
      first = 0;
    end
    last = floor_div(tau - PULSE_FIRST, TICKS_PER_BIT);
    if (last > count - 1) begin
      last = count - 1;
    end
    total = real'(air_prefix[channel][first]);
    for (int n = first; n <= last; n++) begin
      symbol = air_bits[channel][n] ? 1.0 : -1.0;
      total = total + symbol * (real'(phase_pulse[tau - n * TICKS_PER_BIT - PULSE_FIRST]) / PULSE_SCALE);
    end
    phase = TWO_PI * real'(tau % TICKS_PER_BIT) / real'(TICKS_PER_BIT);
    phase = phase + HALF_PI * total;
    phase = phase + TWO_PI * real'(carrier_step) / real'(CARRIER_STEPS);
    phase = phase + TWO_PI * air_offset_hz[channel] * real'(tau) / TICK_HZ;
    i_value = $rtoi($floor(real'(air_amplitude[channel]) * $cos(phase) + 0.5));
    q_value = $rtoi($floor(real'(air_amplitude[channel]) * $sin(phase) + 0.5));
  endfunction

  function automatic logic [11:0] sample_nibbles(int i_value, int q_value);
    logic [5:0] i_bits;
    logic [5:0] q_bits;
    i_bits = i_value[5:0];
    q_bits = q_value[5:0];
    return {i_bits, q_bits};
  endfunction

  // ========================================================================
  // Receive chain, bit-exact to model/demod.py
  // ========================================================================

  localparam int RX_TAPS_MAX    = 24;
  localparam int RX_HALF_BIT    = 1003;
  localparam int RX_TIME_ONE    = 256;
  localparam int RX_ERROR_LIMIT = 127;

  int          rx_line_i      [CHANNELS][RX_TAPS_MAX];
  int          rx_line_q      [CHANNELS][RX_TAPS_MAX];
  int          rx_last_i      [CHANNELS];
  int          rx_last_q      [CHANNELS];
  int          rx_base        [CHANNELS];
  int          rx_after       [CHANNELS];
  int          rx_newest      [CHANNELS];
  int          rx_countdown   [CHANNELS];
  bit          rx_centre      [CHANNELS];
  int          rx_last_centre [CHANNELS];
  int          rx_middle      [CHANNELS];
  int          rx_offset      [CHANNELS];
  int          rx_last_soft   [CHANNELS];
  bit          rx_last_bit    [CHANNELS];
  int          rx_idle        [CHANNELS];
  logic [31:0] rx_window      [CHANNELS];
  int          rx_bit_count   [CHANNELS];

  // Discriminator extremes before its saturation, over all channels
  int          rx_freq_low;
  int          rx_freq_high;

  function automatic int rx_saturate(int value, int width);
    int high;
    int low;
    high = (1 << (width - 1)) - 1;
    low = -(1 << (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // Ones' complement magnitude
  function automatic int rx_magnitude(int value);
    return (value >= 0) ? value : -value - 1;
  endfunction

  // Top bit of the level, clamped to 4..8
  function automatic int rx_loop_shift(int level);
    int position;
    position = 0;
    for (int b = 30; b >= 0; b--) begin
      if (level >= (1 << b)) begin
        position = b;
        break;
      end
    end
    if (position < 4) begin
      return 4;
    end
    if (position > 8) begin
      return 8;
    end
    return position;
  endfunction

  // The receive control word restarts every stage
  function automatic void rx_restart(int channel);
    for (int k = 0; k < RX_TAPS_MAX; k++) begin
      rx_line_i[channel][k] = 0;
      rx_line_q[channel][k] = 0;
    end
    rx_last_i[channel] = 0;
    rx_last_q[channel] = 0;
    rx_base[channel] = 0;
    rx_after[channel] = 0;
    rx_newest[channel] = 0;
    rx_countdown[channel] = RX_HALF_BIT;
    rx_centre[channel] = 0;
    rx_last_centre[channel] = 0;
    rx_middle[channel] = 0;
    rx_offset[channel] = 0;
    rx_last_soft[channel] = 0;
    rx_last_bit[channel] = 0;
    rx_idle[channel] = 0;
    rx_window[channel] = '0;
    rx_bit_count[channel] = 0;
  endfunction

  function automatic int rx_filter(int channel, int sample_i, int sample_q, output int filt_q);
    int acc_i;
    int acc_q;
    for (int k = demod_taps - 1; k > 0; k--) begin
      rx_line_i[channel][k] = rx_line_i[channel][k - 1];
      rx_line_q[channel][k] = rx_line_q[channel][k - 1];
    end
    rx_line_i[channel][0] = sample_i;
    rx_line_q[channel][0] = sample_q;
    acc_i = 8 + (3 * demod_taps) / 4;
    acc_q = acc_i;
    for (int k = 0; k < demod_taps; k++) begin
      acc_i += (demod_coef_re[k] * rx_line_i[channel][k]) >>> 2;
      acc_i += (-demod_coef_im[k] * rx_line_q[channel][k]) >>> 2;
      acc_q += (demod_coef_im[k] * rx_line_i[channel][k]) >>> 2;
      acc_q += (demod_coef_re[k] * rx_line_q[channel][k]) >>> 2;
    end
    filt_q = rx_saturate(acc_q >>> 4, 7);
    return rx_saturate(acc_i >>> 4, 7);
  endfunction

  // Piecewise-parabolic interpolation from base, both coefficients doubled
  function automatic int rx_farrow(int base, int delta_in, int delta, int delta_out, int mu);
    int curve;
    int slope;
    int partial;
    curve = delta_out - delta_in;
    slope = 2 * delta - curve;
    partial = ((curve * mu) >>> 4) + slope;
    return rx_saturate(base + ((partial * mu) >>> 5), 10);
  endfunction

  // One sample in; returns 1 with a bit, and sync is set when the last 32
  // bits lie within the threshold of the sync word
  function automatic bit rx_step(int channel, int sample_i, int sample_q, int threshold,
                                 output bit value, output bit sync);
    int filt_i;
    int filt_q;
    int freq;
    int delta_in;
    int mu;
    int soft_value;
    int error;
    int level;
    int lead;
    value = 0;
    sync = 0;

    // Filter and discriminator
    filt_i = rx_filter(channel, sample_i, sample_q, filt_q);
    freq = (filt_q * (rx_last_i[channel] - rx_last_q[channel])
            - filt_i * (rx_last_i[channel] + rx_last_q[channel])) >>> 3;
    rx_freq_low = (freq < rx_freq_low) ? freq : rx_freq_low;
    rx_freq_high = (freq > rx_freq_high) ? freq : rx_freq_high;
    freq = rx_saturate(freq, 10);
    rx_last_i[channel] = filt_i;
    rx_last_q[channel] = filt_q;

    // Timing recovery
    delta_in = rx_after[channel] - rx_base[channel];
    rx_base[channel] = rx_after[channel];
    rx_after[channel] = rx_newest[channel];
    rx_newest[channel] = freq;
    rx_countdown[channel] -= RX_TIME_ONE;
    if (rx_countdown[channel] >= RX_TIME_ONE) begin
      return 0;
    end
    mu = rx_countdown[channel] >>> 4;
    soft_value = rx_farrow(rx_base[channel], delta_in, rx_after[channel] - rx_base[channel],
                     rx_newest[channel] - rx_after[channel], mu);
    error = 0;
    if (rx_centre[channel]) begin
      level = rx_magnitude(soft_value) + rx_magnitude(rx_last_centre[channel]);
      error = 2 * rx_middle[channel] - soft_value - rx_last_centre[channel];
      if (soft_value < rx_last_centre[channel]) begin
        error = -error;
      end
      error = (error <<< 7) >>> rx_loop_shift(level);
      if (error > RX_ERROR_LIMIT) begin
        error = RX_ERROR_LIMIT;
      end else if (error < -RX_ERROR_LIMIT) begin
        error = -RX_ERROR_LIMIT;
      end
    end else begin
      rx_middle[channel] = soft_value;
    end
    rx_countdown[channel] += RX_HALF_BIT - error;
    rx_centre[channel] = !rx_centre[channel];
    if (rx_centre[channel]) begin
      return 0;
    end
    rx_last_centre[channel] = soft_value;

    // Slicer
    lead = soft_value - rx_offset[channel];
    value = (lead >= 0);
    if (value != rx_last_bit[channel]) begin
      rx_offset[channel] += (((soft_value + rx_last_soft[channel]) >>> 1) - rx_offset[channel]) >>> 2;
      rx_idle[channel] = 0;
    end else if (rx_idle[channel] == 7) begin
      rx_offset[channel] += lead >>> 3;
    end else begin
      rx_idle[channel]++;
    end
    rx_last_soft[channel] = soft_value;
    rx_last_bit[channel] = value;

    // Sync correlator
    rx_window[channel] = {rx_window[channel][30:0], value};
    sync = ($countones(rx_window[channel] ^ SYNC_WORD) <= threshold);
    rx_bit_count[channel]++;
    return 1;
  endfunction

  // ========================================================================
  // Uplink deframer of the receive chain
  // ========================================================================

  // One slot window from its hunt to its verdict
  bit          rx_hunting  [CHANNELS];
  bit          rx_found    [CHANNELS];
  bit          rx_complete [CHANNELS];
  int          rx_taken    [CHANNELS];
  int          rx_body     [CHANNELS];
  logic [15:0] rx_crc      [CHANNELS];
  logic [6:0]  rx_mask     [CHANNELS];
  logic [31:0] rx_words    [CHANNELS][8];

  function automatic void rx_open_window(int channel);
    rx_hunting[channel] = 1;
    rx_found[channel] = 0;
    rx_complete[channel] = 0;
  endfunction

  function automatic void rx_deframe(int channel, bit value, bit sync, int pd_words, logic [7:0] hop);
    bit data;
    if (!rx_found[channel]) begin
      if (rx_hunting[channel] && sync) begin
        rx_found[channel] = 1;
        rx_taken[channel] = 0;
        rx_body[channel] = 32 * pd_words;
        rx_crc[channel] = 16'hFFFF;
        rx_mask[channel] = whitening_seed(hop);
        for (int w = 0; w < 8; w++) begin
          rx_words[channel][w] = '0;
        end
      end
      return;
    end
    if (rx_complete[channel]) begin
      return;
    end
    data = value ^ rx_mask[channel][6];
    rx_mask[channel] = whitening_step(rx_mask[channel]);
    rx_crc[channel] = crc16_bit(rx_crc[channel], data);
    if (rx_taken[channel] < rx_body[channel]) begin
      rx_words[channel][rx_taken[channel] / 32] = {rx_words[channel][rx_taken[channel] / 32][30:0], data};
    end
    rx_taken[channel]++;
    rx_complete[channel] = (rx_taken[channel] == rx_body[channel] + 16);
  endfunction

  // ========================================================================
  // Deterministic stimulus numbers
  // ========================================================================

  // Stimulus does not use $urandom, so every start of a run sees the same air
  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Gaussian noise of the given deviation, rounded to a whole step
  function automatic int noise_sample(logic [31:0] a, logic [31:0] b, real sigma);
    real first;
    real second;
    first = (real'(mix(a, b, 32'h3C6E)) + 1.0) / 4294967296.0;
    second = real'(mix(a, b, 32'h5A17)) / 4294967296.0;
    return $rtoi($floor(sigma * $sqrt(-2.0 * $ln(first)) * $cos(TWO_PI * second) + 0.5));
  endfunction

endpackage
