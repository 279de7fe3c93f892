# ==========================================================================
# memory_timing.tcl: worst slack at the SRAM pins, one mode and corner
# ==========================================================================

source flow/common/kit.tcl

set level  $::env(MEMORY_LEVEL)
set mode   $::env(MEMORY_MODE)
set corner $::env(MEMORY_CORNER)

# Pad Liberty of the sign-off corners
set io_libs {
  slow sg13g2_io_slow_1p08V_3p0V_125C
  fast sg13g2_io_fast_1p32V_3p6V_m40C
}

# ==========================================================================
# Views, netlist and parasitics
# ==========================================================================

read_liberty [kit_cell_lib $corner]
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty [kit_sram_lib $macro $corner]
}
if {$level eq "moorhen_bb"} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/[dict get $io_libs $corner].lib
  read_liberty $::env(MEMORY_TRACK_LIB)
}

read_verilog $::env(MEMORY_NETLIST)
link_design $level
read_spef $::env(MEMORY_SPEF)
report_parasitic_annotation -report_unannotated

# Constraints of the mode, clocks propagated through the built trees
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# ==========================================================================
# Pin groups
# ==========================================================================

# Pins on a constant (A_BM, A_BIST_BM, A_DLY) carry no path, so a group is
# the pins whose net has a driver other than a tie cell.
proc live_pins {instance patterns} {
  set found {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $instance/$pattern] {
      set value [sta::pin_sim_logic_value $pin]
      if {$value ni {0 1}} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc report_group {instance group option pins} {
  foreach {check path_delay} {setup max hold min} {
    set paths [find_timing_paths $option $pins -path_delay $path_delay \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set ends {}
    set worst ""
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      dict set ends $end 1
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] $end]
      }
    }
    if {$worst eq ""} {
      set worst {none - -}
    }
    puts [format "group %s %s %s %d %d %s" $instance $group $check [llength $pins] [dict size $ends] $worst]

    # Read data: the late clock arrivals at the macro and at the capture
    # register of the worst path, whose difference the read slack follows
    if {$group eq "dout" && $check eq "setup" && [lindex $worst 0] ne "none"} {
      set capture [file dirname [lindex $worst 2]]
      puts [format "lead %s %.3f %.3f" $instance \
        [get_property [get_pins $instance/A_CLK] arrival_max_rise] \
        [get_property [get_pins $capture/CLK] arrival_max_rise]]
    }
  }
}

set groups {
  func  inputs {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}                         -to
  func  dout   {A_DOUT*}                                                      -through
  mbist bist   {A_BIST_ADDR* A_BIST_DIN* A_BIST_BM* A_BIST_MEN A_BIST_WEN A_BIST_REN} -to
}

# ==========================================================================
# Results
# ==========================================================================

foreach macro [get_cells -hierarchical -filter {ref_name =~ RM_IHPSG13_*}] {
  set instance [get_full_name $macro]
  puts "macro $instance [get_property $macro ref_name]"
  foreach {group_mode group patterns option} $groups {
    if {$group_mode eq $mode} {
      report_group $instance $group $option [live_pins $instance $patterns]
    }
  }
}
puts "tracks [llength [get_cells -quiet -filter {ref_name == track} *]]"
puts "session done"
