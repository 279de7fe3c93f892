# ==========================================================================
# port_timing.tcl: chip port paths for the budget tables
# ==========================================================================

source flow/common/kit.tcl

set mode   $::env(BUDGETS_MODE)
set corner $::env(BUDGETS_CORNER)

# Pad Liberty from the PDK, as sign-off reads it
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
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/[dict get $io_libs $corner].lib
read_liberty $::env(BUDGETS_TRACK_LIB)

read_verilog $::env(BUDGETS_NETLIST)
link_design moorhen_bb
read_spef $::env(BUDGETS_SPEF)
report_parasitic_annotation -report_unannotated

set ::clock_tree_built 1
read_sdc constraints/moorhen_bb/$mode.sdc

# ==========================================================================
# Board loads and forwarded clocks at their pins
# ==========================================================================

foreach port [all_outputs] {
  puts [format "load %s %.4f %.4f" [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e12}] \
    [expr {[sta::port_ext_wire_cap $port max] * 1e12}]]
}

foreach name {sclk0 sclk1 hclk_tx} {
  set clock [get_clocks $name]
  foreach pin [$clock sources] {
    # The arrival query updates timing, which gives the generated clocks their period
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    puts [format "clock %s %s %.4f %.4f %.4f" $name [get_full_name $pin] [expr {[$clock period] * 1e9}] $early $late]
  }
}

# ==========================================================================
# Port groups
# ==========================================================================

set groups [list \
  radio_inputs  -from [get_ports {rf*_rxd[*]}] \
  radio_outputs -to   [get_ports {rf*_txd rf*_ctl}] \
  host_inputs   -from [get_ports {host_rxd[*]}] \
  host_outputs  -to   [get_ports {host_txd[*] host_irq host_sync}]]

# Times of the labelled lines of one path's full report. The capture edge
# and the uncertainty are read here because no path method returns them.
# A path end is not kept across searches, since the next search frees it.
proc path_figures {start end slack path_delay} {
  # The body runs in the scope of with_output_to_variable, so it is built here
  with_output_to_variable text [list report_checks -from $start -to $end -path_delay $path_delay \
                                  -format full_clock_expanded -digits 4]
  puts $::report_file $text

  set figures [dict create start [get_full_name $start] end [get_full_name $end] slack $slack]
  set edges {}
  set last_clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.*\S)\s*$} $line -> delay time what]} {
      if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $what -> clock]} {
        lappend edges $clock $time
      } elseif {$what eq "clock network delay (propagated)"} {
        dict set figures launch_latency $delay
      } elseif {[regexp {^(input|output) external delay$} $what]} {
        dict set figures external $delay
        dict set figures start_time $time
      } elseif {$what eq "clock uncertainty"} {
        dict set figures capture_clock_time $last_clock
        dict set figures uncertainty $delay
      } elseif {$what eq "clock reconvergence pessimism"} {
        dict set figures crpr $delay
      } elseif {[regexp {^library (setup|hold) time$} $what]} {
        dict set figures library $delay
      } else {
        set last_clock $time
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time\s*$} $line -> time]} {
      # The summary repeats it negated
      if {![dict exists $figures arrival]} {
        dict set figures arrival $time
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      dict set figures report_slack $slack
    }
  }
  if {[llength $edges] == 4} {
    dict set figures launch_clock [lindex $edges 0]
    dict set figures launch_edge  [lindex $edges 1]
    dict set figures capture_clock [lindex $edges 2]
    dict set figures capture_edge  [lindex $edges 3]
  }
  return $figures
}

# ==========================================================================
# Results
# ==========================================================================

set report_file [open $::env(BUDGETS_REPORT) w]

foreach {group direction ports} $groups {
  foreach {check path_delay} {setup max hold min} {
    set timed 0
    set untimed {}
    set worst ""
    foreach port $ports {
      set paths [find_timing_paths $direction $port -path_delay $path_delay -group_path_count 1 \
                   -endpoint_path_count 1]
      set found 0
      foreach path $paths {
        if {[$path is_unconstrained]} {
          continue
        }
        set found 1
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < [lindex $worst 2]} {
          set worst [list [get_property $path startpoint] [get_property $path endpoint] $slack]
        }
      }
      if {$found} {
        incr timed
      } else {
        lappend untimed [get_full_name $port]
      }
    }
    puts [format "ports %s %s %d %d %s" $group $check [llength $ports] $timed [join $untimed ,]]
    if {$worst ne ""} {
      set line [list path $group $check]
      lassign $worst start end slack
      dict for {key value} [path_figures $start $end [format %.4f $slack] $path_delay] {
        lappend line $key=$value
      }
      puts [join $line " "]
    }
  }
}

close $report_file
puts "session done"
