// ==========================================================================
// clamp_replay_tb.sv: replays a freq clamp witness through the RTL
// ==========================================================================

module clamp_replay_tb;

  parameter int  TAPS    = 12;
  localparam int SAMPLES = TAPS + 1;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              align = 1'b0;
  logic              sample_valid = 1'b0;
  logic signed [5:0] sample_i = '0;
  logic signed [5:0] sample_q = '0;
  logic              filt_valid;
  logic signed [6:0] filt_i;
  logic signed [6:0] filt_q;
  logic              freq_valid;
  logic signed [9:0] freq;

  logic signed [5:0] samples_i [SAMPLES];
  logic signed [5:0] samples_q [SAMPLES];
  int                outputs;

  always #5 clk = ~clk;

  chan_filter #(
    .TAPS (TAPS)
  ) u_chan_filter (
    .clk          (clk),
    .rst_n        (rst_n),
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
    .align      (align),
    .filt_valid (filt_valid),
    .filt_i     (filt_i),
    .filt_q     (filt_q),
    .freq_valid (freq_valid),
    .freq       (freq)
  );

  // Every output is printed; the last one is the witness
  always @(posedge clk) begin
    if (freq_valid) begin
      outputs <= outputs + 1;
      $display("FREQ %0d FILT %0d %0d", freq, filt_i, filt_q);
    end
  end

  // Oldest sample first, one every 15 cycles, as rf_rx delivers them
  initial begin
    outputs = 0;
    $readmemh("witness.hex", samples_i, 0, SAMPLES - 1);
    $readmemh("witness_q.hex", samples_q, 0, SAMPLES - 1);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    align <= 1'b1;
    @(posedge clk);
    align <= 1'b0;
    repeat (14) @(posedge clk);
    for (int index = SAMPLES - 1; index >= 0; index--) begin
      sample_valid <= 1'b1;
      sample_i     <= samples_i[index];
      sample_q     <= samples_q[index];
      @(posedge clk);
      sample_valid <= 1'b0;
      repeat (14) @(posedge clk);
    end
    repeat (30) @(posedge clk);
    $display("OUTPUTS %0d", outputs);
    $finish;
  end

endmodule
