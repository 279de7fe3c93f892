// ==========================================================================
// demod_tb.sv: demodulator chain against the bit-exact model
// ==========================================================================

module demod_tb #(
  parameter int TAPS = 16
);

  localparam int MEMORY_WORDS = 1 << 20;
  localparam int FLUSH_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // ========================================================================
  // Strobes and chain
  // ========================================================================

  logic [2:0] phase_count = 3'd0;
  logic       capture_strobe = 1'b0;
  logic       launch_strobe = 1'b0;
  logic [3:0] rxd = 4'd0;
  logic       align = 1'b0;
  logic       rx_enable = 1'b0;
  logic       search = 1'b0;
  logic [2:0] threshold = 3'd2;
  logic       scan_en = 1'b0;

  always @(posedge clk) begin
    phase_count    <= (phase_count == 3'd4) ? 3'd0 : phase_count + 3'd1;
    capture_strobe <= (phase_count == 3'd3);
    launch_strobe  <= capture_strobe;
  end

  logic              sample_valid;
  logic [5:0]        sample_i;
  logic [5:0]        sample_q;
  logic              filt_valid;
  logic signed [6:0] filt_i;
  logic signed [6:0] filt_q;
  logic              freq_valid;
  logic signed [9:0] freq;
  logic              soft_valid;
  logic signed [9:0] soft_value;
  logic              bit_valid;
  logic              bit_value;
  logic              sync_found;
  logic              out_valid;
  logic              out_bit;

  rf_rx u_rf_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture_strobe (capture_strobe),
    .launch_strobe  (launch_strobe),
    .rxd            (rxd),
    .align          (align),
    .rx_enable      (rx_enable),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q)
  );

  chan_filter #(
    .TAPS (TAPS)
  ) u_chan_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .align        (align),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .filt_valid   (filt_valid),
    .filt_i       (filt_i),
    .filt_q       (filt_q)
  );

  freq_disc u_freq_disc (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .align      (align),
    .filt_valid (filt_valid),
    .filt_i     (filt_i),
    .filt_q     (filt_q),
    .freq_valid (freq_valid),
    .freq       (freq)
  );

  timing_rec u_timing_rec (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .align      (align),
    .freq_valid (freq_valid),
    .freq       (freq),
    .soft_valid (soft_valid),
    .soft_value (soft_value)
  );

  slicer u_slicer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .align      (align),
    .soft_valid (soft_valid),
    .soft_value (soft_value),
    .bit_valid  (bit_valid),
    .bit_value  (bit_value)
  );

  sync_corr u_sync_corr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .align      (align),
    .bit_valid  (bit_valid),
    .bit_value  (bit_value),
    .search     (search),
    .threshold  (threshold),
    .sync_found (sync_found),
    .out_valid  (out_valid),
    .out_bit    (out_bit)
  );

  // ========================================================================
  // Vectors
  // ========================================================================

  // Per burst: a header of eight words (samples, threshold, search, gap,
  // soft count, sync count, last sample, last bit), then the samples,
  // filter outputs, discriminator outputs, soft values, bits and sync
  // indices of the model
  logic [31:0] memory [MEMORY_WORDS];
  int          burst_base;
  int          sample_count;
  int          soft_count;
  int          sync_count;
  int          last_sample;
  int          last_bit;
  int          filt_base;
  int          freq_base;
  int          soft_base;
  int          bit_base;
  int          sync_base;

  int filt_index;
  int freq_index;
  int soft_index;
  int bit_index;
  int out_index;
  int sync_index;
  int errors;
  int cycle;
  int capture_index;
  int last_capture_cycle;
  int last_out_cycle;
  int latency_max;

  function automatic logic [3:0] nibble(input int capture);
    int          position;
    logic [31:0] sample;
    position = capture - 3;
    if (position < 0 || position >= 3 * sample_count) begin
      return 4'd0;
    end
    sample = memory[burst_base + 8 + position / 3];
    case (position % 3)
      0:       return sample[11:8];
      1:       return sample[7:4];
      default: return sample[3:0];
    endcase
  endfunction

  // Radio: a new nibble after each capture edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rx_enable && capture_strobe) begin
      capture_index <= capture_index + 1;
      rxd           <= nibble(capture_index + 2);
      if (capture_index + 1 == 3 * last_sample + 5) begin
        last_capture_cycle <= cycle;
      end
    end
  end

  // ========================================================================
  // Monitors
  // ========================================================================

  task automatic check(input string what, input int index, input int count,
                       input logic [31:0] got, input logic [31:0] expected);
    if (index >= count) begin
      errors++;
      if (errors < 20) $display("ERROR %s %0d: extra output %0h", what, index, got);
    end else if (got !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR %s %0d: rtl %0h model %0h", what, index, got, expected);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (filt_valid) begin
        check("filt", filt_index, sample_count, {18'd0, filt_i, filt_q},
              memory[filt_base + filt_index]);
        filt_index++;
      end
      if (freq_valid) begin
        check("freq", freq_index, sample_count, {22'd0, freq},
              memory[freq_base + freq_index]);
        freq_index++;
      end
      if (soft_valid) begin
        check("soft", soft_index, soft_count, {22'd0, soft_value},
              memory[soft_base + soft_index]);
        soft_index++;
      end
      if (bit_valid) begin
        check("bit", bit_index, soft_count, {31'd0, bit_value},
              memory[bit_base + bit_index]);
        bit_index++;
      end
      if (out_valid) begin
        check("out", out_index, soft_count, {31'd0, out_bit},
              memory[bit_base + out_index]);
        if (out_index == last_bit) begin
          last_out_cycle <= cycle;
        end
        if (sync_found) begin
          check("sync", sync_index, sync_count, out_index,
                memory[sync_base + sync_index]);
          sync_index++;
        end
        out_index++;
      end else if (sync_found) begin
        errors++;
        $display("ERROR sync_found without out_valid");
      end
    end
  end

  // ========================================================================
  // Sequence
  // ========================================================================

  initial begin
    string path;
    int    bursts;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    $readmemh(path, memory);
    bursts      = memory[0];
    burst_base  = 1;
    errors      = 0;
    cycle       = 0;
    latency_max = 0;
    repeat (7) @(posedge clk);
    rst_n = 1'b1;

    for (int burst = 0; burst < bursts; burst++) begin
      sample_count = memory[burst_base];
      threshold    = memory[burst_base + 1][2:0];
      search       = memory[burst_base + 2][0];
      soft_count   = memory[burst_base + 4];
      sync_count   = memory[burst_base + 5];
      last_sample  = memory[burst_base + 6];
      last_bit     = memory[burst_base + 7];
      filt_base    = burst_base + 8 + sample_count;
      freq_base    = filt_base + sample_count;
      soft_base    = freq_base + sample_count;
      bit_base     = soft_base + soft_count;
      sync_base    = bit_base + soft_count;
      repeat (memory[burst_base + 3]) @(posedge clk);

      // Receive word: align in a launch strobe cycle; the radio sends idle
      // nibbles until nibble 0 at the third capture strobe
      do begin
        @(posedge clk);
        #1;
      end while (!capture_strobe);
      @(posedge clk);
      #1;
      align              = 1'b1;
      rx_enable          = 1'b1;
      filt_index         = 0;
      freq_index         = 0;
      soft_index         = 0;
      bit_index          = 0;
      out_index          = 0;
      sync_index         = 0;
      capture_index      = 0;
      rxd                = nibble(1);
      last_capture_cycle = -1;
      last_out_cycle     = -1;
      @(posedge clk);
      #1;
      align = 1'b0;
      while (capture_index < 3 * sample_count + 2) begin
        @(posedge clk);
        #1;
      end
      @(posedge clk);
      #1;
      rx_enable = 1'b0;
      repeat (FLUSH_CYCLES) @(posedge clk);

      if (filt_index != sample_count || freq_index != sample_count ||
          soft_index != soft_count || bit_index != soft_count ||
          out_index != soft_count || sync_index != sync_count) begin
        errors++;
        $display({"ERROR burst %0d counts: filt %0d/%0d freq %0d/%0d ",
                  "soft %0d/%0d bit %0d out %0d sync %0d/%0d"},
                 burst, filt_index, sample_count, freq_index, sample_count,
                 soft_index, soft_count, bit_index, out_index, sync_index,
                 sync_count);
      end
      if (last_bit >= 0 && last_capture_cycle >= 0 && last_out_cycle >= 0) begin
        $display("LATENCY burst %0d %0d cycles", burst,
                 last_out_cycle - last_capture_cycle);
        if (last_out_cycle - last_capture_cycle > latency_max) begin
          latency_max = last_out_cycle - last_capture_cycle;
        end
      end
      $display("burst %0d: %0d samples, %0d bits, %0d sync, errors so far %0d",
               burst, sample_count, soft_count, sync_count, errors);
      burst_base = sync_base + sync_count;
    end

    $display("LATENCY max %0d cycles", latency_max);
    if (errors == 0) begin
      $display("DEMOD TEST PASS TAPS=%0d", TAPS);
    end else begin
      $display("DEMOD TEST FAIL TAPS=%0d errors=%0d", TAPS, errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

endmodule
