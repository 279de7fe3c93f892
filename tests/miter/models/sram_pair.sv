// ==========================================================================
// sram_pair.sv: one SRAM shared by the clean and the mutated copy
// ==========================================================================

// The array itself is not kept. A read returns a free word that both
// copies share in that cycle, which covers every content the real array
// can hold. That is sound only while both copies write exactly alike and
// read alike addresses together, which the assertions below require.
module sram_pair_core #(
  parameter int ABITS = 8
) (
  input  logic             clk,
  input  logic [31:0]      stored,
  input  logic             clean_men,
  input  logic             clean_wen,
  input  logic             clean_ren,
  input  logic [ABITS-1:0] clean_addr,
  input  logic [31:0]      clean_din,
  input  logic [31:0]      clean_bm,
  input  logic             mutant_men,
  input  logic             mutant_wen,
  input  logic             mutant_ren,
  input  logic [ABITS-1:0] mutant_addr,
  input  logic [31:0]      mutant_din,
  input  logic [31:0]      mutant_bm,
  output logic [31:0]      clean_dout,
  output logic [31:0]      mutant_dout
);

  logic clean_write;
  logic mutant_write;
  logic clean_read;
  logic mutant_read;

  assign clean_write  = clean_men && clean_wen;
  assign mutant_write = mutant_men && mutant_wen;
  assign clean_read   = clean_men && !clean_wen && clean_ren;
  assign mutant_read  = mutant_men && !mutant_wen && mutant_ren;

  always_ff @(posedge clk) begin
    if (clean_write) begin
      if (clean_ren) begin
        clean_dout <= (stored & ~clean_bm) | (clean_din & clean_bm);
      end
    end else if (clean_read) begin
      clean_dout <= stored;
    end
    if (mutant_write) begin
      if (mutant_ren) begin
        mutant_dout <= (stored & ~mutant_bm) | (mutant_din & mutant_bm);
      end
    end else if (mutant_read) begin
      mutant_dout <= stored;
    end
  end

  // Cut conditions
  always_comb begin
    assert (clean_write == mutant_write);
    if (clean_write) begin
      assert (clean_addr == mutant_addr);
      assert (clean_bm == mutant_bm);
      assert ((clean_din & clean_bm) == (mutant_din & mutant_bm));
    end
    if (clean_read && mutant_read) begin
      assert (clean_addr == mutant_addr);
    end
  end

endmodule

module sram_pair_256x32 (
  input  logic        clean_A_CLK,
  input  logic        clean_A_MEN,
  input  logic        clean_A_WEN,
  input  logic        clean_A_REN,
  input  logic [7:0]  clean_A_ADDR,
  input  logic [31:0] clean_A_DIN,
  input  logic        clean_A_DLY,
  output logic [31:0] clean_A_DOUT,
  input  logic [31:0] clean_A_BM,
  input  logic        clean_A_BIST_CLK,
  input  logic        clean_A_BIST_EN,
  input  logic        clean_A_BIST_MEN,
  input  logic        clean_A_BIST_WEN,
  input  logic        clean_A_BIST_REN,
  input  logic [7:0]  clean_A_BIST_ADDR,
  input  logic [31:0] clean_A_BIST_DIN,
  input  logic [31:0] clean_A_BIST_BM,
  input  logic        mutant_A_CLK,
  input  logic        mutant_A_MEN,
  input  logic        mutant_A_WEN,
  input  logic        mutant_A_REN,
  input  logic [7:0]  mutant_A_ADDR,
  input  logic [31:0] mutant_A_DIN,
  input  logic        mutant_A_DLY,
  output logic [31:0] mutant_A_DOUT,
  input  logic [31:0] mutant_A_BM,
  input  logic        mutant_A_BIST_CLK,
  input  logic        mutant_A_BIST_EN,
  input  logic        mutant_A_BIST_MEN,
  input  logic        mutant_A_BIST_WEN,
  input  logic        mutant_A_BIST_REN,
  input  logic [7:0]  mutant_A_BIST_ADDR,
  input  logic [31:0] mutant_A_BIST_DIN,
  input  logic [31:0] mutant_A_BIST_BM
);

  logic [31:0] stored;

  assign stored = $anyseq;

  sram_pair_core #(
    .ABITS (8)
  ) u_core (
    .clk         (clean_A_CLK),
    .stored      (stored),
    .clean_men   (clean_A_BIST_EN ? clean_A_BIST_MEN : clean_A_MEN),
    .clean_wen   (clean_A_BIST_EN ? clean_A_BIST_WEN : clean_A_WEN),
    .clean_ren   (clean_A_BIST_EN ? clean_A_BIST_REN : clean_A_REN),
    .clean_addr  (clean_A_BIST_EN ? clean_A_BIST_ADDR : clean_A_ADDR),
    .clean_din   (clean_A_BIST_EN ? clean_A_BIST_DIN : clean_A_DIN),
    .clean_bm    (clean_A_BIST_EN ? clean_A_BIST_BM : clean_A_BM),
    .mutant_men  (mutant_A_BIST_EN ? mutant_A_BIST_MEN : mutant_A_MEN),
    .mutant_wen  (mutant_A_BIST_EN ? mutant_A_BIST_WEN : mutant_A_WEN),
    .mutant_ren  (mutant_A_BIST_EN ? mutant_A_BIST_REN : mutant_A_REN),
    .mutant_addr (mutant_A_BIST_EN ? mutant_A_BIST_ADDR : mutant_A_ADDR),
    .mutant_din  (mutant_A_BIST_EN ? mutant_A_BIST_DIN : mutant_A_DIN),
    .mutant_bm   (mutant_A_BIST_EN ? mutant_A_BIST_BM : mutant_A_BM),
    .clean_dout  (clean_A_DOUT),
    .mutant_dout (mutant_A_DOUT)
  );

