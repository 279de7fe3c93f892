// ==========================================================================
// tb_collar.sv: March C- collar on the 256x32 and 512x32 models
// ==========================================================================
`timescale 1ns/1ps

module tb_collar;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_enable = 1'b0;
  logic        bist_start = 1'b0;
  logic        inject_small = 1'b0;
  logic        inject_large = 1'b0;
  logic        plant_small = 1'b0;
  logic        plant_large = 1'b0;
  int          cycle = 0;
  int          errors = 0;

  always #4.255 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ========================================================================
  // Collars and memories
  // ========================================================================

  logic [31:0] small_rdata;
  logic        small_en;
  logic        small_men;
  logic        small_wen;
  logic        small_ren;
  logic [7:0]  small_addr;
  logic [31:0] small_din;
  logic        small_done;
  logic        small_fail;
  logic [31:0] large_rdata;
  logic        large_en;
  logic        large_men;
  logic        large_wen;
  logic        large_ren;
  logic [8:0]  large_addr;
  logic [31:0] large_din;
  logic        large_done;
  logic        large_fail;

  mbist_collar #(
    .ADDR_WIDTH (8)
  ) u_small_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .bist_enable    (bist_enable),
    .bist_start     (bist_start),
    .bist_inject    (inject_small),
    .rdata          (small_rdata),
    .sram_bist_en   (small_en),
    .sram_bist_men  (small_men),
    .sram_bist_wen  (small_wen),
    .sram_bist_ren  (small_ren),
    .sram_bist_addr (small_addr),
    .sram_bist_din  (small_din),
    .bist_done      (small_done),
    .bist_fail      (small_fail)
  );

  sram_256x32 u_small (
    .clk       (clk),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (8'd0),
    .din       (32'd0),
    .rdata     (small_rdata),
    .bist_en   (small_en),
    .bist_men  (small_men),
    .bist_wen  (small_wen),
    .bist_ren  (small_ren),
    .bist_addr (small_addr),
    .bist_din  (small_din)
  );

  mbist_collar #(
    .ADDR_WIDTH (9)
  ) u_large_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .bist_enable    (bist_enable),
    .bist_start     (bist_start),
    .bist_inject    (inject_large),
    .rdata          (large_rdata),
    .sram_bist_en   (large_en),
    .sram_bist_men  (large_men),
    .sram_bist_wen  (large_wen),
    .sram_bist_ren  (large_ren),
    .sram_bist_addr (large_addr),
    .sram_bist_din  (large_din),
    .bist_done      (large_done),
    .bist_fail      (large_fail)
  );

  sram_512x32 u_large (
    .clk       (clk),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (9'd0),
    .din       (32'd0),
    .rdata     (large_rdata),
    .bist_en   (large_en),
    .bist_men  (large_men),
    .bist_wen  (large_wen),
    .bist_ren  (large_ren),
    .bist_addr (large_addr),
    .bist_din  (large_din)
  );

  // Planted faults: one bit stuck at 0 in each memory
  always @(negedge clk) begin
    if (plant_small) begin
      u_small.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h37][13] = 1'b0;
    end
    if (plant_large) begin
      u_large.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[9'h1FF][31] = 1'b1;
    end
  end

  // ========================================================================
  // Runs
  // ========================================================================

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic march(input logic expect_small_fail, input logic expect_large_fail,
                       input string name);
    int start;
    int small_cycles;
    int large_cycles;
    start = cycle;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start   = 1'b0;
    small_cycles = 0;
    large_cycles = 0;
    if (small_done || large_done) begin
      fail("done not cleared by the start");
    end
    while (!(small_done && large_done)) begin
      @(negedge clk);
      if (small_done && small_cycles == 0) begin
        small_cycles = cycle - start;
      end
      if (large_done && large_cycles == 0) begin
        large_cycles = cycle - start;
      end
      if (cycle - start > 20000) begin
        fail("collar never done");
        return;
      end
    end
    $display("%s: 256 words %0d cycles fail %b, 512 words %0d cycles fail %b",
             name, small_cycles, small_fail, large_cycles, large_fail);
    if (small_fail !== expect_small_fail || large_fail !== expect_large_fail) begin
      fail($sformatf("%s: fail flags %b %b, expected %b %b", name,
                     small_fail, large_fail, expect_small_fail, expect_large_fail));
    end
    if (small_cycles > 20 * 256 + 8 || large_cycles > 20 * 512 + 8) begin
      fail("run longer than 20 operations per word plus the pipeline");
    end
    repeat (5) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    bist_enable = 1'b1;
    repeat (2) @(negedge clk);

    march(1'b0, 1'b0, "clean");

    // Last background left in the array
    for (int index = 0; index < 512; index++) begin
      if (u_large.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index]
          !== (index[0] ? 32'hAAAAAAAA : 32'h55555555)) begin
        fail($sformatf("word %0d does not hold the checkerboard", index));
        break;
      end
    end

    inject_small = 1'b1;
    march(1'b1, 1'b0, "inject 256");
    inject_small = 1'b0;
    inject_large = 1'b1;
    march(1'b0, 1'b1, "inject 512");
    inject_large = 1'b0;
    march(1'b0, 1'b0, "clean again");

    plant_small = 1'b1;
    plant_large = 1'b1;
    march(1'b1, 1'b1, "planted faults");
    plant_small = 1'b0;
    plant_large = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS tb_collar");
    end else begin
      $display("BENCH FAIL tb_collar: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL tb_collar: watchdog");
    $finish;
  end

endmodule
