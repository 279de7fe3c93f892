// ==========================================================================
// mbist_collar.sv: March C- engine and comparator for one SRAM
// ==========================================================================

module mbist_collar #(
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  bist_enable,
  input  logic                  bist_start,
  input  logic                  bist_inject,
  input  logic [31:0]           rdata,
  output logic                  sram_bist_en,
  output logic                  sram_bist_men,
  output logic                  sram_bist_wen,
  output logic                  sram_bist_ren,
  output logic [ADDR_WIDTH-1:0] sram_bist_addr,
  output logic [31:0]           sram_bist_din,
  output logic                  bist_done,
  output logic                  bist_fail
);

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR  = '1;
  localparam logic [31:0]           EVEN_CHECK = 32'h55555555;
  localparam logic [31:0]           ODD_CHECK  = 32'hAAAAAAAA;

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] FIRST_DOWN = 3'd3;
  localparam logic [2:0] LAST_DOWN  = 3'd4;
  localparam logic [2:0] LAST_ELEM  = 3'd5;

  logic                  running;
  logic                  checkerboard;
  logic [2:0]            element;
  logic                  write_half;
  logic [ADDR_WIDTH-1:0] address;
  logic                  inject_pending;
  logic                  do_read;
  logic                  has_write;
  logic                  down;
  logic                  element_end;
  logic                  last_op;
  logic [2:0]            next_element;
  logic                  write_value;
  logic                  read_value;
  logic [31:0]           background;
  logic [2:0]            read_stage;
  logic [2:0]            last_stage;
  logic [2:0]            value_stage;
  logic [2:0]            check_stage;
  logic [2:0]            odd_stage;
  logic [31:0]           expected;
  logic                  clock_enable;
  logic                  gated_clk;

  // Operation decode
  assign do_read      = (element != 3'd0) & ~write_half;
  assign has_write    = (element != LAST_ELEM);
  assign down         = (element == FIRST_DOWN) | (element == LAST_DOWN);
  assign element_end  = down ? (address == '0) : (address == LAST_ADDR);
  assign last_op      = checkerboard & (element == LAST_ELEM) & element_end;
  assign next_element = element + 3'd1;
  assign write_value  = element[0];
  assign read_value   = ~element[0];
  assign background   = checkerboard ? (address[0] ? ODD_CHECK : EVEN_CHECK) : 32'd0;

  // Collar clock gate. sram_bist_en follows bist_enable one edge later, so the
  // gate stays open while the two differ to pass both changes of A_BIST_EN.
  // The value, checkerboard and odd stages can keep stale bits while it is
  // shut, which is harmless because they are read only with read_stage[2].
  assign clock_enable = bist_start | running | (bist_enable ^ sram_bist_en) | sram_bist_men
                      | (|read_stage) | (|last_stage);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Address sequencer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      checkerboard   <= 1'b0;
      element        <= 3'd0;
      write_half     <= 1'b0;
      address        <= '0;
      inject_pending <= 1'b0;
    end else if (bist_start) begin
      running        <= 1'b1;
      checkerboard   <= 1'b0;
      element        <= 3'd0;
      write_half     <= 1'b0;
      address        <= '0;
      inject_pending <= bist_inject;
    end else if (running) begin
      inject_pending <= 1'b0;
      if (do_read && has_write) begin
        write_half <= 1'b1;
      end else begin
        write_half <= 1'b0;
        if (!element_end) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end else if (element != LAST_ELEM) begin
          element <= next_element;
          address <= (next_element == FIRST_DOWN || next_element == LAST_DOWN) ? LAST_ADDR : '0;
        end else begin
          element      <= 3'd0;
          address      <= '0;
          checkerboard <= 1'b1;
          running      <= ~checkerboard;
        end
      end
    end
  end

  // BIST port registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_en   <= 1'b0;
      sram_bist_men  <= 1'b0;
      sram_bist_wen  <= 1'b0;
      sram_bist_ren  <= 1'b0;
      sram_bist_addr <= '0;
      sram_bist_din  <= 32'd0;
    end else begin
      sram_bist_en  <= bist_enable;
      sram_bist_men <= running & ~bist_start;
      sram_bist_wen <= running & ~bist_start & ~do_read;
      sram_bist_ren <= running & ~bist_start & do_read;
      if (running) begin
        sram_bist_addr <= address;
        sram_bist_din  <= (background ^ {32{write_value}}) ^ {31'd0, inject_pending};
      end
    end
  end

  // Expected data pipeline: BIST register, macro edge, capture register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage  <= 3'd0;
      last_stage  <= 3'd0;
      value_stage <= 3'd0;
      check_stage <= 3'd0;
      odd_stage   <= 3'd0;
    end else begin
      read_stage  <= {read_stage[1:0], running & ~bist_start & do_read};
      last_stage  <= {last_stage[1:0], running & ~bist_start & last_op};
      value_stage <= {value_stage[1:0], read_value};
      check_stage <= {check_stage[1:0], checkerboard};
      odd_stage   <= {odd_stage[1:0], address[0]};
    end
  end

  assign expected = (check_stage[2] ? (odd_stage[2] ? ODD_CHECK : EVEN_CHECK) : 32'd0)
                  ^ {32{value_stage[2]}};

  // Compare one cycle after the capture register loads
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (bist_start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      if (read_stage[2] && rdata != expected) begin
        bist_fail <= 1'b1;
      end
      if (last_stage[2]) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