endmodule

module sram_pair_512x32 (
  input  logic        clean_A_CLK,
  input  logic        clean_A_MEN,
  input  logic        clean_A_WEN,
  input  logic        clean_A_REN,
  input  logic [8:0]  clean_A_ADDR,
  input  logic [31:0] clean_A_DIN,
  input  logic        clean_A_DLY,
  output logic [31:0] clean_A_DOUT,
  input  logic [31:0] clean_A_BM,
  input  logic        clean_A_BIST_CLK,
  input  logic        clean_A_BIST_EN,
  input  logic        clean_A_BIST_MEN,
  input  logic        clean_A_BIST_WEN,
  input  logic        clean_A_BIST_REN,
  input  logic [8:0]  clean_A_BIST_ADDR,
  input  logic [31:0] clean_A_BIST_DIN,
  input  logic [31:0] clean_A_BIST_BM,
  input  logic        mutant_A_CLK,
  input  logic        mutant_A_MEN,
  input  logic        mutant_A_WEN,
  input  logic        mutant_A_REN,
  input  logic [8:0]  mutant_A_ADDR,
  input  logic [31:0] mutant_A_DIN,
  input  logic        mutant_A_DLY,
  output logic [31:0] mutant_A_DOUT,
  input  logic [31:0] mutant_A_BM,
  input  logic        mutant_A_BIST_CLK,
  input  logic        mutant_A_BIST_EN,
  input  logic        mutant_A_BIST_MEN,
  input  logic        mutant_A_BIST_WEN,
  input  logic        mutant_A_BIST_REN,
  input  logic [8:0]  mutant_A_BIST_ADDR,
  input  logic [31:0] mutant_A_BIST_DIN,
  input  logic [31:0] mutant_A_BIST_BM
);

  logic [31:0] stored;

  assign stored = $anyseq;

  sram_pair_core #(
    .ABITS (9)
  ) u_core (
    .clk         (clean_A_CLK),
    .stored      (stored),
    .clean_men   (clean_A_BIST_EN ? clean_A_BIST_MEN : clean_A_MEN),
    .clean_wen   (clean_A_BIST_EN ? clean_A_BIST_WEN : clean_A_WEN),
    .clean_ren   (clean_A_BIST_EN ? clean_A_BIST_REN : clean_A_REN),
    .clean_addr  (clean_A_BIST_EN ? clean_A_BIST_ADDR : clean_A_ADDR),
    .clean_din   (clean_A_BIST_EN ? clean_A_BIST_DIN : clean_A_DIN),
    .clean_bm    (clean_A_BIST_EN ? clean_A_BIST_BM : clean_A_BM),
    .mutant_men  (mutant_A_BIST_EN ? mutant_A_BIST_MEN : mutant_A_MEN),
    .mutant_wen  (mutant_A_BIST_EN ? mutant_A_BIST_WEN : mutant_A_WEN),
    .mutant_ren  (mutant_A_BIST_EN ? mutant_A_BIST_REN : mutant_A_REN),
    .mutant_addr (mutant_A_BIST_EN ? mutant_A_BIST_ADDR : mutant_A_ADDR),
    .mutant_din  (mutant_A_BIST_EN ? mutant_A_BIST_DIN : mutant_A_DIN),
    .mutant_bm   (mutant_A_BIST_EN ? mutant_A_BIST_BM : mutant_A_BM),
    .clean_dout  (clean_A_DOUT),
    .mutant_dout (mutant_A_DOUT)
  );

endmodule
