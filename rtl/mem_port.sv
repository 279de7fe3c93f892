// ==========================================================================
// mem_port.sv: two-master lock arbiter around one center SRAM
// ==========================================================================

module mem_port #(
  parameter int ADDR_WIDTH = 8,
  parameter bit HOST_FIRST = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Host master
  input  logic                  h_req,
  output logic                  h_grant,
  input  logic                  h_en,
  input  logic                  h_we,
  input  logic [ADDR_WIDTH-1:0] h_addr,
  input  logic [31:0]           h_wdata,
  output logic                  h_rvalid,
  output logic [31:0]           h_rdata,

  // Unit master
  input  logic                  m_req,
  output logic                  m_grant,
  input  logic                  m_en,
  input  logic                  m_we,
  input  logic [ADDR_WIDTH-1:0] m_addr,
  input  logic [31:0]           m_wdata,
  output logic                  m_rvalid,
  output logic [31:0]           m_rdata,

  // Memory BIST
  input  logic                  bist_quiesce,
  input  logic                  bist_enable,
  input  logic                  bist_start,
  input  logic                  bist_inject,
  output logic                  bist_done,
  output logic                  bist_fail
);

  logic       host_owner_q;
  logic       unit_owner_q;
  logic       sram_wen_q;
  logic       sram_ren_q;
  logic [2:0] host_read_q;
  logic [2:0] unit_read_q;

  // ------------------------------------------------------------------------
  // Port clock gate
  // ------------------------------------------------------------------------

  logic port_enable;
  logic port_clk;

  // The write and read enables stand for men, which quiesce can hold low while they are set
  assign port_enable = h_req || m_req
                    || host_owner_q || unit_owner_q
                    || sram_wen_q || sram_ren_q
                    || (host_read_q != 3'd0) || (unit_read_q != 3'd0);

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // ------------------------------------------------------------------------
  // Lock arbiter
  // ------------------------------------------------------------------------

  logic owner_released;
  logic host_wins;
  logic unit_wins;

  assign owner_released = !(host_owner_q && h_req) && !(unit_owner_q && m_req);
  assign host_wins      = h_req && (HOST_FIRST || !m_req);
  assign unit_wins      = m_req && (!HOST_FIRST || !h_req);

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_owner_q <= 1'b0;
      unit_owner_q <= 1'b0;
    end else if (owner_released) begin
      host_owner_q <= host_wins;
      unit_owner_q <= unit_wins;
    end
  end

  assign h_grant = host_owner_q;
  assign m_grant = unit_owner_q;

  // ------------------------------------------------------------------------
  // Macro input registers
  // ------------------------------------------------------------------------

  logic                  host_access;
  logic                  unit_access;
  logic                  select_en;
  logic                  select_we;
  logic [ADDR_WIDTH-1:0] select_addr;
  logic [31:0]           select_wdata;

  assign host_access  = host_owner_q && h_en;
  assign unit_access  = unit_owner_q && m_en;
  assign select_en    = host_access || unit_access;
  assign select_we    = host_owner_q ? h_we    : m_we;
  assign select_addr  = host_owner_q ? h_addr  : m_addr;
  assign select_wdata = host_owner_q ? h_wdata : m_wdata;

  logic                  sram_men_q;
  logic [ADDR_WIDTH-1:0] sram_addr_q;
  logic [31:0]           sram_din_q;

  // Quiesce gates the enable register's D input to keep test logic off the macro pin
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men_q <= 1'b0;
      sram_wen_q <= 1'b0;
      sram_ren_q <= 1'b0;
    end else begin
      sram_men_q <= select_en && !bist_quiesce;
      sram_wen_q <= select_en && select_we;
      sram_ren_q <= select_en && !select_we;
    end
  end

  always_ff @(posedge port_clk) begin
    if (select_en) begin
      sram_addr_q <= select_addr;
      sram_din_q  <= select_wdata;
    end
  end

  // ------------------------------------------------------------------------
  // Read return
  // ------------------------------------------------------------------------

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_q <= '0;
      unit_read_q <= '0;
    end else begin
      host_read_q <= {host_read_q[1:0], host_access && !h_we && !bist_quiesce};
      unit_read_q <= {unit_read_q[1:0], unit_access && !m_we && !bist_quiesce};
    end
  end

  logic [31:0] rdata;

  assign h_rvalid = host_read_q[2];
  assign m_rvalid = unit_read_q[2];
  assign h_rdata  = rdata;
  assign m_rdata  = rdata;

  // ------------------------------------------------------------------------
  // SRAM and collar
  // ------------------------------------------------------------------------

  logic                  sram_bist_en;
  logic                  sram_bist_men;
  logic                  sram_bist_wen;
  logic                  sram_bist_ren;
  logic [ADDR_WIDTH-1:0] sram_bist_addr;
  logic [31:0]           sram_bist_din;

  generate
    if (ADDR_WIDTH == 9) begin : g_512
      sram_512x32 u_sram (
        .clk       (clk),
        .men       (sram_men_q),
        .wen       (sram_wen_q),
        .ren       (sram_ren_q),
        .addr      (sram_addr_q),
        .din       (sram_din_q),
        .rdata     (rdata),
        .bist_en   (sram_bist_en),
        .bist_men  (sram_bist_men),
        .bist_wen  (sram_bist_wen),
        .bist_ren  (sram_bist_ren),
        .bist_addr (sram_bist_addr),
        .bist_din  (sram_bist_din)
      );
    end else begin : g_256
      sram_256x32 u_sram (
        .clk       (clk),
        .men       (sram_men_q),
        .wen       (sram_wen_q),
        .ren       (sram_ren_q),
        .addr      (sram_addr_q),
        .din       (sram_din_q),
        .rdata     (rdata),
        .bist_en   (sram_bist_en),
        .bist_men  (sram_bist_men),
        .bist_wen  (sram_bist_wen),
        .bist_ren  (sram_bist_ren),
        .bist_addr (sram_bist_addr),
        .bist_din  (sram_bist_din)
      );
    end
  endgenerate

  // The collar keeps the free-running clock, since the port enable has no term of the BIST sequence
  mbist_collar #(
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bist_enable    (bist_enable),
    .bist_start     (bist_start),
    .bist_inject    (bist_inject),
    .rdata          (rdata),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) !(h_grant && m_grant));
  assert property (@(posedge clk) disable iff (!rst_n) h_en |-> h_grant);
  assert property (@(posedge clk) disable iff (!rst_n) m_en |-> m_grant);

endmodule
