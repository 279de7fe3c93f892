# ==========================================================================
# floorplan.tcl: netlist import, scan swap and core outline
# ==========================================================================

source flow/common/views.tcl

set build        $::env(TRACK_BUILD)
set macro_master RM_IHPSG13_1P_256x32_c2_bm_bist
set utilization  0.53

set_thread_count $::env(TRACK_THREADS)

# Netlist and views
flow_read_lefs $macro_master
flow_read_libs $macro_master {slow fast}
read_verilog $build/synth.v
link_design track
flow_set_dont_use
flow_read_sdc constraints/track/flow.sdc
source flow/common/rc.tcl

# Mapping buffers
# ABC buffers for its own load estimate; placement-aware repair replaces them.
remove_buffers

# Synthesized cells without those buffers
set synthesized [flow_cell_area]

# ==========================================================================
# Scan swap
# ==========================================================================

set block [ord::get_db_block]

# Registers kept out of scan
# The SRAM read-capture registers load straight from DOUT, so a scan mux there
# would sit on a macro path. Synchronizer first stages stay plain so that no
# chain passes through the metastable stage.
set plain {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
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
  if {[string match *stage1_q* [$inst getName]]} {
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

# Scan enable to every scan flop
# Until the chains are stitched after placement, each flop's scan input takes
# its own output, so that every pin is driven and timed. Clock gates have a
# scan enable too, which the RTL ties to scan_en, but no scan data pin.
set scan_enable [$block findNet scan_en]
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

# Constant drivers
# Synthesis leaves one tie cell for each constant, whose net would span the
# track (flops without a reset tie RESET_B high). Each load gets its own.
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]]
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]]

# The new tie cells sit at their loads' unplaced origins; placement takes them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [lindex $kit_tie_low 0] [lindex $kit_tie_high 0]]} {
    $inst setPlacementStatus NONE
  }
}

# ==========================================================================
# Core outline
# ==========================================================================

set scanned    [flow_cell_area]
set cell_area  [dict get $scanned cell_area]
set macro_area [dict get $scanned macro_area]

# Core at the target utilization, with the plan's 705 x 416 um aspect ratio
set site_width 0.48
set row_height 3.78
set aspect     [expr {416.0 / 705.0}]
set core_area  [expr {($cell_area + $macro_area) / $utilization}]
set rows       [expr {round(sqrt($core_area * $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites      [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

# Margins for the edge pins and their escape
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $kit_site
source flow/common/tracks.tcl
source flow/common/routing.tcl

# ==========================================================================
# Report
# ==========================================================================

set report [open $build/floorplan.rpt w]
puts $report [format "%-28s %10d" "synthesized cells" [dict get $synthesized cells]]
puts $report [format "%-28s %10.1f" "synthesized area (um2)" [dict get $synthesized cell_area]]
puts $report [format "%-28s %10d" "standard cells" [dict get $scanned cells]]
puts $report [format "%-28s %10d" "flip-flops" [dict get $scanned flops]]
puts $report [format "%-28s %10d" "scan flip-flops" $scan_count]
puts $report [format "%-28s %10d" "SRAM capture registers" $capture_count]
puts $report [format "%-28s %10d" "synchronizer first stages" $synchronizer_count]
puts $report [format "%-28s %10.1f" "standard-cell area (um2)" $cell_area]
puts $report [format "%-28s %10.1f" "SRAM area (um2)" $macro_area]
puts $report [format "%-28s %10.2f x %.2f" "core (um)" $core_width $core_height]
puts $report [format "%-28s %10.2f x %.2f" "die (um)" $die_width $die_height]
puts $report [format "%-28s %10.1f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $build/floorplan.rpt]

write_db $build/floorplan_outline.odb
