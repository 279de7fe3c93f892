// ==========================================================================
// packet_decoder.sv: host packet reception, checks and execution
// ==========================================================================

module packet_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Receive FIFO
  input  logic        rx_ready,
  input  logic        fifo_empty,
  input  logic [3:0]  fifo_data,
  output logic        fifo_read,
  output logic        fifo_clear,

  // Register port
  output logic        reg_write,
  output logic        reg_read,
  output logic [4:0]  reg_addr,
  output logic [19:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        link_reset_written,
  output logic        link_reset_request,
  output logic        packet_error,

  // MBIST state
  input  logic        mbist_busy,
  input  logic        mbist_refused_pulse,

  // Memory ports, index 0 table, 1 input image, 2 output image
  output logic [2:0]  mem_req,
  input  logic [2:0]  mem_grant,
  output logic [2:0]  mem_en,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic [2:0]  mem_rvalid,
  input  logic [31:0] table_rdata,
  input  logic [31:0] image_in_rdata,
  input  logic [31:0] image_out_rdata,

  // Answer to the packet builder
  output logic        answer_start,
  output logic [7:0]  answer_type,
  output logic [7:0]  answer_status,
  output logic [3:0]  answer_count,
  input  logic [2:0]  answer_word_index,
  output logic [31:0] answer_word,
  input  logic        answer_done
);

  // ------------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------------

  localparam logic [7:0] CMD_WRITE_REG   = 8'h01;
  localparam logic [7:0] CMD_READ_REG    = 8'h02;
  localparam logic [7:0] CMD_WRITE_TABLE = 8'h03;
  localparam logic [7:0] CMD_READ_TABLE  = 8'h04;
  localparam logic [7:0] CMD_WRITE_OUT   = 8'h05;
  localparam logic [7:0] CMD_READ_OUT    = 8'h06;
  localparam logic [7:0] CMD_READ_IN     = 8'h07;

  localparam logic [7:0] STATUS_OK       = 8'h00;
  localparam logic [7:0] STATUS_BAD_CRC  = 8'h01;
  localparam logic [7:0] STATUS_TIMEOUT  = 8'h02;
  localparam logic [7:0] STATUS_BAD_CMD  = 8'h03;
  localparam logic [7:0] STATUS_BUSY     = 8'h04;
  localparam logic [7:0] STATUS_BAD_ADDR = 8'h05;
  localparam logic [7:0] STATUS_REFUSED  = 8'h06;

  localparam logic [7:0] TYPE_READY      = 8'hC0;

  localparam logic [16:0] REGISTER_WORDS = 17'h00014;
  localparam logic [16:0] TABLE_WORDS    = 17'h00100;
  localparam logic [16:0] IMAGE_WORDS    = 17'h00200;

  localparam int TABLE     = 0;
  localparam int IMAGE_IN  = 1;
  localparam int IMAGE_OUT = 2;

  typedef enum logic [2:0] {
    S_HUNT,
    S_RECEIVE,
    S_CHECK,
    S_ACCESS,
    S_DRAIN,
    S_ANSWER
  } state_t;

  state_t state_q;

  // ------------------------------------------------------------------------
  // FIFO read
  // ------------------------------------------------------------------------

  logic       nibble_valid_q;
  logic [3:0] nibble_q;

  // Nibbles are read at full rate in every state. Those that arrive outside a packet are dropped.
  assign fifo_read  = rx_ready && !fifo_empty;
  assign fifo_clear = !rx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_valid_q <= 1'b0;
    end else begin
      nibble_valid_q <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    nibble_q <= fifo_data;
  end

  // ------------------------------------------------------------------------
  // Packet reception
  // ------------------------------------------------------------------------

  logic [3:0]  previous_nibble_q;
  logic        start_found;
  logic [11:0] nibble_count_q;
  logic [11:0] last_nibble_q;
  logic [8:0]  idle_count_q;
  logic        stall_timeout;
  logic [15:0] crc_q;
  logic [15:0] crc_next;
  logic [27:0] word_shift_q;
  logic [7:0]  command_q;
  logic [15:0] address_q;
  logic [7:0]  count_q;
  logic        command_has_data;
  logic [7:0]  data_words;
  logic        word_complete;
  logic [2:0]  receive_word_index;
  logic        packet_end;

  assign start_found   = (state_q == S_HUNT) && nibble_valid_q && (previous_nibble_q == 4'hA) && (nibble_q == 4'h5);
  assign stall_timeout = (state_q == S_RECEIVE) && !nibble_valid_q && idle_count_q[8];
  assign packet_end    = (state_q == S_RECEIVE) && nibble_valid_q && (nibble_count_q == last_nibble_q);

  // Only write commands carry data words
  assign command_has_data = (command_q == CMD_WRITE_REG) || (command_q == CMD_WRITE_TABLE) || (command_q == CMD_WRITE_OUT);
  assign data_words       = command_has_data ? {word_shift_q[3:0], nibble_q} : 8'd0;

  // Data nibble 8 x w + 7 completes word w; words beyond the eighth are counted but not kept
  assign word_complete      = (state_q == S_RECEIVE) && nibble_valid_q && (nibble_count_q[2:0] == 3'd7) && (nibble_count_q[11:3] >= 9'd1) && (nibble_count_q[11:3] <= 9'd8);
  assign receive_word_index = nibble_count_q[5:3] - 3'd1;

  crc16_nibble u_crc (
    .crc_in  (crc_q),
    .nibble  (nibble_q),
    .crc_out (crc_next)
  );

  // Header fields, CRC and word shift load only on a received nibble
  logic receive_clk;

  clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (nibble_valid_q),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  // Start code search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_nibble_q <= 4'h0;
    end else if (state_q != S_HUNT || start_found) begin
      previous_nibble_q <= 4'h0;
    end else if (nibble_valid_q) begin
      previous_nibble_q <= nibble_q;
    end
  end

  // The stall counter stays on clk, since it must count while hclk_rx is stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count_q <= 9'd0;
    end else if (start_found) begin
      idle_count_q <= 9'd0;
    end else if (state_q == S_RECEIVE) begin
      if (nibble_valid_q) begin
        idle_count_q <= 9'd0;
      end else begin
        idle_count_q <= idle_count_q + 9'd1;
      end
    end
  end

  // Header fields and CRC
  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_count_q <= 12'd0;
      last_nibble_q  <= 12'hFFF;
      crc_q          <= 16'hFFFF;
      command_q      <= 8'h00;
      address_q      <= 16'h0000;
      count_q        <= 8'h00;
    end else if (start_found) begin
      nibble_count_q <= 12'd0;
      last_nibble_q  <= 12'hFFF;
      crc_q          <= 16'hFFFF;
      command_q      <= 8'h00;
      address_q      <= 16'h0000;
      count_q        <= 8'h00;
    end else if (state_q == S_RECEIVE && nibble_valid_q) begin
      nibble_count_q <= nibble_count_q + 12'd1;
      crc_q          <= crc_next;
      // Header fields complete at nibbles 1, 5 and 7; the CRC follows the last data word
      if (nibble_count_q == 12'd1) begin
        command_q <= {word_shift_q[3:0], nibble_q};
      end
      if (nibble_count_q == 12'd5) begin
        address_q <= {word_shift_q[11:0], nibble_q};
      end
      if (nibble_count_q == 12'd7) begin
        count_q       <= {word_shift_q[3:0], nibble_q};
        last_nibble_q <= 12'd11 + {1'b0, data_words, 3'b000};
      end
    end
  end

  always_ff @(posedge receive_clk) begin
    if (nibble_valid_q) begin
      word_shift_q <= {word_shift_q[23:0], nibble_q};
    end
  end

  // ------------------------------------------------------------------------
  // Packet checks
  // ------------------------------------------------------------------------

  logic        is_register_command;
  logic        is_memory_command;
  logic        is_write_command;
  logic [2:0]  command_target;
  logic [16:0] address_end;
  logic [16:0] address_limit;
  logic        address_bad;
  logic [7:0]  check_status;

  always_comb begin
    is_register_command = 1'b0;
    is_memory_command   = 1'b0;
    is_write_command    = 1'b0;
    command_target      = 3'b000;
    address_limit       = REGISTER_WORDS;
    unique case (command_q)
      CMD_WRITE_REG: begin
        is_register_command = 1'b1;
        is_write_command    = 1'b1;
      end
      CMD_READ_REG: begin
        is_register_command = 1'b1;
      end
      CMD_WRITE_TABLE: begin
        is_memory_command   = 1'b1;
        is_write_command    = 1'b1;
        command_target      = 3'b001 << TABLE;
        address_limit       = TABLE_WORDS;
      end
      CMD_READ_TABLE: begin
        is_memory_command   = 1'b1;
        command_target      = 3'b001 << TABLE;
        address_limit       = TABLE_WORDS;
      end
      CMD_WRITE_OUT: begin
        is_memory_command   = 1'b1;
        is_write_command    = 1'b1;
        command_target      = 3'b001 << IMAGE_OUT;
        address_limit       = IMAGE_WORDS;
      end
      CMD_READ_OUT: begin
        is_memory_command   = 1'b1;
        command_target      = 3'b001 << IMAGE_OUT;
        address_limit       = IMAGE_WORDS;
      end
      CMD_READ_IN: begin
        is_memory_command   = 1'b1;
        command_target      = 3'b001 << IMAGE_IN;
        address_limit       = IMAGE_WORDS;
      end
      default: begin
      end
    endcase
  end

  assign address_end = {1'b0, address_q} + {9'd0, count_q};
  assign address_bad = ({1'b0, address_q} >= address_limit) || (address_end > address_limit);

  // Checks in order of precedence
  always_comb begin
    if (crc_q != 16'h0000) begin
      check_status = STATUS_BAD_CRC;
    end else if (!(is_register_command || is_memory_command) || (count_q > 8'd8)) begin
      check_status = STATUS_BAD_CMD;
    end else if (is_memory_command && mbist_busy) begin
      check_status = STATUS_BUSY;
    end else if (address_bad) begin
      check_status = STATUS_BAD_ADDR;
    end else begin
      check_status = STATUS_OK;
    end
  end

  // ------------------------------------------------------------------------
  // Execution
  // ------------------------------------------------------------------------

  logic [7:0]  status_q;
  logic [2:0]  target_q;
  logic        register_access_q;
  logic        write_access_q;
  logic [3:0]  issue_index_q;
  logic [3:0]  response_index_q;
  logic [3:0]  access_count;
  logic [1:0]  drain_count_q;
  logic        issue;
  logic        last_issue;
  logic        register_response_q;
  logic        memory_response;
  logic        response_valid;
  logic [31:0] response_data;
  logic        refused_q;
  logic        drain_done;

  assign access_count = count_q[3:0];
  assign issue        = (state_q == S_ACCESS) && (register_access_q || ((mem_grant & target_q) != 3'b000));
  assign last_issue   = issue && (issue_index_q == access_count - 4'd1);

  assign memory_response = (mem_rvalid & target_q) != 3'b000;
  assign response_valid  = register_response_q || memory_response;

  always_comb begin
    if (register_response_q) begin
      response_data = reg_rdata;
    end else if (target_q[TABLE]) begin
      response_data = table_rdata;
    end else if (target_q[IMAGE_IN]) begin
      response_data = image_in_rdata;
    end else begin
      response_data = image_out_rdata;
    end
  end

  // Three cycles cover the path from a CONTROL write to the MBIST refusal pulse
  assign drain_done = (drain_count_q == 2'd3) && (write_access_q || (response_index_q == access_count));

  // ------------------------------------------------------------------------
  // Packet buffer
  // ------------------------------------------------------------------------

  logic [31:0] buffer_q [8];
  logic [2:0]  buffer_read_index;
  logic [31:0] issue_word;

  // One read port: accesses read the buffer before the answer does
  assign buffer_read_index = (state_q == S_ACCESS) ? issue_index_q[2:0] : answer_word_index;
  assign issue_word        = buffer_q[buffer_read_index];
  assign answer_word       = issue_word;

  logic buffer_enable;
  logic buffer_clk;

  assign buffer_enable = word_complete || response_valid;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (word_complete) begin
      buffer_q[receive_word_index] <= {word_shift_q[27:0], nibble_q};
    end else if (response_valid) begin
      buffer_q[response_index_q[2:0]] <= response_data;
    end
  end

  // ------------------------------------------------------------------------
  // Control sequence
  // ------------------------------------------------------------------------

  logic rx_ready_q;
  logic ready_pending_q;
  logic link_reset_pending_q;

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_HUNT;
    end else begin
      unique case (state_q)
        S_HUNT: begin
          if (ready_pending_q) begin
            state_q <= S_ANSWER;
          end else if (start_found) begin
            state_q <= S_RECEIVE;
          end
        end

        S_RECEIVE: begin
          if (stall_timeout) begin
            state_q <= S_ANSWER;
          end else if (packet_end) begin
            state_q <= S_CHECK;
          end
        end

        S_CHECK: begin
          if (check_status != STATUS_OK || count_q == 8'd0) begin
            state_q <= S_ANSWER;
          end else begin
            state_q <= S_ACCESS;
          end
        end

        S_ACCESS: begin
          if (last_issue) begin
            state_q <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          if (drain_done) begin
            state_q <= S_ANSWER;
          end
        end

        S_ANSWER: begin
          if (answer_done) begin
            state_q <= S_HUNT;
          end
        end

        default: begin
          state_q <= S_HUNT;
        end
      endcase
    end
  end

  // Execution registers load in the check, access and drain states and on
  // the answer starts. Their pulses and the register access strobes keep the
  // gate open for the edge that clears them.
  logic execution_enable;
  logic execution_clk;

  assign execution_enable = (state_q == S_CHECK)
                         || (state_q == S_ACCESS)
                         || (state_q == S_DRAIN)
                         || (state_q == S_HUNT && ready_pending_q)
                         || stall_timeout
                         || response_valid
                         || mbist_refused_pulse
                         || answer_start
                         || packet_error
                         || reg_write
                         || reg_read
                         || (mem_en != 3'b000)
                         || mem_we;

  clock_gate u_execution_gate (
    .clk         (clk),
    .enable      (execution_enable),
    .test_enable (scan_en),
    .gated_clk   (execution_clk)
  );

  // Execution
  always_ff @(posedge execution_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q          <= STATUS_OK;
      target_q          <= 3'b000;
      register_access_q <= 1'b0;
      write_access_q    <= 1'b0;
      issue_index_q     <= 4'd0;
      response_index_q  <= 4'd0;
      drain_count_q     <= 2'd0;
      refused_q         <= 1'b0;
      packet_error      <= 1'b0;
      answer_start      <= 1'b0;
      answer_type       <= 8'h00;
      answer_status     <= 8'h00;
      answer_count      <= 4'd0;
      mem_req           <= 3'b000;
    end else begin
      packet_error <= 1'b0;
      answer_start <= 1'b0;

      unique case (state_q)
        S_HUNT: begin
          if (ready_pending_q) begin
            answer_start  <= 1'b1;
            answer_type   <= TYPE_READY;
            answer_status <= STATUS_OK;
            answer_count  <= 4'd0;
          end
        end

        S_RECEIVE: begin
          if (stall_timeout) begin
            packet_error  <= 1'b1;
            answer_start  <= 1'b1;
            answer_type   <= ((nibble_count_q >= 12'd2) ? command_q : 8'h00) ^ 8'h80;
            answer_status <= STATUS_TIMEOUT;
            answer_count  <= 4'd0;
          end
        end

        S_CHECK: begin
          status_q          <= check_status;
          target_q          <= command_target;
          register_access_q <= is_register_command;
          write_access_q    <= is_write_command;
          issue_index_q     <= 4'd0;
          response_index_q  <= 4'd0;
          drain_count_q     <= 2'd0;
          refused_q         <= 1'b0;
          packet_error      <= (check_status == STATUS_BAD_CRC) || (check_status == STATUS_BAD_CMD);
          if (check_status != STATUS_OK || count_q == 8'd0) begin
            answer_start  <= 1'b1;
            answer_type   <= command_q ^ 8'h80;
            answer_status <= check_status;
            answer_count  <= 4'd0;
          end else begin
            mem_req <= command_target;
          end
        end

        S_ACCESS: begin
          if (issue) begin
            issue_index_q <= issue_index_q + 4'd1;
          end
        end

        S_DRAIN: begin
          // The request falls one cycle after the last access, with the owner unchanged until then
          mem_req <= 3'b000;
          if (drain_count_q != 2'd3) begin
            drain_count_q <= drain_count_q + 2'd1;
          end
          if (drain_done) begin
            answer_start  <= 1'b1;
            answer_type   <= command_q ^ 8'h80;
            answer_status <= refused_q ? STATUS_REFUSED : status_q;
            answer_count  <= write_access_q ? 4'd0 : access_count;
          end
        end

        default: begin
        end
      endcase

      if (response_valid) begin
        response_index_q <= response_index_q + 4'd1;
      end
      if (mbist_refused_pulse) begin
        refused_q <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Ready report and link reset
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready_q           <= 1'b0;
      ready_pending_q      <= 1'b0;
      link_reset_pending_q <= 1'b0;
      link_reset_request   <= 1'b0;
    end else begin
      rx_ready_q         <= rx_ready;
      link_reset_request <= 1'b0;

      if (rx_ready && !rx_ready_q) begin
        ready_pending_q <= 1'b1;
      end else if (state_q == S_HUNT) begin
        ready_pending_q <= 1'b0;
      end

      // The answer to the CONTROL write leaves before the link is reset
      if (link_reset_written) begin
        link_reset_pending_q <= 1'b1;
      end else if (state_q == S_ANSWER && answer_done) begin
        link_reset_pending_q <= 1'b0;
        link_reset_request   <= link_reset_pending_q;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Register and memory access registers
  // ------------------------------------------------------------------------

  logic issue_register;
  logic issue_memory;

  assign issue_register = issue && register_access_q;
  assign issue_memory   = issue && !register_access_q;

  always_ff @(posedge execution_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write           <= 1'b0;
      reg_read            <= 1'b0;
      register_response_q <= 1'b0;
      mem_en              <= 3'b000;
      mem_we              <= 1'b0;
    end else begin
      reg_write           <= issue_register && write_access_q;
      reg_read            <= issue_register && !write_access_q;
      register_response_q <= reg_read;
      mem_en              <= issue_memory ? target_q : 3'b000;
      mem_we              <= issue_memory && write_access_q;
    end
  end

  // Registers and memories share the address and data registers
  always_ff @(posedge execution_clk) begin
    if (issue) begin
      mem_addr  <= address_q[8:0] + {5'd0, issue_index_q};
      mem_wdata <= issue_word;
    end
  end

  assign reg_addr  = mem_addr[4:0];
  assign reg_wdata = mem_wdata[19:0];

  // ------------------------------------------------------------------------
  // Protocol checks
  // ------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) (mem_en & ~mem_grant) == 3'b000);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(mem_req));
  assert property (@(posedge clk) disable iff (!rst_n) !answer_start || state_q == S_ANSWER);

endmodule
