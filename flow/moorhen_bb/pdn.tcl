# ==========================================================================
# pdn.tcl: core ring, mesh, SRAM and track supply connections
# ==========================================================================

set build $::env(CHIP_BUILD)

set_thread_count $::env(THREADS)
read_db $build/floorplan.odb

# ==========================================================================
# Supply nets
# ==========================================================================

# Standard cells, SRAM macros and tracks on VDD and VSS
# The SRAM's array supply has its own pins but shares the core supply here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}

# Pad ring rails
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================

# The tracks bring their own TopMetal1 supply pins, so the chip's TopMetal1
# straps stop at a track's edge. A TopMetal1 blockage over each track keeps
# them out; signals never use TopMetal1.
set block      [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "track"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Ring in the 40 um between the core and the pad ring
# The pad ring carries VDD and VSS in rails on TopMetal1 through every pad
# cell, fed by each edge's supply pads. TopMetal2 straps join the core ring
# to those rails over the pads wherever the pads' own TopMetal2 leaves room.
# The two rings stand 5 um apart: beside a TopMetal2 line wider than 5 um,
# over a parallel run of more than 50 um, the kit's rule TM2.bR asks for
# 5 um (checked by tests/drc_recommended). With 4.5 um from the core, two
# 12 um rings and the gap, the ring takes 33.5 of the 39.5 um at the sides.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads -connect_to_pad_layers TopMetal1

# Rails and mesh
# TopMetal1 runs north-south and TopMetal2 east-west. Over a track only the
# TopMetal2 straps pass, which cross the track's own TopMetal1 supply pins.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0  -pitch 75.6 -offset 37.8 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0  -pitch 75.6 -offset 37.8 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ==========================================================================
# SRAMs
# ==========================================================================

# The macros' supply pins run north-south on Metal4. Metal5 straps cross
# them and reach the TopMetal1 mesh above. The straps leave Metal5 tracks
# free between them for signals that cross the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ==========================================================================
# Tracks
# ==========================================================================

# The track's TopMetal1 supply pins join the chip's TopMetal2 straps
define_pdn_grid -name track -voltage_domains CORE -macro -cells track \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid track -layers {TopMetal1 TopMetal2}

pdngen

# ==========================================================================
# Checks and database
# ==========================================================================

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Supply feed points for the drop analysis
# For each core supply pad, the point where the nearest strap from the core
# ring crosses the pad ring's rails. The rail between that strap and the pad
# is inside the pad cells and is not modelled.
set die     [$block getDieArea]
set inner   320000
set sources [open $build/power_sources.toml w]
foreach {net_name pad_master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set net    [$block findNet $net_name]
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    set pad [$inst getBBox]

    # Band of the pad ring on the pad's edge, and the pad's place along it
    if {[$pad yMax] <= [$die yMin] + $inner} {
      set band [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $inner}]]
    } elseif {[$pad yMin] >= [$die yMax] - $inner} {
      set band [list [$die xMin] [expr {[$die yMax] - $inner}] [$die xMax] [$die yMax]]
    } elseif {[$pad xMax] <= [$die xMin] + $inner} {
      set band [list [$die xMin] [$die yMin] [expr {[$die xMin] + $inner}] [$die yMax]]
    } else {
      set band [list [expr {[$die xMax] - $inner}] [$die yMin] [$die xMax] [$die yMax]]
    }
    set pad_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2}]

    set best {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set x0 [expr {max([$wire xMin], [lindex $band 0])}]
        set y0 [expr {max([$wire yMin], [lindex $band 1])}]
        set x1 [expr {min([$wire xMax], [lindex $band 2])}]
        set y1 [expr {min([$wire yMax], [lindex $band 3])}]
        if {$x0 >= $x1 || $y0 >= $y1} {
          continue
        }
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set distance [expr {hypot($x - $pad_x, $y - $pad_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [[$wire getTechLayer] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
      }
    }
    if {$best eq "" || [lindex $best 0] > 200000} {
      error "pdn: no $net_name strap reaches the pad ring within 200 um of [$inst getName]"
    }
    lappend points [format {["%s", %.2f, %.2f]} {*}[lrange $best 1 end]]
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources
puts "pdn: [exec cat $build/power_sources.toml]"

write_db $build/pdn.odb
