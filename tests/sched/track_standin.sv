// ==========================================================================
// track_standin.sv: slot buffer and hop register of one track
// ==========================================================================

module track_standin (
  input  logic        clk,
  input  logic        in_reset,
  input  logic [2:0]  ack_delay,

  // Center strobes
  input  logic        sch_event,
  input  logic [1:0]  sch_code,
  input  logic        sch_hop_load,
  input  logic [7:0]  sch_hop_word,
  output logic        event_taken,
  output logic [1:0]  event_code,
  output logic        hop_taken,
  output logic [7:0]  held_hop,
  output int          dropped,

  // Center slot buffer port
  input  logic        buf_req,
  input  logic        buf_write,
  input  logic [7:0]  buf_addr,
  input  logic [31:0] buf_wdata,
  output logic        buf_ack,
  output logic [31:0] buf_rdata
);

  logic [31:0] memory [256];
  logic        busy;
  logic [2:0]  countdown;
  logic        pending_write;
  logic [7:0]  pending_addr;
  logic [31:0] pending_data;

  initial begin
    for (int word = 0; word < 256; word++) begin
      memory[word] = 32'hDEAD0000 | word;
    end
    busy        = 1'b0;
    held_hop    = 8'h00;
    event_taken = 1'b0;
    event_code  = 2'd0;
    hop_taken   = 1'b0;
    dropped     = 0;
  end

  // Port registers, which drop every strobe in reset
  always_ff @(posedge clk) begin
    event_taken <= sch_event && !in_reset;
    event_code  <= sch_code;
    hop_taken   <= sch_hop_load && !in_reset;
    if (in_reset) begin
      held_hop <= 8'h00;
    end else if (sch_hop_load) begin
      held_hop <= sch_hop_word;
    end
    if (in_reset && (sch_event || sch_hop_load)) begin
      dropped <= dropped + 1;
    end
  end

  // Slot buffer port
  always_ff @(posedge clk) begin
    buf_ack <= 1'b0;
    if (in_reset) begin
      busy <= 1'b0;
    end else begin
      if (buf_req) begin
        if (busy) begin
          $error("track stand-in: second request while one is open");
        end
        busy          <= 1'b1;
        countdown     <= ack_delay;
        pending_write <= buf_write;
        pending_addr  <= buf_addr;
        pending_data  <= buf_wdata;
      end else if (busy) begin
        if (countdown == 3'd0) begin
          busy    <= 1'b0;
          buf_ack <= 1'b1;
          if (pending_write) begin
            memory[pending_addr] <= pending_data;
          end else begin
            buf_rdata <= memory[pending_addr];
          end
        end else begin
          countdown <= countdown - 3'd1;
        end
      end
    end
  end

  // Bench access
  function automatic logic [31:0] peek(input int address);
    return memory[address];
  endfunction

  function automatic void poke(input int address, input logic [31:0] data);
    memory[address] = data;
  endfunction

endmodule
