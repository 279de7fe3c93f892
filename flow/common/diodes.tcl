# ==========================================================================
# diodes.tcl: antenna diodes at the inputs of macros and of a hardened block
# ==========================================================================

# At the chip check_antennas sees no gate inside a track, and of an SRAM it
# has only the areas that the SRAM's LEF gives, so it can pass a gate whose
# wire breaks the kit's ratio once the macros' own metal and gates are
# counted (make antenna-strict, tests/layout_rules). The first two
# procedures put a diode beside each such gate before global route,
# wherever the route then runs:
#
#   flow_port_diodes   each input port of the block: one diode just inside
#                      the pin and one beside each gate that the port drives
#   flow_macro_diodes  each input pin of the named macros: one diode just
#                      outside the macro's edge at the pin
#   flow_margin_diodes each gate that check_antennas finds within a margin
#                      of the ratio, on the routed database
#
# The diodes are placed on top of other cells; the caller legalizes them.

proc flow_diode_add {master net x y prefix} {
  set block [ord::get_db_block]
  set name "${prefix}_[incr ::flow_diode_count]"
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  return $inst
}

# The loads of a net that are gates of standard cells, diodes left out
proc flow_diode_gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set type [[[$iterm getInst] getMaster] getType]
    if {[$iterm isInputSignal] && [string match CORE* $type] && $type ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A point just outside the box edge that the pin lies on, gap away from it
proc flow_diode_beside_edge {box pin gap} {
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set left   [expr {[$pin xMin] - [$box xMin]}]
  set right  [expr {[$box xMax] - [$pin xMax]}]
  set bottom [expr {[$pin yMin] - [$box yMin]}]
  set top    [expr {[$box yMax] - [$pin yMax]}]
  set nearest [lindex [lsort -integer [list $left $right $bottom $top]] 0]
  if {$nearest == $bottom} {
    set y [expr {[$box yMin] - 2 * $gap}]
  } elseif {$nearest == $top} {
    set y [expr {[$box yMax] + $gap}]
  } elseif {$nearest == $left} {
    set x [expr {[$box xMin] - $gap}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  return [list $x $y]
}

# Input ports of the block: a diode just inside each pin, and one beside each
# gate that the port's net reaches
proc flow_port_diodes {diode_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_name]
  set core   [$block getCoreArea]
  set gap    2000
  set ::flow_diode_count 0
  set ports 0
  set gates 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set loads [flow_diode_gate_loads $net]
    if {[llength $loads] == 0} {
      continue
    }
    # Just inside the core, level with the pin
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $gap), [$core xMax] - 2 * $gap)}]
    set y [expr {min(max($y, [$core yMin] + $gap), [$core yMax] - 2 * $gap)}]
    flow_diode_add $master $net $x $y port_diode
    incr ports
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      flow_diode_add $master $net $x $y port_diode
      incr gates
    }
  }
  puts "diodes: $::flow_diode_count at the block's inputs ($ports beside pins, $gates beside gates that an input drives)"
}

# Input pins of the macros whose master names match: a diode just outside the
# macro's edge, level with each pin
proc flow_macro_diodes {diode_name pattern} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_name]
  set gap    2000
  set ::flow_diode_count 0
  set macros 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [flow_diode_beside_edge $box [$iterm getBBox] $gap] x y
      flow_diode_add $master $net $x $y macro_diode
    }
  }
  puts "diodes: $::flow_diode_count at the input pins of $macros macros ($pattern)"
}

# Gates within a margin of the kit's ratio: check_antennas leaves the gate
# cell's own Metal1 out of each ratio, which the layout check of
# tests/layout_rules counts (0.6 of 200 on a NAND3 input in run R45). Each
# input pin whose cumulative metal ratio on a layer, with no diode counted,
# lies above (100 - margin)% of its limit gets a diode beside its cell,
# named from prefix. The caller legalizes the diodes and routes their nets.
proc flow_margin_diodes {diode_name margin report prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_name]
  check_antennas -verbose -report_file $report
  set handle [open $report]
  set pins {}
  set pin ""
  set layer ""
  set cumulative ""
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^Layer:\s+(\S+)} $line -> name]} {
      set layer $name
      set cumulative ""
    } elseif {$cumulative eq "" && [regexp {^Cumulative area ratio:\s+(\S+)} $line -> value]} {
      set cumulative $value
    } elseif {$cumulative ne "" && [regexp {^Required ratio:\s+(\S+) \(Cumulative area\)} $line -> limit]} {
      if {[string match *Metal* $layer] && $limit > 0 && $cumulative > (100.0 - $margin) / 100.0 * $limit} {
        dict set pins $pin [format "%s %.2f of %.2f" $layer $cumulative $limit]
      }
      set cumulative ""
    }
  }
  close $handle
  set ::flow_diode_count 0
  dict for {pin reason} $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
      error "diodes: cannot read pin $pin in $report"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "diodes: no instance $inst_name for $pin in $report"
    }
    set net [[$inst findITerm $pin_name] getNet]
    lassign [$inst getLocation] x y
    flow_diode_add $master $net $x $y $prefix
    puts "diodes: $pin at $reason"
  }
  puts "diodes: $::flow_diode_count beside gates within $margin% of the antenna ratio"
  return $::flow_diode_count
}
