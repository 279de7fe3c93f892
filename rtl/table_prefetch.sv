// ==========================================================================
// table_prefetch.sv: device and hop entry prefetch for one slot
// ==========================================================================

module table_prefetch (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Request from the timer
  input  logic                start,
  input  logic [2:0]          slot,
  input  logic [2:0]          subcycle,
  input  logic                last_subcycle,
  output logic                busy,

  // Hop and device table
  output logic                tab_req,
  input  logic                tab_grant,
  output logic                tab_en,
  output logic [7:0]          tab_addr,
  input  logic                tab_rvalid,
  input  logic [31:0]         tab_rdata,

  // Entries per track, in two banks by slot parity
  output logic [4:0][1:0][5:0] entry_device,
  output logic [4:0][1:0]      entry_enable,
  output logic [4:0][1:0][7:0] hop_retry,
  output logic [4:0][1:0][7:0] hop_plain
);

  // ------------------------------------------------------------------------
  // Request context
  // ------------------------------------------------------------------------

  logic       bank_q;
  logic [2:0] slot_q;
  logic [2:0] hop_subcycle_q;
  logic       issuing_q;
  logic [2:0] issue_track_q;
  logic [1:0] issue_item_q;
  logic [2:0] return_track_q;
  logic [1:0] return_item_q;
  logic       issue_last;
  logic       return_last;

  assign issue_last  = (issue_track_q == 3'd4) && (issue_item_q == 2'd2);
  assign return_last = (return_track_q == 3'd4) && (return_item_q == 2'd2);

  // Clock gate, open from the start to the last return
  logic prefetch_enable;
  logic prefetch_clk;

  assign prefetch_enable = start || busy || issuing_q;

  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_enable),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  // The last sub-cycle reads entry (t, 0, 1) for both candidates
  always_ff @(posedge prefetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      issuing_q      <= 1'b0;
      bank_q         <= 1'b0;
      slot_q         <= '0;
      hop_subcycle_q <= '0;
      issue_track_q  <= '0;
      issue_item_q   <= '0;
      return_track_q <= '0;
      return_item_q  <= '0;
    end else begin
      if (start) begin
        busy           <= 1'b1;
        issuing_q      <= 1'b1;
        bank_q         <= slot[0];
        slot_q         <= slot;
        hop_subcycle_q <= last_subcycle ? 3'd0 : subcycle + 3'd1;
        issue_track_q  <= '0;
        issue_item_q   <= '0;
        return_track_q <= '0;
        return_item_q  <= '0;
      end

      // Issue
      if (tab_en) begin
        if (issue_last) begin
          issuing_q <= 1'b0;
        end
        if (issue_item_q == 2'd2) begin
          issue_item_q  <= 2'd0;
          issue_track_q <= issue_track_q + 3'd1;
        end else begin
          issue_item_q <= issue_item_q + 2'd1;
        end
      end

      // Return
      if (tab_rvalid && busy) begin
        if (return_last) begin
          busy <= 1'b0;
        end
        if (return_item_q == 2'd2) begin
          return_item_q  <= 2'd0;
          return_track_q <= return_track_q + 3'd1;
        end else begin
          return_item_q <= return_item_q + 2'd1;
        end
      end
    end
  end

  assign tab_req = issuing_q;
  assign tab_en  = issuing_q && tab_grant;

  always_comb begin
    if (issue_item_q == 2'd0) begin
      tab_addr = {2'b10, issue_track_q, slot_q};
    end else begin
      tab_addr = {1'b0, issue_track_q, hop_subcycle_q, issue_item_q == 2'd2};
    end
  end

  // ------------------------------------------------------------------------
  // Entry registers
  // ------------------------------------------------------------------------

  always_ff @(posedge prefetch_clk) begin
    if (tab_rvalid && busy) begin
      for (int track = 0; track < 5; track++) begin
        if (return_track_q == 3'(track)) begin
          case (return_item_q)
            2'd0: begin
              entry_device[track][bank_q] <= tab_rdata[5:0];
              entry_enable[track][bank_q] <= tab_rdata[8];
            end
            2'd1: begin
              hop_retry[track][bank_q] <= tab_rdata[7:0];
            end
            default: begin
              hop_plain[track][bank_q] <= tab_rdata[7:0];
            end
          endcase
        end
      end
    end
  end

endmodule
