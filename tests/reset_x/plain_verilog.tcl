# ==========================================================================
# plain_verilog.tcl: RTL to flat plain Verilog for Icarus
# ==========================================================================

# Icarus cannot elaborate the RTL itself (array parameters, loop-indexed
# 2-D arrays in always_comb/always_ff, concurrent assertions), and the RTL
# must stay as it is. Slang elaborates it here and write_verilog prints it
# as plain Verilog. No opt, opt_expr or setundef runs, so every register
# keeps its reset (async resets print as always @(posedge clk, negedge rst))
# and every undefined value stays X.

yosys -import

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rtl     $::env(RESET_X_RTL)
set netlist $::env(RESET_X_NETLIST)

# ==========================================================================
# Kit cells as black boxes
# ==========================================================================

# Pads, SRAMs, the clock gate and the clock mux stay instances, so that
# Icarus takes the kit's own simulation models for them
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# ==========================================================================
# Elaboration
# ==========================================================================

read_slang --threads 2 --top moorhen_bb --ignore-assertions --no-proc {*}$rtl
hierarchy -check -top moorhen_bb

# Processes are lowered here rather than in read_slang, which would follow
# them with constant folding
yosys proc -noopt

# ==========================================================================
# Multiplexers and arrays
# ==========================================================================

# write_verilog has no form for a bitwise mux; one ternary per bit keeps its X
simplemap t:\$bwmux

# A parallel case prints as casez, where an unknown select falls through to
# the default and hides the X, so it becomes a chain of ternaries instead.
# Like the ternaries of if statements, this is stricter than RTL simulation,
# where an unknown condition takes the else branch or the default.
pmuxtree

# Register arrays become flip-flops and multiplexers for the same reason: a
# simulated array write with an unknown enable or address is just skipped
memory_collect
memory_map

# ==========================================================================
# Netlist
# ==========================================================================

write_verilog -noattr $netlist

# Every async-reset flip-flop must come out as an always block on its reset
# edge, and no initial value may hide an X
set handle [open $netlist]
set text   [read $handle]
close $handle

# An escaped name ends in a space before the comma, a plain one does not
set async_blocks [regexp -all {always @\(posedge \S+ ?, (?:neg|pos)edge \S+ ?\)} $text]
select -assert-count $async_blocks t:\$adff t:\$aldff
if {[regexp -line {^\s*initial\M} $text]} {
  error "$netlist holds an initial statement"
}
puts "$async_blocks async-reset always blocks"
