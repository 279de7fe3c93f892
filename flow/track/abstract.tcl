# ==========================================================================
# abstract.tcl: LEF or one corner's Liberty view of the track
# ==========================================================================

source flow/common/views.tcl

set build    $::env(TRACK_BUILD)
set database $::env(TRACK_VIEW_ODB)
set view     $::env(TRACK_VIEW)

set_thread_count $::env(TRACK_THREADS)

# Physical view
# Occupied layers are blocked whole, so the chip routes over the track on
# TopMetal2 only and joins its supply at the TopMetal1 pins.
if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $build/track.lef

# Timing view, one corner alone
# A routed database comes with its built clock tree, whose latency the arcs
# carry, and with the parasitics of the view's own corner (extract.tcl):
# maximum RC in the slow view, nominal in typ and minimum RC in fast, as
# sign-off extracts each corner. A placed database (CI's early run) has
# neither, and its view takes estimates.
} else {
  set track_timing_view 1
  set spef [file rootname $database]_$view.spef
  set ::clock_tree_built [string match *final.odb $database]
  if {$::clock_tree_built && ![file exists $spef]} {
    error "abstract: no parasitics $spef of corner $view for $database"
  }
  flow_open_db $database RM_IHPSG13_1P_256x32_c2_bm_bist $view constraints/track/func.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    read_spef $spef
    report_parasitic_annotation
  } else {
    estimate_parasitics -placement
  }
  set parts $build/view_$view
  file mkdir $parts

  # Slew axes (ns), over what the chip gives at the track pins at every
  # corner: 0.12 to 0.58 ns on the clock and up to 1.55 ns on data in run R30
  set track_view_clock_slews {0.05 0.2 0.4 0.6 0.9}
  set track_view_data_slews  {0.02 0.2 0.5 1.0 1.8}

  # Output arcs at each clock slew
  # write_timing_model gives arcs over the load alone, at the clock port's
  # slew, and the chip's tree reaches the five clock pins with 0.12 to
  # 0.58 ns. One model is written at each slew of the axis, and
  # view_tables.py joins them into tables over clock slew and load. The
  # chip applies its derates to these arcs, so they are left out here.
  unset_timing_derate
  set clock_port [get_ports clk]
  set index 0
  foreach slew $track_view_clock_slews {
    set_input_transition $slew $clock_port
    write_timing_model -library_name track_$view -cell_name track $parts/model_$index.lib
    incr index
  }

  # Checks at each clock and data slew
  # The model's setup and hold values are single numbers without derates,
  # and a derate on a check arc at the chip is a factor on the whole value.
  # Each check is therefore timed here with the chip's derates, from an
  # input changing at the clock edge at the port with no margin:
  # setup = period - slack at the latest and hold = - slack at the earliest.
  # In test mode (test_mode and scan_en high, as in shift) the reset
  # bypasses its synchronizer and reaches every flop, so the checks are
  # timed again there and view_tables.py gives them a when condition.
  source flow/common/derate.tcl
  sta::set_recovery_removal_checks_enabled 1
  set inputs [all_inputs -no_clocks]
  set_input_delay 0 -clock clk $inputs
  set_clock_uncertainty 0 [get_clocks clk]
  set period [get_property [get_clocks clk] period]
  set checks [open $parts/checks.tsv w]
  puts $checks "condition\tpin\tedge\tclock_slew\tdata_slew\tsetup\thold"
  foreach condition {func test} {
    if {$condition eq "test"} {
      set_case_analysis 1 [get_ports test_mode]
      set_case_analysis 1 [get_ports scan_en]
    }
    foreach clock_slew $track_view_clock_slews {
      set_input_transition $clock_slew $clock_port
      foreach data_slew $track_view_data_slews {
        set_input_transition $data_slew $inputs
        foreach port $inputs {
          foreach edge {rise fall} {
            set values {}
            foreach {path_delay check} {max setup min hold} {
              set paths [find_timing_paths -path_delay $path_delay -${edge}_from $port -group_path_count 1]
              if {[llength $paths] == 0} {
                lappend values -
              } elseif {$check eq "setup"} {
                lappend values [format %.5f [expr {$period - [get_property $paths slack]}]]
              } else {
                lappend values [format %.5f [expr {-[get_property $paths slack]}]]
              }
            }
            puts $checks [join [list $condition [get_full_name $port] $edge $clock_slew $data_slew {*}$values] "\t"]
          }
        }
      }
    }
  }
  close $checks
}
