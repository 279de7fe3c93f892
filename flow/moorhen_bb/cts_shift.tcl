# ==========================================================================
# cts_shift.tcl: chip hold repair under the scan shift constraints
# ==========================================================================

source flow/moorhen_bb/views.tcl

set build $::env(CHIP_BUILD)

set_thread_count $::env(THREADS)
read_db $build/cts_func.odb
chip_read_libs {slow fast}
set ::clock_tree_built 1
read_sdc constraints/moorhen_bb/shift.sdc
source flow/common/rc.tcl
source flow/moorhen_bb/rc.tcl
chip_match_estimates
source flow/common/routing.tcl
chip_keep_nets

# ==========================================================================
# Hold and removal in shift mode
# ==========================================================================

# The tester changes the inputs 5 to 10 ns after the clk edge at its pins
# (shift.sdc), and clk reaches the flops 1.7 to 2.3 ns after that edge, so
# the inputs' hold and removal checks are expected to need no delay cells
# here; the trunk chains and the repair below remain for any that do. Until
# release 1.1 the tester could change an input at the edge itself (run R8:
# hold -1.714 ns at rf2_rxd[3], removal -2.304 ns at rst_n), and this stage
# put 3 delay cells on the scan_en trunk, 6 on the rst_n trunk and 102 on
# the radio inputs, three to seven each (run R21, make radio-inputs). scan_en
# stays free, so that shift and capture paths are both repaired. The
# session holds only the shift constraints: in the functional modes scan_en
# is constant and rst_n is an asynchronous reset, and the later repairs at
# global route see the rest. The margin covers the clock's growth from
# placement estimates to extracted wires.
set hold_margin 0.25

# Delay chains on the scan_en and rst_n trunks
# Each reaches every flop, and repair per endpoint put 2,837 buffers on
# their branches (run R8). Should a trunk miss hold, a chain of delay cells
# where the pad's net enters the core serves every endpoint at once. Cells
# are added one at a time until the trunk's endpoints meet hold with the
# margin at both corners; with the tester's 5 ns none is expected.
proc shift_worst_slack {pins} {
  set worst 1.0e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc shift_delay_trunk {port endpoint_pins margin} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      set pad [$iterm getInst]
    }
  }
  set net [[$pad findITerm p2c] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] place_x place_y
    }
  }
  set count 0
  set worst [shift_worst_slack $endpoint_pins]
  set before $worst
  while {$worst < $margin} {
    if {$count == 16} {
      error "cts_shift: $port still misses hold by [expr {$margin - $worst}] ns after $count delay cells"
    }
    incr count
    set cell [odb::dbInst_create $block $master "shift_delay_${port}_$count"]
    set next [odb::dbNet_create $block "shift_delay_${port}_net$count"]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $next
      }
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $next
    $cell setLocation $place_x $place_y
    $cell setPlacementStatus PLACED
    set net $next
    estimate_parasitics -placement
    set worst [shift_worst_slack $endpoint_pins]
  }
  puts [format "cts_shift: %-8s %2d delay cells, trunk hold %.3f ns -> %.3f ns" $port $count $before $worst]
}

estimate_parasitics -placement
chip_report_slack $build/cts_shift_before.rpt
shift_delay_trunk scan_en [get_pins -hierarchical */SCE] $hold_margin
shift_delay_trunk rst_n   [get_pins -hierarchical */RESET_B] $hold_margin

# Remaining endpoints: pins with a short path from an input, and the two
# clock domains, which the shift mode times as one. Paths between flops keep
# the functional repair's margin: the same paths in shift differ only in
# their clock.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
chip_pull_into_rows
detailed_placement
check_placement -verbose

# ==========================================================================
# Reports and database
# ==========================================================================

estimate_parasitics -placement
chip_report_slack $build/cts_shift.rpt
report_checks -path_delay min -group_path_count 5 -format end -corner slow > $build/cts_shift_hold.rpt
report_checks -path_delay min -corner slow >> $build/cts_shift_hold.rpt

global_connect

write_db $build/cts.odb
