// ==========================================================================
// sched_table.svh: table port answers as mem_port does
// ==========================================================================

// A read taken with tab_en returns tab_rvalid three cycles later
reg [2:0] table_reads = 3'b000;

always @(posedge formal_clock) begin
  table_reads <= {table_reads[1:0], clean_tab_en && rst_n};
end

always @* begin
  assume (tab_rvalid == table_reads[2]);
end
