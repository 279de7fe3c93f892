# ==========================================================================
# flat_timing.tcl: one mode and corner of the chip, timed flat
# ==========================================================================

source flow/common/kit.tcl

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

# Pad Liberty at each corner's core supply
set io_libs {
  slow sg13g2_io_slow_1p08V_3p0V_125C
  fast sg13g2_io_fast_1p32V_3p6V_m40C
}

# ==========================================================================
# Views, netlists and parasitics
# ==========================================================================

read_liberty [kit_cell_lib $corner]
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty [kit_sram_lib $macro $corner]
}
read_liberty $kit_platform/lib/[dict get $io_libs $corner].lib

# The track's netlist defines the module that the chip instantiates five times
read_verilog $::env(FLAT_TRACK_NETLIST)
read_verilog $::env(FLAT_CHIP_NETLIST)
link_design moorhen_bb

# Both levels in one file, joined at the track pins. Read per instance, the
# track's pin nets would be left out of the chip nets that they belong to.
read_spef $::env(FLAT_SPEF)
report_parasitic_annotation -report_unannotated > $::env(FLAT_ANNOTATION)

# Constraints of the mode, with the clock trees built
set ::clock_tree_built 1
read_sdc constraints/moorhen_bb/$mode.sdc

# ==========================================================================
# Results
# ==========================================================================

puts "instances [llength [get_cells -hierarchical *]]"
puts "tracks [llength [get_cells u_track*]]"
foreach {check path_delay} {setup max hold min} {
  puts [format "result %s %.4f %.4f" $check [sta::worst_slack -$path_delay] [sta::total_negative_slack -$path_delay]]
}

report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout input_pins} >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout input_pins} >> $report
foreach {check path_delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count 1] {
    puts [format "worst %s %.4f %s %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# ==========================================================================
# The chip's worst paths into and out of a track, timed flat
# ==========================================================================

# Each line of FLAT_PATHS names a path as the chip's session found it
# (boundary.tcl): check, direction, start, track pin and end. Into a track,
# the flat path runs from the same start through the track pin to the track
# register behind it; out of a track, from the track register through the
# pin to the same end. The worst such path is the flat slack of the chip's.
proc flat_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "flat: no single pin or port '$name'"
  }
  return $pin
}

if {[info exists ::env(FLAT_PATHS)] && $::env(FLAT_PATHS) ne ""} {
  set stream [open $::env(FLAT_PATHS)]
  set number 0
  while {[gets $stream line] >= 0} {
    lassign $line check direction start pin end
    set path_delay [dict get {setup max hold min} $check]
    # A path between two tracks starts or ends at the other track's pin,
    # which is no start or end in the flat netlist, so only the path's own
    # crossing is named then (flat_timing.py checks the far end)
    set ends {}
    if {$direction eq "in" && ![string match u_track*/* $start]} {
      lappend ends -from [flat_object $start]
    }
    lappend ends -through [flat_object $pin]
    if {$direction eq "out" && ![string match u_track*/* $end]} {
      lappend ends -to [flat_object $end]
    }
    set paths [find_timing_paths -path_delay $path_delay {*}$ends -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "flatpath %d untimed - -" $number]
    } else {
      set path [lindex $paths 0]
      puts [format "flatpath %d %.4f %s %s" $number [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    incr number
  }
  close $stream
}
