// ==========================================================================
// activity_counter.sv: clk cycles in which one signal is high
// ==========================================================================

`timescale 1ns / 1ps

module activity_counter #(
  parameter int    ORDER = 0,
  parameter string UNIT  = "",
  parameter string LABEL = "",
  parameter string PATH  = ""
) (
  input logic clk,
  input logic counting,
  input logic level
);

  longint unsigned high;
  longint unsigned total;

  initial begin
    high  = 0;
    total = 0;
  end

  // Sampled at the clk edge, so a register counts in the cycle it holds
  always @(posedge clk) begin
    if (counting) begin
      total++;
      if (level) begin
        high++;
      end
    end
  end

  final begin
    $display("ACTIVITY\t%0d\t%s\t%s\t%s\t%0d\t%0d", ORDER, UNIT, LABEL, PATH, high, total);
  end

endmodule
