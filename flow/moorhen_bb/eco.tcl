# ==========================================================================
# eco.tcl: setup, hold and electrical repair of the routed chip
# ==========================================================================

source flow/moorhen_bb/views.tcl
source flow/moorhen_bb/reroute.tcl

set build        $::env(CHIP_BUILD)
set eco_in       $::env(ECO_IN)
set eco_out      $::env(ECO_OUT)
set antenna_cell sg13g2_antennanp
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set_thread_count $::env(ROUTE_THREADS)
read_db $build/$eco_in.odb
chip_read_libs {slow fast}
set ::clock_tree_built 1
read_sdc constraints/moorhen_bb/func.sdc
source flow/common/rc.tcl
source flow/moorhen_bb/rc.tcl
chip_match_estimates
source flow/common/routing.tcl
chip_keep_nets

# ==========================================================================
# Parasitics as sign-off extracts them
# ==========================================================================

# Estimates at global route read the slot scheduler's long nets up to
# 0.5 ns faster than extraction does, so the last misses are repaired on
# extracted wires (extract.tcl), minimum RC at the fast corner and maximum
# RC at the slow one, as sign-off extracts them.
read_spef -corner slow $build/${eco_in}_slow.spef
read_spef -corner fast $build/${eco_in}_fast.spef

chip_report_slack $build/${eco_out}_before.rpt
report_check_types -max_slew -max_capacitance -violators > $build/${eco_out}_before_drv.rpt

# ==========================================================================
# Repair
# ==========================================================================

# Cells are only resized, in their places or next to them, so that every
# net keeps its extracted parasitics. Unchanged cells stay where they are,
# and only the nets that repair touched are routed again.

# Drivers over their slew or capacitance limit, one size up
# Buffering here made new nets, which carry no extracted parasitics: in a
# trial, repair read them as bare pins and put buf_1 cells on a critical
# path that sign-off then read 1.3 ns slower. The output pads are left out,
# since sign-off holds them to their tables' range.
proc eco_upsize_drivers {} {
  set report [file join $::build ${::eco_out}_drv_pins.rpt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set drivers {}
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]
        && ![string match u_pad_ring.* $inst_name]} {
      set inst [eco_find_inst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if {![$iterm isOutputSignal]} {
        set iterm [[$iterm getNet] getFirstOutput]
      }
      if {$iterm ne "NULL" && ![string match u_pad_ring.* [[$iterm getInst] getName]]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set resized  0
  set buffered 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    set bigger "NULL"
    if {[regexp {^(.*_)([0-9]+)$} $master -> family drive]} {
      foreach step {2 4 8 16} {
        set bigger [[ord::get_db] findMaster "${family}[expr {$drive * $step}]"]
        if {$bigger ne "NULL"} {
          break
        }
      }
    }
    if {$bigger ne "NULL"} {
      $inst swapMaster $bigger
      incr resized
      continue
    }

    # A delay cell has no larger size: a buffer beside it takes its load
    set output [lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""] 0]
    lassign [$inst getLocation] x y
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$output getNet] getName] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${::eco_out}_load_buffer_$buffered -net_name ${::eco_out}_load_net_$buffered
  }
  puts "eco: [dict size $drivers] drivers over a limit, $resized resized, $buffered buffered"
}

# A buffer beside each gate pin that the antenna check still names
# Diodes did not help one clock leaf of the host receive domain: its Metal2
# ratio stayed 214 (at most 200) at a reset synchronizer's clock pin
# through every round in run R11. A buffer next to the pin takes the long
# wire on its larger input gate, and drives the pin over a short one.
proc eco_buffer_antenna_pins {report} {
  set block  [ord::get_db_block]
  set net    ""
  set pin    ""
  set pins   [dict create]
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [string match "*(VIOLATED)*" $line]} {
      dict set pins $pin $net
    }
  }
  set buffered 0
  dict for {pin net} $pins {
    set inst [eco_find_inst [file dirname $pin]]
    set load [get_pins -quiet $pin]
    if {$inst eq "NULL" || [llength $load] == 0 || [[$inst getMaster] isBlock]} {
      puts "eco: antenna pin $pin left to the diode repair"
      continue
    }
    lassign [$inst getLocation] x y
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $load \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${::eco_out}_antenna_buffer_$buffered -net_name ${::eco_out}_antenna_net_$buffered
  }
  puts "eco: [dict size $pins] antenna pins, $buffered buffered"
  return $buffered
}

