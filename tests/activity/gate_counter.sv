// ==========================================================================
// gate_counter.sv: clk cycles in which one clock gate is open
// ==========================================================================

`timescale 1ns / 1ps

module gate_counter (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned open;
  longint unsigned total;

  initial begin
    open  = 0;
    total = 0;
  end

  // Same window as the probe's rows, on the gate's own clk
  always @(posedge clk) begin
    if (moorhen_bb_tb.u_activity_probe.counting) begin
      total++;
      if (enable || test_enable) begin
        open++;
      end
    end
  end

  // The bound instance's path ends in this counter's own name, which the
  // table drops to leave the gate's path
  final begin
    $display("GATE\t%m\t%0d\t%0d", open, total);
  end

endmodule
