// ==========================================================================
// host_link.sv: 4-bit host link, receive FIFO, decoder and builder
// ==========================================================================

module host_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hrx_clk,
  input  logic        hrx_rst_n,
  input  logic        rx_ready,
  input  logic        launch_strobe,

  // Pins
  input  logic [3:0]  host_rxd,
  output logic [3:0]  host_txd,
  output logic        host_irq,
  output logic        host_sync,

  // Register port
  output logic        reg_write,
  output logic        reg_read,
  output logic [4:0]  reg_addr,
  output logic [19:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        link_reset_written,
  output logic        link_reset_request,
  output logic        packet_error,
  input  logic        irq_level,
  input  logic        cycle_start,

  // MBIST state
  input  logic        mbist_busy,
  input  logic        mbist_refused_pulse,

  // Hop and device table, master h
  output logic        table_req,
  input  logic        table_grant,
  output logic        table_en,
  output logic        table_we,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        table_rvalid,
  input  logic [31:0] table_rdata,

  // Input image, master h
  output logic        image_in_req,
  input  logic        image_in_grant,
  output logic        image_in_en,
  output logic        image_in_we,
  output logic [8:0]  image_in_addr,
  output logic [31:0] image_in_wdata,
  input  logic        image_in_rvalid,
  input  logic [31:0] image_in_rdata,

  // Output image, master h
  output logic        image_out_req,
  input  logic        image_out_grant,
  output logic        image_out_en,
  output logic        image_out_we,
  output logic [8:0]  image_out_addr,
  output logic [31:0] image_out_wdata,
  input  logic        image_out_rvalid,
  input  logic [31:0] image_out_rdata
);

  // ------------------------------------------------------------------------
  // Host receive clock domain
  // ------------------------------------------------------------------------

  logic       fifo_write;
  logic [3:0] fifo_write_data;
  logic       fifo_full;
  logic       fifo_read;
  logic       fifo_clear;
  logic [3:0] fifo_read_data;
  logic       fifo_empty;

  host_rx u_host_rx (
    .hrx_rst_n  (hrx_rst_n),
    .host_rxd   (host_rxd),
    .fifo_full  (fifo_full),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_write_data)
  );

  host_rx_fifo u_rx_fifo (
    .write_clk   (hrx_clk),
    .write_rst_n (hrx_rst_n),
    .write_en    (fifo_write),
    .write_data  (fifo_write_data),
    .full        (fifo_full),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_clear  (fifo_clear),
    .read_en     (fifo_read),
    .read_data   (fifo_read_data),
    .empty       (fifo_empty)
  );

  // ------------------------------------------------------------------------
  // Decoder
  // ------------------------------------------------------------------------

  logic [2:0]  mem_req;
  logic [2:0]  mem_grant;
  logic [2:0]  mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [2:0]  mem_rvalid;

  logic        answer_start;
  logic [7:0]  answer_type;
  logic [7:0]  answer_status;
  logic [3:0]  answer_count;
  logic [2:0]  answer_word_index;
  logic [31:0] answer_word;
  logic        answer_done;

  assign mem_grant  = {image_out_grant, image_in_grant, table_grant};
  assign mem_rvalid = {image_out_rvalid, image_in_rvalid, table_rvalid};

  packet_decoder u_decoder (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .rx_ready            (rx_ready),
    .fifo_empty          (fifo_empty),
    .fifo_data           (fifo_read_data),
    .fifo_read           (fifo_read),
    .fifo_clear          (fifo_clear),
    .reg_write           (reg_write),
    .reg_read            (reg_read),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .link_reset_written  (link_reset_written),
    .link_reset_request  (link_reset_request),
    .packet_error        (packet_error),
    .mbist_busy          (mbist_busy),
    .mbist_refused_pulse (mbist_refused_pulse),
    .mem_req             (mem_req),
    .mem_grant           (mem_grant),
    .mem_en              (mem_en),
    .mem_we              (mem_we),
    .mem_addr            (mem_addr),
    .mem_wdata           (mem_wdata),
    .mem_rvalid          (mem_rvalid),
    .table_rdata         (table_rdata),
    .image_in_rdata      (image_in_rdata),
    .image_out_rdata     (image_out_rdata),
    .answer_start        (answer_start),
    .answer_type         (answer_type),
    .answer_status       (answer_status),
    .answer_count        (answer_count),
    .answer_word_index   (answer_word_index),
    .answer_word         (answer_word),
    .answer_done         (answer_done)
  );

  // Memory master h, one shared address and data bus
  assign table_req       = mem_req[0];
  assign table_en        = mem_en[0];
  assign table_we        = mem_we;
  assign table_addr      = mem_addr[7:0];
  assign table_wdata     = mem_wdata;

  // The host only reads the input image
  assign image_in_req    = mem_req[1];
  assign image_in_en     = mem_en[1];
  assign image_in_addr   = mem_addr;
  assign image_in_we     = 1'b0;
  assign image_in_wdata  = 32'h00000000;

  assign image_out_req   = mem_req[2];
  assign image_out_en    = mem_en[2];
  assign image_out_we    = mem_we;
  assign image_out_addr  = mem_addr;
  assign image_out_wdata = mem_wdata;

  // ------------------------------------------------------------------------
  // Builder
  // ------------------------------------------------------------------------

  packet_builder u_builder (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .launch_strobe     (launch_strobe),
    .answer_start      (answer_start),
    .answer_type       (answer_type),
    .answer_status     (answer_status),
    .answer_count      (answer_count),
    .answer_word_index (answer_word_index),
    .answer_word       (answer_word),
    .answer_done       (answer_done),
    .irq_level         (irq_level),
    .cycle_start       (cycle_start),
    .host_txd          (host_txd),
    .host_irq          (host_irq),
    .host_sync         (host_sync)
  );

endmodule
