# ==========================================================================
# views.tcl: hand-off LEF, Liberty or mode constraints
# ==========================================================================

source flow/common/views.tcl

set level  $::env(HANDOFF_LEVEL)
set view   $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)

set_thread_count $::env(HANDOFF_THREADS)

# Physical view of the chip
if {$view eq "lef"} {
  read_db $::env(HANDOFF_ODB)
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# ==========================================================================
# Timing setup
# ==========================================================================

# One corner a session, with the Liberty files and parasitics that sign-off
# reads at that corner
set corner $::env(HANDOFF_CORNER)
set io_libs {
  slow sg13g2_io_slow_1p08V_3p0V_125C.lib
  typ  sg13g2_io_typ_1p2V_3p3V_25C.lib
  fast sg13g2_io_fast_1p32V_3p6V_m40C.lib
}

read_db $::env(HANDOFF_ODB)
if {$level eq "moorhen_bb"} {
  set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/[dict get $io_libs $corner]
  flow_read_libs {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} [list $corner] \
    [dict create $corner [list $io_lib $::env(HANDOFF_TRACK_LIB)]]
} else {
  flow_read_libs {RM_IHPSG13_1P_256x32_c2_bm_bist} [list $corner]
}
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# ==========================================================================
# Mode constraints
# ==========================================================================

# The mode's files are read as sign-off reads them and written out as plain
# SDC commands, so that the hand-off needs none of the sourced files.
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set source constraints/$level/$mode.sdc
  flow_read_sdc $source
  write_sdc -no_timestamp $output.written

  set written [open $output.written]
  set text [read $written]
  close $written
  set rule "# [string repeat = 74]"
  set sdc [open $output w]
  puts $sdc $rule
  puts $sdc "# [file tail $output]: $mode constraints of $level, flattened"
  puts $sdc $rule
  puts $sdc ""
  puts $sdc "# Written by flow/handoff/views.tcl from $source on $::env(HANDOFF_ODB)"
  if {$level eq "track"} {
    puts $sdc "# The port delays refer to the register nearest the mean clock arrival at the $corner corner."
  }
  puts $sdc ""
  puts $sdc "# Values in ns and pF, the units of the kit's Liberty"
  puts $sdc "set_units -time ns -capacitance pF"
  puts -nonewline $sdc $text
  close $sdc
  file delete $output.written
  exit
}

# ==========================================================================
# Timing view of the chip
# ==========================================================================

# The board's driver on every input would be folded into each arc of the
# view, the clock pins' too, so the driver commands are left out of the
# flattened func constraints. The board load is set aside by the model
# writer itself, and so are the derates.
set flat [open $::env(HANDOFF_FUNC_SDC)]
set kept {}
set dropped 0
foreach line [split [read $flat] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
close $flat
set undriven $::env(HANDOFF_WORK)/${level}_func_undriven_$corner.sdc
set sdc [open $undriven w]
puts $sdc [join $kept "\n"]
close $sdc
puts "views: $dropped set_driving_cell commands left out of $::env(HANDOFF_FUNC_SDC)"

flow_read_sdc $undriven

# Forwarded clocks
# With their generated clocks, the sclk and hclk_tx ports would get arcs from
# themselves, which Liberty readers reject. Without them, those ports are
# outputs launched by clk through the divider register and their clock gate.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
write_timing_model -library_name ${level}_$corner -cell_name $level $output
