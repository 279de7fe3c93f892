# ==========================================================================
# route_global.tcl: chip global route, repair, antennas and fill
# ==========================================================================

source flow/moorhen_bb/views.tcl

set build        $::env(CHIP_BUILD)
set antenna_cell sg13g2_antennanp
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set_thread_count $::env(THREADS)
read_db $build/cts.odb
chip_read_libs {slow fast}
set ::clock_tree_built 1
read_sdc constraints/moorhen_bb/func.sdc
source flow/common/rc.tcl
source flow/moorhen_bb/rc.tcl
chip_match_estimates
source flow/common/routing.tcl
chip_keep_nets

# ==========================================================================
# Diodes at the track edges
# ==========================================================================

# The track's abstract carries no antenna values, so check_antennas sees
# neither a chip wire that ends on a track input nor the gate at the far end
# of a track output. Each gets a diode beside it: track inputs just outside
# the pin's edge, gates beside their cell. Legalization then moves them to
# the nearest free sites. Inputs on the core's edge come straight from a
# pad, whose driver protects them, and have no row beside them.
proc chip_add_diode {master net x y} {
  set block [ord::get_db_block]
  set name "track_diode_[incr ::chip_diode_count]"
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
}

proc chip_track_diodes {diode_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_name]
  set core   [$block getCoreArea]
  set gap    2000
  set ::chip_diode_count 0
  set gates  0
  foreach track [$block getInsts] {
    if {[[$track getMaster] getName] ne "track"} {
      continue
    }
    set edge [$track getBBox]
    foreach iterm [$track getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        if {[$pin yMax] >= [$core yMax] || [$pin yMin] <= [$core yMin] ||
            [$pin xMax] >= [$core xMax] || [$pin xMin] <= [$core xMin]} {
          continue
        }
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$pin yMin] <= [$edge yMin]} {
          set y [expr {[$edge yMin] - 2 * $gap}]
        } elseif {[$pin yMax] >= [$edge yMax]} {
          set y [expr {[$edge yMax] + $gap}]
        } elseif {[$pin xMin] <= [$edge xMin]} {
          set x [expr {[$edge xMin] - $gap}]
        } else {
          set x [expr {[$edge xMax] + $gap}]
        }
        chip_add_diode $master $net $x $y
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set type [[$cell getMaster] getType]
        if {[$load isInputSignal] && [string match CORE* $type] && $type ne "CORE_ANTENNACELL"} {
          lassign [$cell getLocation] x y
          chip_add_diode $master $net $x $y
          incr gates
        }
      }
    }
  }
  puts "chip: $::chip_diode_count diodes at the track edges, $gates of them beside gates that a track drives"
}

chip_track_diodes $antenna_cell

# The SRAMs' own metal on their input pins adds to the ratio of their gates
# beyond what check_antennas counts: each input pin gets a diode just
# outside the macro (flow/common/diodes.tcl)
source flow/common/diodes.tcl
flow_macro_diodes $antenna_cell RM_IHPSG13_*
detailed_placement -max_displacement {1500 300}
check_placement -verbose
global_connect

# Capacity
# With the shared derates, the channels beside the SRAM column and below
# track 3 cleared their overflow only by detours of several millimetres
# (0.78 pF on one inverter, -10.2 ns at the slow corner). Lighter derates on
# Metal2 and Metal3 cleared it in 7 iterations, at -1.0 ns.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30

# ==========================================================================
# Global route
# ==========================================================================

# Each port net joins a pad cell's pad pin to the bond pad that abuts it and
# to the port pin on their shared shape, so it needs no wire. Routed, it
# overflows inside the pad cells, which leave it no room.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    [$bterm getNet] setSpecial
  }
}

# The router stops with an error where overflow remains
global_route -congestion_iterations 50 -congestion_report_file $build/route_global_congestion.rpt -verbose
estimate_parasitics -global_routing
chip_report_slack $build/route_global_slack.rpt
report_checks -path_delay max -group_path_count 5 -format end -corner slow > $build/route_global_before.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $build/route_global_before.rpt

# Repair on routed wire lengths
# Slew and capacitance are repaired first, outside incremental routing.
# The resizer legalizes its own buffers at the legalizer's default reach,
# and a buffer of a long wire over a track can lie beyond that: it then
# stops with DPL-0036, with every buffer in the netlist. Those cells are
# pulled onto the rows and made legal with a longer reach, and the chip is
# routed again. Slew and capacitance keep 40% in hand: with 20%, sign-off's
# maximum-RC extraction of run R8 still found 32 slew and 11 capacitance
# misses, up to 15% over the limit.
if {[catch {repair_design -slew_margin 40 -cap_margin 40} message]} {
  if {![string match "*DPL-0036*" $message]} {
    error $message
  }
  puts "route_global: the resizer's own legalization failed (DPL-0036); legalizing with a longer reach"
}
chip_pull_into_rows
detailed_placement -max_displacement {500 600}
global_route -congestion_iterations 50 -congestion_report_file $build/route_global_congestion.rpt
estimate_parasitics -global_routing

# Timing, on the new routes
# The setup margin covers extraction, which read the slot scheduler's long
# nets 0.5 to 0.7 ns slower than this estimate does; the ECO on the routed
# chip repairs what is left.
global_route -start_incremental
repair_timing -setup -setup_margin 0.8
chip_pull_into_rows
detailed_placement -max_displacement {500 600}
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
chip_pull_into_rows
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_global_congestion_repair.rpt

# ==========================================================================
# Antennas and fill
# ==========================================================================

# Diodes on the nets whose routed area breaks the kit's ratios, with a margin
# of 30% for the detailed route's own wire lengths: with 10%, a clock leaf
# of the host receive domain kept a Metal2 ratio of 214 (at most 200) through
# every repair after the detailed route in run R11
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_placement -verbose

# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) beside
# some cells
filler_placement $fill_cells
check_placement -verbose
global_connect
flow_check_supplies

# ==========================================================================
# Reports and database
# ==========================================================================

estimate_parasitics -global_routing
chip_report_slack $build/route_global.rpt
lassign [chip_cell_area] cells area
set report [open $build/route_global.rpt a]
puts $report [format "%-34s %12d" "chip standard cells" $cells]
puts $report [format "%-34s %12.1f" "chip standard-cell area (um2)" $area]
close $report
report_checks -path_delay max -group_path_count 5 -format end -corner slow > $build/route_global_setup.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $build/route_global_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -corner fast > $build/route_global_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_global_drv.rpt

write_db $build/route_global.odb
