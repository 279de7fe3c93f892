# ==========================================================================
# floorplan.tcl: chip netlist import and die outline
# ==========================================================================

source flow/moorhen_bb/views.tcl

set build       $::env(CHIP_BUILD)
# Target utilization of the routed areas (see "Core and die" below)
set utilization 0.535

set_thread_count $::env(THREADS)

# Netlist and views
chip_read_lefs
chip_read_libs {slow fast}
read_verilog $build/synth.v
link_design moorhen_bb
source flow/common/rc.tcl

flow_set_dont_use

# Mapping buffers and constants
# ABC buffers for its own load estimate; placement-aware repair replaces them.
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Reset ties shared by bank
# Every flop has a reset pin, and the repair above gives each flop without a
# reset a tie cell of its own: 1,175 of them, 8,500 um2 or 2.8% of the chip's
# cells in run R38, whose global route stood at 53.99% utilization against
# the plan's 54% at most. The flops of one register bank share a tie
# instead, eight at most as Liberty's fanout limit allows, in the order of
# their names.
set block [ord::get_db_block]
set reset_ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
    continue
  }
  set net [[$inst findITerm L_HI] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "RESET_B"} {
    continue
  }
  set register [[[lindex $loads 0] getInst] getName]
  set bank [regsub {\$.*} [regsub -all {\\?\[[0-9]+\\?\]} $register ""] ""]
  dict lappend reset_ties $bank [list $register $inst]
}
set tie_count 0
set tie_removed 0
dict for {bank members} $reset_ties {
  set members [lsort -dictionary -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first 8} {
    set group [lrange $members $first [expr {$first + 7}]]
    set shared [[[lindex $group 0 1] findITerm L_HI] getNet]
    foreach member [lrange $group 1 end] {
      set tie [lindex $member 1]
      set net [[$tie findITerm L_HI] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $shared
        }
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr tie_removed
    }
    incr tie_count
  }
}
puts "floorplan: [dict size $reset_ties] register banks share $tie_count reset ties, $tie_removed removed"

# ==========================================================================
# Scan swap
# ==========================================================================

# Registers kept out of scan
# The SRAM read-capture registers load straight from DOUT, so a scan mux there
# would sit on a macro path. Synchronizer first stages stay plain so that no
# chain passes through the metastable stage.
set plain {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lappend plain [$load getInst]
      }
    }
  }
}
set capture_count [llength $plain]
foreach inst [$block getInsts] {
  if {[string match *stage1_q* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend plain $inst
  }
}
set synchronizer_count [expr {[llength $plain] - $capture_count}]

foreach inst $plain {
  $inst setDoNotTouch 1
}
scan_replace
foreach inst $plain {
  $inst setDoNotTouch 0
}

# Scan enable to every scan flop, from the net that the tracks take
# Until the chains are stitched after placement, each flop's scan input takes
# its own output, so that every pin is driven and timed. Clock gates have a
# scan enable too, but no scan data pin.
set scan_enable [[[$block findInst u_track1] findITerm scan_en] getNet]
set scan_count 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  $scan_data connect [$output getNet]
  incr scan_count
}

# ==========================================================================
# Areas
# ==========================================================================

