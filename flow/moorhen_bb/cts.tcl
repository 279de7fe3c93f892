# ==========================================================================
# cts.tcl: chip clock tree and timing repair after it
# ==========================================================================

source flow/moorhen_bb/views.tcl
source flow/common/clock_tree.tcl

set build $::env(CHIP_BUILD)

set_thread_count $::env(THREADS)
read_db $build/place.odb
chip_read_libs {slow fast}
read_sdc constraints/moorhen_bb/func.sdc
source flow/common/rc.tcl
source flow/moorhen_bb/rc.tcl
chip_match_estimates
source flow/common/routing.tcl
chip_keep_nets

# ==========================================================================
# Clock tree
# ==========================================================================

set block [ord::get_db_block]

# SRAM clock pins are left out of the tree and hung on an inner branch after
# it: the read data leaves 5.2 to 6.5 ns after A_CLK, while the address and
# write data reach the macro early in the cycle.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    foreach name {A_CLK A_BIST_CLK} {
      set pin [$inst findITerm $name]
      lappend sram_clock_pins $pin
      $pin disconnect
    }
  }
}

# Trees start on the core side of the pads: at the clk pad's output, and at
# the output of the host receive clock's mux, which sits by its pad
set tree_nets {}
foreach port {clk hclk_rx} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      set pad [$iterm getInst]
    }
  }
  set core_net [[$pad findITerm p2c] getNet]
  if {$port eq "clk"} {
    lappend tree_nets [$core_net getName]
    continue
  }
  foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_nets [[[[$iterm getInst] findITerm X] getNet] getName]
    }
  }
}

# Gated branches
# The builder gives a net behind a clock gate a tree only when it is listed.
# The forwarded-clock gates drive pads and stay off the tree.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set to_pad 0
  foreach iterm [$gated getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      set to_pad 1
    }
  }
  if {!$to_pad} {
    lappend tree_nets [$gated getName]
  }
}
puts "cts: trees on $tree_nets"

# Liberty limits every fanout to 8, clock nets too, so a leaf cluster holds
# 8 sinks at most. A track's clock pin is a sink with the insertion delay of
# its Liberty view, which the builder balances against the chip's flops.
# The clk pad is on the east edge and most flops lie west of the middle:
# repeaters 200 um apart gave 0.4 ns less latency than 100 um.
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -macro_clustering_size 8 -distance_between_buffers 200 -apply_ndr none -repair_clock_nets \
  -dont_use_dummy_load

# Inner branches: nets of the clk tree that drive only tree buffers and
# have room for an SRAM's two clock pins within the fanout of 8. The tree is
# walked down from the root of its register part, which the builder names
# after the root net, so that the tracks' branches and the host receive
# clock's tree are left out.
set root [$block findNet "[lindex $tree_nets 0]_regs"]
if {$root eq "NULL"} {
  set root [$block findNet [lindex $tree_nets 0]]
}
# Only the top four levels serve. From the nearest branch at any depth the
# macros were clocked after the registers that drive their inputs (1.07 ns
# against 1.06 ns at the fast corner), and 124 of their inputs missed hold
# before repair, which put about 50 delay cells on each macro's address and
# data. From the top four levels none missed, and the read data gained
# 0.4 ns.
set branch_depth 4
set branches {}
set frontier [list [list $root 0]]
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net depth
  set frontier [lrange $frontier 1 end]
  set fanout 0
  set inner 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set load [$iterm getInst]
    if {[string match clkbuf* [$load getName]]} {
      lappend frontier [list [[$load findITerm X] getNet] [expr {$depth + 1}]]
    } else {
      set inner 0
    }
  }
  set driver [$net getFirstOutput]
  if {$inner && $fanout <= 6 && $depth <= $branch_depth && $driver ne "NULL" &&
      [string match clkbuf* [[$driver getInst] getName]]} {
    lappend branches [$driver getInst]
  }
}

# Clock arrivals of the branches and of the SRAMs' capture registers
set ::clock_tree_built 1
read_sdc constraints/moorhen_bb/func.sdc
estimate_parasitics -placement
set arrival {}
foreach buffer $branches {
  dict set arrival $buffer [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
}

# Each SRAM takes the nearest free inner branch that clocks it at least
# sram_lead ahead of its earliest capture register, else the earliest one,
# and the 512-word SRAMs, whose read is the slower, choose first.
# The read data leaves about 5.4 ns after A_CLK at the slow corner, and the
# capture registers load it straight from A_DOUT, so their clock's lead over
# the macro's is read slack. The gated registers left the main tree shallower
# in run R36, and from the nearest branch the lead at the slow corner fell
# from 0.57-0.79 ns (R33) to 0.32-0.47 ns.
set sram_lead 0.8
set sram_order {}
foreach {clock bist_clock} $sram_clock_pins {
  set words [string match *512x32* [[[$clock getInst] getMaster] getName]]
  lappend sram_order [list $words $clock $bist_clock]
}
set sram_clock_pins {}
foreach entry [lsort -integer -decreasing -index 0 $sram_order] {
  lappend sram_clock_pins [lindex $entry 1] [lindex $entry 2]
}
foreach {clock bist_clock} $sram_clock_pins {
  set macro [[$clock getInst] getName]
  set capture_arrival INF
  foreach iterm [[$clock getInst] getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
          lappend nets [[$load_inst findITerm X] getNet]
        } elseif {[[$load getMTerm] getName] eq "D"} {
          set time [get_property [get_pins [$load_inst getName]/CLK] arrival_max_rise]
          if {$capture_arrival eq "INF" || $time < $capture_arrival} {
            set capture_arrival $time
          }
        }
      }
    }
  }
  if {$capture_arrival eq "INF"} {
    error "cts: no capture register clock arrival for $macro"
  }
  set pin_box [$clock getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set earliest {}
  foreach buffer $branches {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set time [dict get $arrival $buffer]
    if {$time <= $capture_arrival - $sram_lead && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $buffer]
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time $buffer $distance]
    }
  }
  if {$best eq "" && $earliest eq ""} {
    error "cts: no inner clock branch for $macro"
  }
  if {$best eq ""} {
    set best [list [lindex $earliest 2] [lindex $earliest 1]]
  }
  set buffer [lindex $best 1]
  set net [[$buffer findITerm X] getNet]
  $clock connect $net
  $bist_clock connect $net
  set branches [lsearch -all -inline -not -exact $branches $buffer]
  puts [format "cts: %-36s clocked from %s, %.0f um away, %.3f ns ahead of its capture registers" \
    $macro [$net getName] [expr {[lindex $best 0] / 1000.0}] [expr {$capture_arrival - [dict get $arrival $buffer]}]]
}

