// ==========================================================================
// sram_macros.sv: formal models of the single-port BIST SRAM macros
// ==========================================================================

// Port selection, masked write, write-through read and held output as
// in the kit's behavioural model. The RTL ties A_BIST_CLK to A_CLK, so
// one clock serves both ports.
module sram_1p_formal #(
  parameter int WORDS = 256,
  parameter int ABITS = 8
) (
  input  logic             clk,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [ABITS-1:0] addr,
  input  logic [31:0]      din,
  input  logic [31:0]      bm,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [ABITS-1:0] bist_addr,
  input  logic [31:0]      bist_din,
  input  logic [31:0]      bist_bm,
  output logic [31:0]      dout
);

  logic [31:0]      memory [WORDS];
  logic             port_men;
  logic             port_wen;
  logic             port_ren;
  logic [ABITS-1:0] port_addr;
  logic [31:0]      port_din;
  logic [31:0]      port_bm;
  logic [31:0]      merged;

  // Both copies power up with the same, all-zero contents
  initial begin
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = 32'd0;
    end
  end

  assign port_men  = bist_en ? bist_men  : men;
  assign port_wen  = bist_en ? bist_wen  : wen;
  assign port_ren  = bist_en ? bist_ren  : ren;
  assign port_addr = bist_en ? bist_addr : addr;
  assign port_din  = bist_en ? bist_din  : din;
  assign port_bm   = bist_en ? bist_bm   : bm;
  assign merged    = (memory[port_addr] & ~port_bm) | (port_din & port_bm);

  always_ff @(posedge clk) begin
    if (port_men && port_wen) begin
      memory[port_addr] <= merged;
      if (port_ren) begin
        dout <= merged;
      end
    end else if (port_men && port_ren) begin
      dout <= memory[port_addr];
    end
  end

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  sram_1p_formal #(
    .WORDS (256),
    .ABITS (8)
  ) u_array (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM),
    .dout      (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  sram_1p_formal #(
    .WORDS (512),
    .ABITS (9)
  ) u_array (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM),
    .dout      (A_DOUT)
  );

endmodule