set cell_area   0.0
set cell_count  0
set sram_area   0.0
set sram_count  0
set track_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master getName] eq "track"} {
    set track_width  [expr {[$master getWidth] / 1000.0}]
    set track_height [expr {[$master getHeight] / 1000.0}]
    incr track_count
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    incr sram_count
  } elseif {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Each track holds a 256x32 SRAM of its own
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set track_sram_area [expr {[$sram_master getWidth] * [$sram_master getHeight] / 1.0e6}]
set track_cell_area $::env(TRACK_CELL_AREA)
set total_area [expr {$cell_area + $sram_area + $track_count * ($track_cell_area + $track_sram_area)}]

# ==========================================================================
# Core and die
# ==========================================================================

# Square core at the target utilization of the routed areas
# The plan (doc/plan.rst, "Outline") takes the areas from the routed
# databases of run R46: standard cells, antenna diodes and SRAMs of both
# levels, with clock trees, hold repair and ECO, 1,433,414 um2, as
# tests/utilization counts them. The specification bounds the die at 5.46
# to 5.61 mm2 and the utilization at 52% to 54%. At 53% the core would be
# 1,644.6 um and the die 2,371 um (5.62 mm2); at 53.5% they are 1,636.7
# and 2,363 um (5.58 mm2), inside both windows. Sizing from the placed
# areas gave a core that the later stages filled to 56.2% (run R13). The
# placed areas are still reported below, to show the headroom left for
# those stages.
# The core can't be narrower than two tracks with their gap, nor lower than
# three tracks with the two channels around track 3 (floorplan.py counts
# the wires of each channel).
set frozen_area  1433414.0
set site_width   0.48
set row_height   3.78
set track_gap    40.0
set channel      110.0
set fit_width    [expr {2 * $track_width + $track_gap}]
set fit_height   [expr {3 * $track_height + 2 * $channel}]
set target_side  [expr {sqrt($frozen_area / $utilization)}]
set core_side    [expr {max($target_side, $fit_width, $fit_height)}]
set core_height  [expr {round($core_side / $row_height) * $row_height}]
set core_width   [expr {round($core_height / $site_width) * $site_width}]

# Ring from the die edge: seal-ring offset 70, bond pad 70, I/O cell 180
# The core starts about 40 um inside the ring, for the core supply ring, at a
# multiple of the site width in x and of the row height in y.
set margin_x 359.52
set margin_y 362.88
set die_side [expr {ceil(max($core_width + 2 * $margin_x, $core_height + 2 * $margin_y))}]

initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $margin_x $margin_y \
               [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $kit_site
source flow/common/tracks.tcl

# ==========================================================================
# Report
# ==========================================================================

set report [open $build/floorplan.rpt w]
puts $report [format "%-34s %12d" "chip standard cells" $cell_count]
puts $report [format "%-34s %12d" "chip scan flip-flops" $scan_count]
puts $report [format "%-34s %12d" "SRAM capture registers" $capture_count]
puts $report [format "%-34s %12d" "synchronizer first stages" $synchronizer_count]
puts $report [format "%-34s %12.1f" "chip standard-cell area (um2)" $cell_area]
puts $report [format "%-34s %12.1f  (%s)" "track standard-cell area (um2)" $track_cell_area $::env(TRACK_AREA_SOURCE)]
puts $report [format "%-34s %12d" "tracks" $track_count]
puts $report [format "%-34s %12d" "SRAMs, chip level" $sram_count]
puts $report [format "%-34s %12.1f" "SRAM area, chip level (um2)" $sram_area]
puts $report [format "%-34s %12.1f" "SRAM area, tracks (um2)" [expr {$track_count * $track_sram_area}]]
puts $report [format "%-34s %12.1f" "cells and SRAMs, all levels (um2)" $total_area]
puts $report [format "%-34s %12.1f" "routed, all levels (um2)" $frozen_area]
puts $report [format "%-34s %12.2f" "core side at [expr {100 * $utilization}]% of it (um)" $target_side]
puts $report [format "%-34s %12.2f x %.2f" "core side for the tracks (um)" $fit_width $fit_height]
puts $report [format "%-34s %12.2f x %.2f" "core (um)" $core_width $core_height]
puts $report [format "%-34s %12.2f x %.2f" "die (um)" $die_side $die_side]
puts $report [format "%-34s %12.1f" "utilization, placed areas (%)" \
  [expr {100.0 * $total_area / ($core_width * $core_height)}]]
puts $report [format "%-34s %12.1f" "utilization, routed areas (%)" \
  [expr {100.0 * $frozen_area / ($core_width * $core_height)}]]
close $report
puts [exec cat $build/floorplan.rpt]

write_db $build/floorplan_outline.odb
