# ==========================================================================
# synth.tcl: chip-level synthesis around the hardened track
# ==========================================================================

yosys -import
source flow/common/kit.tcl

set build     $::env(CHIP_BUILD)
set rtl       $::env(CHIP_RTL)
set track_lib $::env(TRACK_LIB_SLOW)
set io_lib    $kit_platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set cell_lib  [kit_cell_lib slow]
set macros    {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set dont_use {}
foreach cell $kit_dont_use {
  lappend dont_use -dont_use $cell
}

# ==========================================================================
# Views and sources
# ==========================================================================

# Pads, SRAMs and the track stay cells
# The track's RTL is in the source list for simulation, so slang is told to
# take its Liberty view instead of elaborating it.
set libs [list $cell_lib $io_lib $track_lib]
foreach macro $macros {
  lappend libs [kit_sram_lib $macro slow]
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

set black_boxes {}
set view_cells  {}
foreach lib [lrange $libs 1 end] {
  set handle [open $lib]
  foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]] {
    lappend black_boxes --blackboxed-module $cell
    lappend view_cells $cell
  }
  close $handle
}

# A hardened block's own RTL file is left out: slang would hand its local
# parameters to the Liberty cell, which has none.
set sources {}
foreach file $rtl {
  if {[file rootname [file tail $file]] ni $view_cells} {
    lappend sources $file
  }
}

read_slang --top moorhen_bb --ignore-assertions {*}$black_boxes {*}$sources
setattr -unset init
hierarchy -check -top moorhen_bb

# Supply pads have no connection in the netlist
setattr -set keep 1 t:sg13g2_IOPad*

# ==========================================================================
# Mapping
# ==========================================================================

# Generic synthesis, flat below the top
# These are the steps of Yosys's synth script, changed so that every register
# keeps its RTL name and encoding and the layout can be proved against the
# RTL register by register (sign-off's rtl check). Equal registers stay apart
# (-keepdc, as no register has an initial value), since merging the equal
# bits behind the memories' bist_din pins left 595 registers unproved in
# run R36. The fsm pass is left out, so that u_mbist_ctrl.state_q keeps its
# binary code.
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc
abc
opt -fast -keepdc
hierarchy -check
check
chformal -remove
delete t:\$print
opt -purge -keepdc

# Register names
# Each flip-flop is named after the register bit that it drives, so that
# equivalence and scan reports can match it to the RTL.
splitnets
yosys rename -wire t:*DFF*

# Flip-flops and latches
techmap -map $kit_platform/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use
opt -keepdc
setundef -zero

# Logic mapping for delay
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $cell_lib {*}$dont_use -constr $build/abc.constr -D 8510
splitnets
opt_clean -purge

# Constants
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf sg13g2_buf_1 A X

# ==========================================================================
# Reports and netlist
# ==========================================================================

tee -o $build/synth_check.rpt check
tee -o $build/synth_stat.rpt stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
