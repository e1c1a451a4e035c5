# Prints the [power] feed points for signoff/csm.toml: points on the M9 straps under each bump pad
#
# The chip's pads are taken as 16 um squares on a 50 um pitch, VDD pads centred
# at (25 + 50i, 25 + 50j) um from the block's origin and VSS pads 25 um east of
# them. Each strap of a pad's net that crosses the pad gets three points along
# its centre line inside the pad.
set pad_size 16.0
set pad_pitch 50.0
set pad_offset {VDD {25.0 25.0} VSS {50.0 25.0}}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

set lines {}
foreach {net_name offset} $pad_offset {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {![llength $straps]} {
    error "$net_name has no M9 straps"
  }
  set straps [lsort -real -unique $straps]
  set points {}
  lassign $offset x0 y0
  for {set x $x0} {$x + $pad_size / 2 <= $width} {set x [expr {$x + $pad_pitch}]} {
    for {set y $y0} {$y + $pad_size / 2 <= $height} {set y [expr {$y + $pad_pitch}]} {
      foreach strap $straps {
        if {abs($strap - $x) > $pad_size / 2} continue
        foreach step {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
        }
      }
    }
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
puts "# Feed points printed by scripts/power_sources.tcl"
puts [join $lines "\n"]
