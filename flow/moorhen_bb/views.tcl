# ==========================================================================
# views.tcl: chip-level views on top of the kit's
# ==========================================================================

source flow/common/views.tcl

set chip_macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# Pads and the hardened track
set chip_io_lefs [list $kit_platform/lef/sg13g2_io.lef $kit_platform/lef/bondpad_70x70.lef]
set chip_extra_libs [dict create \
  slow [list $kit_platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $::env(TRACK_LIB_SLOW)] \
  fast [list $kit_platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $::env(TRACK_LIB_FAST)] \
  typ  [list $kit_platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib    $::env(TRACK_LIB_TYP)]]

proc chip_read_lefs {} {
  flow_read_lefs $::chip_macros
  foreach lef $::chip_io_lefs {
    read_lef $lef
  }
  read_lef $::env(TRACK_LEF)
}

proc chip_read_libs {corners} {
  flow_read_libs $::chip_macros $corners $::chip_extra_libs
}

# Nets that repair must leave alone
# Each SRAM DOUT net joins the macro to its fixed capture flop, and each port
# net joins a pad cell to its bond pad and port; a buffer on either would be
# test or repair logic at a macro pin, or a cell outside the rows.
proc chip_keep_nets {} {
  set read_data 0
  set ports 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        incr read_data
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      [$bterm getNet] setDoNotTouch 1
      incr ports
    }
  }
  puts "chip: $read_data SRAM read data nets and $ports port nets kept from repair"
}

# Slack at both corners, to a report and the log
proc chip_report_slack {path} {
  set report [open $path w]
  foreach corner {slow fast} {
    puts $report [format "%-8s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $report
  puts [exec cat $path]
}

# Cells that repair left off the rows
# Repair puts the first buffers of a pad's net beside the pad, in the ring
# gap where no row lies, and buffers of a long wire over a track or an SRAM,
# whose middle lies beyond the legalizer's reach. Each such cell moves to
# the nearest row before legalization, which then moves it only a short way.
proc chip_pull_into_rows {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || ![string match CORE* [$master getType]]} {
      continue
    }
    set box [$inst getBBox]
    set on_macro 0
    foreach macro $macros {
      if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] &&
          [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
        set on_macro 1
        break
      }
    }
    if {!$on_macro && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} {
      continue
    }
    set best {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set row_x [expr {min(max([$box xMin], [$row_box xMin]), [$row_box xMax] - [$master getWidth])}]
      set row_y [$row_box yMin]
      set distance [expr {abs($row_x - [$box xMin]) + abs($row_y - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row_x $row_y]
      }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  puts "chip: $moved cells moved from outside the core or off a block onto the rows"
}

# Standard cells of the chip level and their area in um2, without fill
proc chip_cell_area {} {
  set cells 0
  set area  0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
  }
  return [list $cells $area]
}