# Endpoints short of hold, each behind a delay cell beside its pin
# The tree stage repairs hold on estimates. In run R39 the routed chip's
# extracted wires left the phase inputs of two tracks 0.028 and 0.010 ns
# short at the fast corner. A delay cell on the branch to the pin alone
# delays no other load, and it goes in only where setup has room for it.
proc eco_delay_hold_pins {margin setup_room} {
  # Endpoints first, by their pins' slack: the inserted cells change the graph
  set endpoints {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && [$master getName] ne "track"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        continue
      }
      set hold [get_property $pin slack_min]
      if {$hold ne "INF" && $hold < $margin} {
        lappend endpoints [list $name $hold [get_property $pin slack_max]]
      }
    }
  }

  set delayed 0
  foreach endpoint $endpoints {
    lassign $endpoint name hold setup
    if {$setup ne "INF" && $setup < $setup_room} {
      puts [format "eco: %s hold %.3f ns left, setup %.3f ns" $name $hold $setup]
      continue
    }
    set inst [eco_find_inst [file dirname $name]]
    if {$inst eq "NULL"} {
      error "eco: no instance for hold endpoint $name"
    }
    set iterm [$inst findITerm [file tail $name]]
    set box [$iterm getBBox]
    incr delayed
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [[$iterm getNet] getName] -load_pins [get_pins $name] \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name ${::eco_out}_hold_delay_$delayed -net_name ${::eco_out}_hold_net_$delayed
    puts [format "eco: %s hold %.3f ns, setup %s ns, delay cell %s_hold_delay_%d" $name $hold $setup $::eco_out $delayed]
  }
  puts "eco: [llength $endpoints] register and track inputs within $margin ns of hold, $delayed delayed"
}

# Instances by the names that reports print, with or without escapes
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

remove_fillers
set before [chip_snapshot]
global_route -start_incremental
eco_upsize_drivers
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap"
eco_delay_hold_pins 0.03 1.5
# A diode beside each gate within 10% of the kit's antenna ratio
# (flow/common/diodes.tcl)
source flow/common/diodes.tcl
flow_margin_diodes $antenna_cell 10 $build/${eco_out}_antenna_margin.rpt ${eco_out}_margin_diode
chip_group_region_cells
chip_pull_into_rows
detailed_placement
set to_route [chip_release_touched_nets $before]
global_route -end_incremental
filler_placement $fill_cells
global_connect

# With nothing to route and no antenna fault, the routed database stands
# as it was
if {$to_route == 0} {
  file copy -force $build/${eco_in}_drc.rpt $build/${eco_out}_drc.rpt
  if {![check_antennas -report_file $build/${eco_out}_antenna.rpt]} {
    write_db $build/$eco_out.odb
    exit
  }
} else {
  detailed_route -output_drc $build/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 1
}

# Antenna pins that the route left, each behind a buffer of its own
if {[check_antennas -report_file $build/${eco_out}_antenna.rpt]} {
  remove_fillers
  set before [chip_snapshot]
  global_route -start_incremental
  eco_buffer_antenna_pins $build/${eco_out}_antenna.rpt
  chip_group_region_cells
  chip_pull_into_rows
  detailed_placement
  chip_release_touched_nets $before
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 1
}

# Antennas of the rerouted nets and those left by the route
set round 0
while {[check_antennas -report_file $build/${eco_out}_antenna.rpt] && $round < 3} {
  remove_fillers
  set before [chip_snapshot]
  global_route -start_incremental
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
  chip_group_region_cells
  chip_pull_into_rows
  detailed_placement
  chip_release_touched_nets $before
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}

flow_check_supplies
write_db $build/$eco_out.odb
