// ==========================================================================
// collar_runs_tb.sv: whole MBIST runs with planted array faults
// ==========================================================================

module collar_runs_tb;

  localparam int RUNS = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_mbist_start = 1'b0;
  logic [7:0]  cfg_mbist_inject = 8'h00;
  logic [7:0]  other_done = 8'h00;
  logic [9:0]  mbist_result;
  logic        mbist_busy;
  logic        mbist_done_pulse;
  logic        quiesce;
  logic        bist_port_on;
  logic        tx_grant;
  logic        tx_valid;
  logic        center_ack;
  logic [31:0] rdata;
  int          cycles;

  always #5 clk = ~clk;

  buffer_scope u_scope (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .func_rst_n       (1'b0),
    .rx_write         (1'b0),
    .rx_addr          (8'd0),
    .rx_data          (32'd0),
    .tx_read          (1'b0),
    .tx_addr          (6'd0),
    .tx_grant         (tx_grant),
    .tx_valid         (tx_valid),
    .buf_req          (1'b0),
    .buf_write        (1'b0),
    .buf_addr         (8'd0),
    .buf_wdata        (32'd0),
    .center_ack       (center_ack),
    .rdata            (rdata),
    .cfg_mbist_start  (cfg_mbist_start),
    .cfg_mbist_inject (cfg_mbist_inject),
    .cfg_run          (1'b0),
    .cfg_tables_valid (1'b0),
    .cfg_track_reset  (5'h1F),
    .sched_running    (1'b0),
    .other_done       (other_done),
    .other_fail       (8'h00),
    .quiesce          (quiesce),
    .bist_port_on     (bist_port_on),
    .mbist_busy       (mbist_busy),
    .mbist_done_pulse (mbist_done_pulse),
    .mbist_result     (mbist_result)
  );

  // Bit flip in the slot buffer array
  task automatic plant(input int word, input int bit_index);
    u_scope.u_slot_buf.u_sram.u_macro.u_array.memory[word][bit_index] ^= 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int run = 0; run < RUNS; run++) begin
      repeat (20) @(posedge clk);
      cfg_mbist_inject = (run < 6 && run % 2 == 1) ? 8'h02 : 8'h00;
      other_done       = 8'h00;
      @(negedge clk);
      cfg_mbist_start = 1'b1;
      @(negedge clk);
      cfg_mbist_start = 1'b0;
      cycles = 0;

      while (!mbist_done_pulse) begin
        @(posedge clk);
        cycles++;

        // The 512-word collars end later, a little later in each run
        if (cycles == 11000 + 3 * run) begin
          other_done = 8'hFF;
        end

        // Faults in a plain up, a down and a checkerboard element
        if (run == 6 && cycles == 300) plant(200, 3);
        if (run == 7 && cycles == 1500) plant(40, 3);
        if (run == 8 && cycles == 3000) plant(151, 9);
        if (run == 9 && cycles == 3001) plant(151, 9);
        if (run == 9 && cycles == 3002) plant(152, 9);
      end

      @(posedge clk);
      $display("run %0d inject %02h result %03h cycles %0d", run, cfg_mbist_inject, mbist_result,
               cycles);
    end
    $finish;
  end

endmodule
