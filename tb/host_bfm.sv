// ==========================================================================
// host_bfm.sv: host side of the 4-bit link, packets with CRC
// ==========================================================================

module host_bfm (
  input  logic       clk,
  input  logic       hclk_rx,
  output logic [3:0] host_rxd,
  input  logic       hclk_tx,
  input  logic [3:0] host_txd,
  output logic       hclk_rx_hold
);

  import air_pkg::*;
  import scoreboard::*;

  // ========================================================================
  // Codes
  // ========================================================================

  localparam logic [7:0] START = 8'hA5;
  localparam logic [7:0] READY = 8'hC0;

  localparam longint ANSWER_TIMEOUT = 20000;

  // ========================================================================
  // Received packets
  // ========================================================================

  typedef struct {
    logic [7:0]  kind;
    logic [7:0]  status;
    int          count;
    logic [31:0] data [8];
    longint      last;
  } answer_t;

  answer_t answers [$];
  int      answers_seen;
  int      ready_count;

  bit         parsing;
  int         nibble_count;
  int         byte_count;
  int         packet_length;
  logic [3:0] previous_nibble;
  logic [7:0] packet_bytes [0:63];

  function automatic void abort_receive();
    parsing = 0;
    previous_nibble = 4'h0;
  endfunction

  function automatic void packet_done();
    answer_t     answer;
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < packet_length - 2; i++) begin
      crc = crc16_byte(crc, packet_bytes[i]);
    end
    answer.kind = packet_bytes[0];
    answer.status = packet_bytes[1];
    answer.count = int'(packet_bytes[2]);
    answer.last = now;
    for (int w = 0; w < 8; w++) begin
      answer.data[w] = '0;
    end
    for (int w = 0; w < answer.count; w++) begin
      answer.data[w] = {packet_bytes[3 + 4 * w], packet_bytes[4 + 4 * w],
                        packet_bytes[5 + 4 * w], packet_bytes[6 + 4 * w]};
    end
    if (crc != {packet_bytes[packet_length - 2], packet_bytes[packet_length - 1]}) begin
      fail($sformatf("chip packet type %02h with CRC %02h%02h, expected %04h", answer.kind,
                     packet_bytes[packet_length - 2], packet_bytes[packet_length - 1], crc));
      return;
    end
    if (answer.kind == READY) begin
      ready_count++;
      check(answer.status == 0 && answer.count == 0, "READY packet with status or data");
      return;
    end
    answers.push_back(answer);
    answers_seen++;
  endfunction

  always @(posedge hclk_tx) begin
    logic [3:0] nibble;
    nibble = host_txd;
    if (in_chip_reset) begin
      abort_receive();
    end else if (!parsing) begin
      if (previous_nibble == 4'hA && nibble == 4'h5) begin
        parsing = 1;
        nibble_count = 0;
        byte_count = 0;
        packet_length = 5;
      end else if (nibble != 4'h0 && nibble != 4'hA) begin
        fail($sformatf("host_txd %h between packets", nibble));
      end
      previous_nibble = nibble;
    end else begin
      if (nibble_count % 2 == 0) begin
        packet_bytes[byte_count][7:4] = nibble;
      end else begin
        packet_bytes[byte_count][3:0] = nibble;
        byte_count++;
        if (byte_count == 3) begin
          if (packet_bytes[2] > 8) begin
            fail($sformatf("chip packet count %0d", packet_bytes[2]));
            abort_receive();
          end
          packet_length = 5 + 4 * int'(packet_bytes[2]);
        end
        if (parsing && byte_count == packet_length) begin
          parsing = 0;
          previous_nibble = 4'h0;
          packet_done();
        end
      end
      nibble_count++;
    end
  end

  // ========================================================================
  // Sending
  // ========================================================================

  logic [7:0] send_bytes [0:63];
  int         send_length;
  longint     last_capture;
  int         capture_phase;

  // Builds a host packet; corrupt_crc flips one CRC bit
  function automatic void build_packet(logic [7:0] command, int address, int count,
                                       logic [31:0] data [8], bit with_data,
                                       bit corrupt_crc);
    logic [15:0] crc;
    send_bytes[0] = START;
    send_bytes[1] = command;
    send_bytes[2] = 8'(address >> 8);
    send_bytes[3] = 8'(address);
    send_bytes[4] = 8'(count);
    send_length = 5;
    if (with_data) begin
      // A count above 8 repeats the words, up to twelve
      for (int w = 0; w < count && w < 12; w++) begin
        send_bytes[send_length]     = data[w % 8][31:24];
        send_bytes[send_length + 1] = data[w % 8][23:16];
        send_bytes[send_length + 2] = data[w % 8][15:8];
        send_bytes[send_length + 3] = data[w % 8][7:0];
        send_length += 4;
      end
    end
    crc = 16'hFFFF;
    for (int i = 1; i < send_length; i++) begin
      crc = crc16_byte(crc, send_bytes[i]);
    end
    if (corrupt_crc) begin
      crc = crc ^ 16'h0010;
    end
    send_bytes[send_length]     = crc[15:8];
    send_bytes[send_length + 1] = crc[7:0];
    send_length += 2;
  endfunction

  // Nibble n is driven after an hclk_rx edge and captured at the next;
  // with stop_after >= 0 the clock stops low after the edge that captures
  // that many nibbles, for stop_ns, and the rest of the packet is dropped.
  // The nibble changes at the input delay limit and not at the edge itself,
  // because the chip's flip-flops see hclk_rx through the pad and the clock
  // mux and would take a nibble that changes in the edge's own time step.
  localparam real DRIVE_NS = 16.0;

  int answers_in_stop;

  task automatic send_nibbles(int stop_after, real stop_ns);
    for (int n = 0; n <= 2 * send_length; n++) begin
      @(posedge hclk_rx);
      if (n == 2 * send_length) begin
        last_capture = now;
        capture_phase = phase_after($realtime);
      end
      if (n == stop_after) begin
        hclk_rx_hold = 1;
        #(DRIVE_NS);
        host_rxd <= 4'h0;
        #(stop_ns - DRIVE_NS);
        answers_in_stop = answers_seen - consumed;
        hclk_rx_hold = 0;
        return;
      end
      #(DRIVE_NS);
      if (n < 2 * send_length) begin
        host_rxd <= (n % 2 == 0) ? send_bytes[n / 2][7:4] : send_bytes[n / 2][3:0];
      end else begin
        host_rxd <= 4'h0;
      end
    end
  endtask

  // In test mode the receive domain runs on clk, so a nibble is driven at
  // every falling clk edge and captured at the next rising one. The falling
  // edge is reached by a delay, which keeps the bench free of negedge waits.
  task automatic send_nibbles_on_clk();
    for (int n = 0; n < 2 * send_length; n++) begin
      @(posedge clk);
      #(clk_period / 2.0);
      host_rxd <= (n % 2 == 0) ? send_bytes[n / 2][7:4] : send_bytes[n / 2][3:0];
    end
    @(posedge clk);
    #(clk_period / 2.0);
    last_capture = now;
    host_rxd <= 4'h0;
  endtask

  // Waits idle hclk_rx periods until the packet's last nibble is captured
  // at an hclk_rx edge that precedes a clk edge of the given sclk phase
  task automatic align_last_nibble(int phase);
    realtime edge_time;
    realtime period;
    period = 40.0;
    for (int wait_edges = 0; wait_edges < 40; wait_edges++) begin
      @(posedge hclk_rx);
      edge_time = $realtime + period * (2 * send_length + 1);
      if (phase_after(edge_time) == phase) begin
        return;
      end
    end
    fail("no hclk_rx edge found for the requested phase");
  endtask

  // ========================================================================
  // Transactions
  // ========================================================================

  int     consumed;
  longint request_time;
  longint answer_time;

  task automatic wait_answer(logic [7:0] command, output int status, output logic [31:0] data [8],
                             output int count);
    answer_t answer;
    fork
      begin
        fork
          while (answers_seen == consumed && !in_chip_reset) @(bench_step);
          #(real'(ANSWER_TIMEOUT) * clk_period);
        join_any
        disable fork;
      end
    join
    for (int w = 0; w < 8; w++) begin
      data[w] = '0;
    end
    count = 0;
    if (answers_seen == consumed) begin
      status = STATUS_LOST;
      if (!in_chip_reset) begin
        fail($sformatf("no answer to command %02h", command));
      end
      return;
    end
    answer = answers[consumed];
    consumed++;
    answer_time = answer.last;
    check(answer.kind == 8'(command + 8'h80),
          $sformatf("answer type %02h to command %02h", answer.kind, command));
    status = int'(answer.status);
    count = answer.count;
    data = answer.data;
  endtask

  // ========================================================================
  // Request server
  // ========================================================================

  // Requests run in this one process, so that the bench has one copy of
  // the packet code
  localparam int REQUEST_TRANSACT = 0;
  localparam int REQUEST_BAD_CRC  = 1;
  localparam int REQUEST_PHASE    = 2;
  localparam int REQUEST_STALL    = 3;
  localparam int REQUEST_RAW      = 4;
  localparam int REQUEST_ANSWER   = 5;
  localparam int REQUEST_ON_CLK   = 6;
  localparam int REQUEST_STOP     = 7;

  int          request_kind;
  logic [7:0]  request_command;
  int          request_address;
  int          request_count;
  logic [31:0] request_data [8];
  int          request_phase;
  longint      request_capture_at;
  int          request_stop;
  real         request_stop_ns;
  int          request_serial;
  int          done_serial;
  int          result_status;
  int          result_count;
  logic [31:0] result_data [8];

  task automatic serve();
    bit writes;
    bit with_data;
    writes = (request_command == CMD_WRITE_REG || request_command == CMD_WRITE_TABLE ||
              request_command == CMD_WRITE_OUT);
    with_data = writes || (request_kind != REQUEST_TRANSACT && request_kind != REQUEST_ON_CLK &&
                           request_kind != REQUEST_STOP);
    result_status = STATUS_LOST;
    result_count = 0;
    if (request_kind != REQUEST_ANSWER) begin
      build_packet(request_command, request_address, request_count, request_data, with_data,
                   request_kind == REQUEST_BAD_CRC);
      if (request_kind == REQUEST_PHASE) begin
        align_last_nibble(request_phase);
      end
      if (request_capture_at > 0) begin
        real delay_ns;
        delay_ns = real'(request_capture_at - now) * clk_period - (2 * send_length + 2) * 40.0;
        if (delay_ns > 0.0) begin
          #(delay_ns);
        end
      end
      request_time = now;
      if (request_kind == REQUEST_ON_CLK) begin
        send_nibbles_on_clk();
      end else begin
        send_nibbles((request_kind == REQUEST_STALL || request_kind == REQUEST_STOP) ? request_stop : -1,
                     request_stop_ns);
      end
    end
    if (request_kind == REQUEST_RAW) begin
      return;
    end
    wait_answer(request_command, result_status, result_data, result_count);
    if ((request_kind == REQUEST_TRANSACT || request_kind == REQUEST_ON_CLK || request_kind == REQUEST_STOP) &&
        result_status == STATUS_OK) begin
      check(result_count == (writes ? 0 : request_count),
            $sformatf("answer to %02h at %0h carries %0d words", request_command, request_address,
                      result_count));
    end else if (result_status != STATUS_LOST && result_status != STATUS_OK) begin
      check(result_count == 0, $sformatf("status %0d answer carries %0d words", result_status,
                                         result_count));
    end
  endtask

  initial begin
    request_serial = 0;
    done_serial = 0;
    forever begin
      while (request_serial == done_serial) @(bench_step);
      serve();
      done_serial = request_serial;
    end
  end

  // Fork branches refer to module variables only
  int     ready_base;
  longint ready_timeout;

  task automatic wait_ready(longint timeout, output bit seen);
    ready_base = ready_count;
    ready_timeout = timeout;
    fork
      begin
        fork
          while (ready_count == ready_base) @(bench_step);
          #(real'(ready_timeout) * clk_period);
        join_any
        disable fork;
      end
    join
    seen = (ready_count != ready_base);
  endtask

  function automatic void drop_answers();
    consumed = answers_seen;
  endfunction

  initial begin
    host_rxd = 4'h0;
    hclk_rx_hold = 0;
    answers_in_stop = 0;
    answers_seen = 0;
    consumed = 0;
    ready_count = 0;
    abort_receive();
  end

endmodule
