# East edge straps
# The strap pattern starts strap_offset from the core's west edge and repeats
# every strap_pitch, so a net's last strap can end up to a pitch short of the
# east edge. On release 1.2's core (287.334 um wide) the last VDD strap ended
# 5.2 um short while VSS had one at the edge, and the revision's exit buffers
# in that corner dropped 2.66% on VDD (run 32). For a net whose last strap ends
# more than half a pitch short of the edge, this adds a copy of that strap as
# far east as it fits, inside the core and strap_spacing from the other net's
# last strap, with copies of its vias outside the macros, and stretches the M8
# stripes that ended at it.
#
# add_edge_straps runs after pdngen and before the lane straps, which then
# widen the new strap in the exit region like any other. It returns the number
# of straps added.
proc add_edge_straps {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set layer [$tech findLayer $::strap_layer]
  set core_x1 [[$block getCoreArea] xMax]
  set width [expr {round($::strap_width * $dbu)}]
  set reach [expr {round(($::strap_width + $::strap_spacing) * $dbu)}]

  # West edge of each net's last strap
  set last {}
  foreach name {VDD VSS} {
    set x_last -1
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
        if {[$box xMin] > $x_last} { set x_last [$box xMin] }
      }
    }
    if {$x_last < 0} { error "edge straps: $name has no $::strap_layer stripe" }
    dict set last $name $x_last
  }

  set macros {}
  set halo [expr {round($::macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  set added 0
  foreach name {VDD VSS} other {VSS VDD} {
    set x0 [dict get $last $name]
    set x1 [expr {$x0 + $width}]
    if {$core_x1 - $x1 <= round($::strap_pitch / 2 * $dbu)} continue
    set new_x0 [expr {$core_x1 - $width}]
    set other_x0 [dict get $last $other]
    if {$other_x0 > $x1} { set new_x0 [expr {min($new_x0, $other_x0 - $reach)}] }
    set shift [expr {$new_x0 - $x0}]
    if {$shift <= 0} continue
    set center [expr {($x0 + $x1) / 2}]
    set new_x1 [expr {$x1 + $shift}]

    set stripes {}
    set vias {}
    set rows {}
    set patches {}
    set dropped 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          if {$x != $center} continue
          set inside 0
          foreach macro $macros {
            lassign $macro mx0 my0 mx1 my1
            if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} { set inside 1 }
          }
          if {$inside} continue
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          lappend vias [list $swire $via $y]
        } elseif {[$box getTechLayer] eq $layer} {
          if {[$box xMin] == $x0 && [$box xMax] == $x1 && [$box getWireShapeType] eq "STRIPE"} {
            lappend stripes [list $swire [$box yMin] [$box yMax]]
          }
        } elseif {[[$box getTechLayer] getName] eq "M8" && [$box xMax] == $x1} {
          lappend rows [list $swire $box]
        } elseif {[[$box getTechLayer] getName] in {M3 M4 M6 M7} && [$box xMin] + [$box xMax] == 2 * $center} {
          # pdngen's patches that square off a stack's pads; without them the
          # deck reads the V5 and V6 pads as a bent M6 shape (M6.AUX.3)
          lappend patches [list $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$box getWireShapeType]]
        }
      }
    }
    foreach stripe $stripes {
      lassign $stripe swire y0 y1
      odb::dbSBox_create $swire $layer $new_x0 $y0 $new_x1 $y1 STRIPE
    }
    foreach row $rows {
      lassign $row swire box
      set m8 [$box getTechLayer]
      set rx0 [$box xMin]
      set ry0 [$box yMin]
      set ry1 [$box yMax]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m8 $rx0 $ry0 $new_x1 $ry1 $type
    }
    foreach patch $patches {
      lassign $patch swire patch_layer px0 py0 px1 py1 type
      # A patch goes with its stack: one whose vias stay behind in a macro's
      # halo leaves its patch behind too, which would otherwise float
      set stacked 0
      foreach copy $vias {
        set y [lindex $copy 2]
        if {$y >= $py0 && $y <= $py1} { set stacked 1; break }
      }
      if {!$stacked} { incr dropped; continue }
      odb::dbSBox_create $swire $patch_layer [expr {$px0 + $shift}] $py0 [expr {$px1 + $shift}] $py1 $type
    }
    foreach copy $vias {
      lassign $copy swire via y
      odb::dbSBox_create $swire $via [expr {$center + $shift}] $y STRIPE
    }
    puts [format "Edge strap: %s at x %.3f um (last strap at %.3f um), %d stripes, %d vias, %d patches (%d left with their stacks' vias in a halo), %d M8 rows stretched" \
      $name [expr {double($new_x0) / $dbu}] [expr {double($x0) / $dbu}] [llength $stripes] [llength $vias] \
      [expr {[llength $patches] - $dropped}] $dropped [llength $rows]]
    incr added
  }
  return $added
}
