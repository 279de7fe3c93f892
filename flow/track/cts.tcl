# ==========================================================================
# cts.tcl: clock tree, post-tree repair and legal placement
# ==========================================================================

source flow/common/views.tcl
source flow/track/report.tcl
source flow/common/clock_tree.tcl

set build        $::env(TRACK_BUILD)
set macro_master RM_IHPSG13_1P_256x32_c2_bm_bist

set_thread_count $::env(TRACK_THREADS)
flow_open_db $build/place.odb $macro_master {slow fast} constraints/track/flow.sdc
estimate_parasitics -placement

set block [ord::get_db_block]

# ==========================================================================
# Clock tree
# ==========================================================================

# SRAM clock pins off the tree
# The tree builder would give the slot buffer a macro tree of its own, timed
# apart from the registers. Its A_CLK and A_BIST_CLK are cut here and hung
# on the root of the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# Register tree
# Liberty allows a fanout of 8 on the clock too: leaf clusters of 8 sinks
# at most, and root buffers every 100 um. sg13g2_buf_8 branches came within
# 50 ps of the latency of sg13g2_buf_16 ones, at 60% of their area.
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     100 \
  -dont_use_dummy_load \
  -repair_clock_nets

# SRAM clock from the root
# The macro's clock-to-output takes 5.2 of the 8.51 ns at the slow corner.
# Clocking it from the root buffer, ahead of the leaf levels, gives the
# capture registers that insertion delay back and widens the hold window at
# the macro's inputs, whose address and data paths have slack to spare.
# With clock gates the builder makes a tree for the gates (clkbuf_0_*)
# beside one for the free-running registers (clkbuf_regs_*), and may delay
# the latter's root through a chain of delay buffers (delaybuf_*) to balance
# it against the gated branches. The SRAM pins take the root of the gates'
# tree, which feeds most registers, or else the only root.
set clock_net [[$block findBTerm clk] getNet]
set root_nets {}
set gate_roots {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set root [$iterm getInst]
  if {[string match delaybuf_* [$root getName]]} {
    continue
  }
  foreach output [$root getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend root_nets [$output getNet]
      if {[string match clkbuf_0_* [$root getName]]} {
        lappend gate_roots [$output getNet]
      }
    }
  }
}
if {[llength $root_nets] > 1} {
  set root_nets $gate_roots
}
if {[llength $root_nets] != 1} {
  error "expected one root buffer for the SRAM clock on clk, found [llength $root_nets]"
}
set macro_clock_net [lindex $root_nets 0]
foreach iterm $macro_clock_pins {
  $iterm connect $macro_clock_net
}
puts "SRAM clock pins on [$macro_clock_net getName]"

flow_split_clock_fanout 8
flow_downsize_clock_buffers
global_connect

# SRAM input drivers
# The flops at the slot buffer's inputs drive them with no cell between. The
# smallest scan flop left A_DIN[6] at 0.611 ns of slew against the macro's
# 0.595 ns at sign-off (run R34), beyond what the estimates showed, so each
# takes the next size.
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set flop [$driver getInst]
    set name [[$flop getMaster] getName]
    if {[regsub {_1$} $name _2 bigger] && [string match sg13g2_*df* $name]} {
      set master [[ord::get_db] findMaster $bigger]
      if {$master ne "NULL"} {
        $flop swapMaster $master
        incr upsized
      }
    }
  }
}
puts "SRAM input drivers upsized: $upsized"

# ==========================================================================
# Post-tree repair
# ==========================================================================

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
flow_read_sdc constraints/track/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legal placement of the tree buffers
detailed_placement
estimate_parasitics -placement

# Limits with the placement stage's margins, setup, then hold with a margin
# for the extracted corners
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.04 -setup_margin 0.0
detailed_placement
check_placement -verbose

global_connect
flow_check_supplies
flow_check_constraints

# ==========================================================================
# Reports
# ==========================================================================

estimate_parasitics -placement
report_clock_skew > $build/cts_skew.rpt
report_clock_latency -include_internal_latency > $build/cts_latency.rpt
track_reports $build cts

write_db $build/cts.odb
