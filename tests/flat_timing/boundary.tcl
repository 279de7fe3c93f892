# ==========================================================================
# boundary.tcl: one mode and corner of the chip as sign-off times it, with
# the track's Liberty view, and its worst paths into and out of a track
# ==========================================================================

source flow/common/kit.tcl

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set count  $::env(BOUNDARY_COUNT)

# Pad Liberty at each corner's core supply
set io_libs {
  slow sg13g2_io_slow_1p08V_3p0V_125C
  fast sg13g2_io_fast_1p32V_3p6V_m40C
}

# ==========================================================================
# Views, netlist and parasitics of the chip alone
# ==========================================================================

read_liberty [kit_cell_lib $corner]
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty [kit_sram_lib $macro $corner]
}
read_liberty $kit_platform/lib/[dict get $io_libs $corner].lib
read_liberty $::env(BOUNDARY_TRACK_LIB)

read_verilog $::env(FLAT_CHIP_NETLIST)
link_design moorhen_bb
read_spef $::env(BOUNDARY_CHIP_SPEF)
report_parasitic_annotation -report_unannotated > $::env(FLAT_ANNOTATION)

set ::clock_tree_built 1
read_sdc constraints/moorhen_bb/$mode.sdc

# ==========================================================================
# Results
# ==========================================================================

set tracks [get_cells u_track*]
puts "tracks [llength $tracks]"
set masters {}
foreach track $tracks {
  lappend masters [get_property $track ref_name]
}
puts "track_cell [lsort -unique $masters]"
foreach {check path_delay} {setup max hold min} {
  puts [format "result %s %.4f %.4f" $check [sta::worst_slack -$path_delay] [sta::total_negative_slack -$path_delay]]
}

set track_pins {}
foreach direction {input output} {
  dict set track_pins $direction [get_pins -of_objects $tracks -filter "direction == $direction"]
}

# The track pin that a path crosses
proc crossing {path pins} {
  set names {}
  foreach pin $pins {
    dict set names [get_full_name $pin] 1
  }
  set found {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[dict exists $names $name]} {
      lappend found $name
    }
  }
  return $found
}

# Into a track: the path ends at a track input pin, against its check arc.
# Out of a track: it starts at a track clock pin, through an output pin.
# One path for each endpoint, worst first.
foreach {check path_delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $path_delay -to [dict get $track_pins input] \
               -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    puts [format "path %s in %.4f %s %s %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  set paths [find_timing_paths -path_delay $path_delay -through [dict get $track_pins output] \
               -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set pin [crossing $path [dict get $track_pins output]]
    if {[llength $pin] != 1} {
      error "path to [get_full_name [get_property $path endpoint]] crosses [llength $pin] track outputs"
    }
    puts [format "path %s out %.4f %s %s %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [lindex $pin 0] [get_full_name [get_property $path endpoint]]]
  }
}
