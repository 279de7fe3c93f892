# ==========================================================================
# clock_tree.tcl: fanout limit on the built clock tree
# ==========================================================================

# The builder's H-tree for a gate's clock can leave a branch buffer with
# more than the Liberty fanout of 8 (16 under a timing_rec gate, run R34).
# Such a buffer gets copies driven from its own input net, each taking a
# contiguous share of the loads by position, so that every sink keeps the
# same number of buffer levels. A new net never takes its buffer's name:
# sign-off's parasitics check found no parasitics on such nets (run R35).
proc flow_split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set copies [expr {($count + $limit - 1) / $limit}]
    set share [expr {($count + $copies - 1) / $copies}]
    set loads [lsort -integer -index 0 $loads]
    for {set copy 1} {$copy < $copies} {incr copy} {
      set name "[$inst getName]_split$copy"
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      set branch [odb::dbNet_create $block "clknet_$name"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm X] connect $branch
      set sum_x 0
      set sum_y 0
      set group [lrange $loads [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    lappend split "[$inst getName] $count"
  }
  puts "clock tree: [llength $split] buffers over a fanout of $limit split: $split"
}

# The builder can hang registers on an inner net of the tree beside its
# branch buffers, at the end of a long wire: three chip registers sat on a
# level-3 net of the free-running tree with 362 ps of clock slew at the
# typical corner (run R34, limit 150 ps). Those sinks move to a leaf buffer
# of their own at their centre. SRAM clock pins stay where they were hung,
# and so do the tracks' clock buffers.
proc flow_leaf_stray_sinks {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set moved {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} {
      continue
    }
    set branches 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkbuf_u_track* [$load getName]]} {
        continue
      } elseif {[string match clkbuf_* [$load getName]] || [string match delaybuf_* [$load getName]]} {
        incr branches
      } elseif {![[$load getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
    if {$branches == 0 || [llength $sinks] == 0} {
      continue
    }
    set leaf "clkbuf_leaf_stray_[llength $moved]"
    set buffer [odb::dbInst_create $block $master $leaf]
    set branch [odb::dbNet_create $block "clknet_$leaf"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    lappend moved "[$net getName] [llength $sinks]"
  }
  puts "clock tree: [llength $moved] inner nets gave their sinks a leaf buffer: $moved"
}

# The builder sizes every buffer of its H-tree alike, so each gate's small
# tree got sixteen sg13g2_buf_16 ahead of its leaves (145 in a track of run
# R35 against 33 ungated, 5,000 um2 a track, and utilization rose to 54.0%).
# A tree buffer whose loads, eight at most, all lie within 100 um takes
# sg13g2_buf_8, as the leaves of the ungated tree always had.
proc flow_downsize_clock_buffers {} {
  set block [ord::get_db_block]
  set smaller [[ord::get_db] findMaster sg13g2_buf_8]
  set reach [expr {100 * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
      continue
    }
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_u_track* $name] ||
        [string match clkbuf_0_* $name] || [string match clkbuf_regs_* $name]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    set loads 0
    set near 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set load [$iterm getInst]
      lassign [$load getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) > $reach} {
        set near 0
      }
    }
    if {$near && $loads > 0 && $loads <= 8} {
      $inst swapMaster $smaller
      incr count
    }
  }
  puts "clock tree: $count sg13g2_buf_16 tree buffers near their loads take sg13g2_buf_8"
}
