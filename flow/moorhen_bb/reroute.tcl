# ==========================================================================
# reroute.tcl: nets to route again after an edit of the routed chip
# ==========================================================================

# Cells and connections before an edit of the routed chip, and the nets
# that the edit touched, whose wires are removed so that they are routed
# again: the router stops on an old wire whose pin has moved (DRT-1010,
# DRT-0206). Nets without a wire that join two pins or more are counted too.
proc chip_snapshot {} {
  set cells [dict create]
  set nets  [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc chip_release_touched_nets {before} {
  lassign $before cells nets
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr released
      }
      continue
    }
    set name    [$net getName]
    set touched [expr {![dict exists $nets $name]}]
    set pins    {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
        set touched 1
      }
    }
    if {!$touched && [lsort $pins] ne [dict get $nets $name]} {
      set touched 1
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts "chip: $released nets to route"
  return $released
}

# Cells inside a unit region join its group
# A diode that repair_antennas puts beside the sclk[0] gate lies in the
# clk_rst region, and so does the gate, which sits on the row nearest its
# pad and joined no group. Once the repair had left the gate movable, the
# legalizer could take neither out of a region that fills the space
# between two tracks (DPL-0036 in run R17).
proc chip_group_region_cells {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [$block findGroup [$region getName]] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  puts "chip: $joined cells joined the unit region that they lie in"
}