# Track clock pins
# The tree hangs the five tracks on two of its first branches, up to 650 um
# of wire from one buffer: 0.4 to 0.8 ns of slew at the pins at the slow
# corner (estimates, run R31), and the track's output arcs grow with it by
# 0.4 ns. Each track's clock pin gets a buffer of its own beside it, which
# the legalizer below moves into the channel.
set track_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "track"} {
    continue
  }
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set trunk [$pin getNet]
  set branch [odb::dbNet_create $block clknet_${name}]
  $branch setSigType CLOCK
  set buffer [odb::dbInst_create $block $track_buffer clkbuf_${name}]
  $pin disconnect
  $pin connect $branch
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm X] connect $branch
  set pin_box [$pin getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-8s clock pin buffered from %s" $name [$trunk getName]]
}
flow_split_clock_fanout 8
flow_leaf_stray_sinks sg13g2_buf_8
flow_downsize_clock_buffers
global_connect

# The constraints again, now with every clock propagated
set ::clock_tree_built 1
read_sdc constraints/moorhen_bb/func.sdc
estimate_parasitics -placement
report_clock_latency -clock clk > $build/cts_latency.rpt

# ==========================================================================
# Repair after the tree
# ==========================================================================

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"

# Track inputs short of hold
# Hold repair delays the first driver of a failing path that has a failing
# load. For a track input that was the chip register itself whenever its
# other loads hung behind one fanout buffer: hold3573 (0.68 ns) at
# cfg_track_reset[2] also delayed the setup path to buf_req[3], which fell
# to +0.108 ns (run R33). A track input that misses hold here, and whose
# buffer chain also feeds a load within 1 ns of missing setup, gets a
# buffer of its own at the output of the cell that drives the chain, so
# that the delay lands on the branch to the pin alone.
set hold_margin   0.05
set setup_nearby  1.0
set branch_master [[ord::get_db] findMaster sg13g2_buf_4]
set branched {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "track"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $pin_name] slack_min]
    if {$slack eq "INF" || $slack >= $hold_margin} {
      continue
    }

    # Buffer chain up to its driver, and the setup slack of its other loads
    set net [$iterm getNet]
    set on_chain $iterm
    set chain {}
    set sibling_setup INF
    while {1} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || $load eq $on_chain} {
          continue
        }
        set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set load_slack [get_property [get_pins $load_name] slack_max]
        if {$load_slack ne "INF" && ($sibling_setup eq "INF" || $load_slack < $sibling_setup)} {
          set sibling_setup $load_slack
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend chain [$driver getInst]
      set on_chain [[$driver getInst] findITerm A]
      set net [$on_chain getNet]
    }
    if {$driver eq "NULL" || [$net isDoNotTouch] || $sibling_setup eq "INF" || $sibling_setup >= $setup_nearby} {
      continue
    }
    set name [string map {/ _ [ _ ] _} $pin_name]
    set branch [odb::dbNet_create $block hold_branch_net_${name}]
    set buffer [odb::dbInst_create $block $branch_master hold_branch_${name}]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $iterm disconnect
    $iterm connect $branch
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Buffers of the old chain that now drive nothing
    foreach old $chain {
      set output [[$old findITerm X] getNet]
      if {$output ne "NULL" && [$output getITermCount] == 1 && [$output getBTermCount] == 0} {
        odb::dbInst_destroy $old
        odb::dbNet_destroy $output
      }
    }
    lappend branched [format "%-28s hold %7.3f ns, setup of a load beside it %7.3f ns" $pin_name $slack $sibling_setup]
  }
}
global_connect
puts "cts: [llength $branched] track inputs short of hold get a branch of their own"
foreach line $branched {
  puts "cts:   $line"
}
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin
chip_pull_into_rows
detailed_placement
check_placement -verbose

# ==========================================================================
# Reports and database
# ==========================================================================

estimate_parasitics -placement

chip_report_slack $build/cts.rpt
lassign [chip_cell_area] cells area
set report [open $build/cts.rpt a]
puts $report [format "%-34s %12d" "chip standard cells" $cells]
puts $report [format "%-34s %12.1f" "chip standard-cell area (um2)" $area]
close $report

report_checks -path_delay max -group_path_count 5 -format end -corner slow > $build/cts_setup.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -corner fast > $build/cts_hold.rpt
report_checks -path_delay min -corner fast >> $build/cts_hold.rpt
report_clock_skew > $build/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_drv.rpt

global_connect

write_db $build/cts_func.odb
