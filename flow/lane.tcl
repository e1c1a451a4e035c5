# Pass-through lane membership of cells added by repair

# Cells added in the lane join the region they stand in, or else the stage they
# hang from: a walk along the pass-through from its input ports and lane cells,
# through buffers and inverters only.
proc lane_group_at {inst fallback} {
  set block [ord::get_db_block]
  if {[$inst isPlaced]} {
    lassign [$inst getLocation] x y
    foreach name {lane_entry lane_repeaters lane_exit} {
      set box [lindex [[$block findRegion $name] getBoundaries] 0]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $name
      }
    }
  }
  return $fallback
}

proc adopt_lane_cells {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[string match pt_in_* [$bterm getName]]} {
      lappend frontier [list [$bterm getNet] lane_entry]
    }
  }
  foreach name {lane_entry lane_repeaters lane_exit} {
    foreach inst [[$block findGroup $name] getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend frontier [list [$iterm getNet] $name]
        }
      }
    }
  }
  set adopted 0
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net stage
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      if {[$inst getGroup] eq "NULL"} {
        set group [lane_group_at $inst $stage]
        [$block findGroup $group] addInst $inst
        incr adopted
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend frontier [list [$other getNet] [[$inst getGroup] getName]]
        }
      }
    }
  }
  puts "Lane: $adopted cells joined the pass-through regions"
}

# Legalise the repair's cells with the clock buffers and gates held where the
# tree put them, all but those listed in free. Flops stay free, because a
# resized one may need to move.
proc legalize_around_clock_tree {{free {}}} {
  set held_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $free $inst] >= 0} continue
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held_cells $inst
    }
  }
  detailed_placement
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
}

# Hold repair fills the lane's entry stage with buffers, and legalising them
# moves the entry flops, whose QN wires run 100 um and more along the lane.
# Their slew is checked again once every cell has its final place.
proc repair_design_again {args} {
  repair_design {*}$args
  adopt_lane_cells
}
