# Power grid: M1/M2 rails, M5 straps, M8/M9 mesh
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The M8 mesh starts above the pass-through lane, so that its via stacks leave
# the lane's M6 tracks to the bus. Cells in the lane draw through the M5 straps.
set lane [lindex [[$block findRegion lane_repeaters] getBoundaries] 0]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set mesh_offset [expr {double([$lane yMax]) / $dbu - $core_y0 + $mesh_spacing}]

# Core grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# The kit's deck wants wider cut spacing on V6 and V8 than pdngen's arrays give.
# The stack under the mesh is also cut to a few rows, because its M6 and M7 pads
# take the full 1.6 um height of an M8 stripe otherwise, and M6 allows 640 nm.
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch {0.078 0.078} \
  -max_rows $mesh_via_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: the core straps cross their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers [list M4 $strap_layer]

pdngen

# East edge straps, ahead of the lane straps so that those widen them too
source [file join [file dirname [info script]] edge_straps.tcl]
if {$edge_straps} {
  puts "Edge straps: [add_edge_straps]"
}

# Lane straps
# The lane has no mesh above it, so its cells draw through the M5 straps alone, and
# the stages at its ends dropped over 4% in run 13. There each strap is widened away
# from its neighbour of the other net, from the core's edge up to the first M8 stripe
# of its own net (lane_strap_mesh_rows), so the current climbs a wide strap.
# The deck allows no bend in M5 (M5.AUX.3), so the wide part may not touch a
# narrow one: the strap is cut at the top of its wide part and goes on, at its
# own width, lane_strap_gap above it (M5.S.2 wants 40 nm). A rail via of the
# strap in that gap would be left without M5, which stops the run.
set strap_reach [expr {round(($strap_width + $strap_spacing) * $dbu)}]
set lane_width [expr {round($lane_strap_width * $dbu)}]
set lane_gap [expr {round($lane_strap_gap * $dbu)}]
set straps {}
set lane_straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
      if {[$box getWireShapeType] ne "STRIPE"} continue
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] $name $swire $box [$box yMax]]
    }
  }
}
set cut_straps {}

foreach region $lane_strap_regions {
  set area [lindex [[$block findRegion $region] getBoundaries] 0]
  foreach strap $straps {
    lassign $strap x0 x1 y0 name swire narrow y_end
    if {$x1 <= [$area xMin] || $x0 >= [$area xMax] || $y0 >= [$area yMax]} continue
    if {[list $x0 $y0 $name] in $cut_straps} { error "lane straps: $name strap at x $x0 lies in two lane regions" }

    set mesh_tops {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      if {[$box yMin] >= [$area yMax]} { lappend mesh_tops [$box yMax] }
    }
    set strap_top [lindex [lsort -integer -unique $mesh_tops] [expr {$lane_strap_mesh_rows - 1}]]

    set partner_east 0
    foreach other $straps {
      if {[lindex $other 3] ne $name && [lindex $other 0] - $x0 == $strap_reach} { set partner_east 1 }
    }
    if {$partner_east} {
      set x0 [expr {$x1 - $lane_width}]
    } else {
      set x1 [expr {$x0 + $lane_width}]
    }
    set narrow_x0 [lindex $strap 0]
    set narrow_x1 [lindex $strap 1]
    set rest_y0 [expr {$strap_top + $lane_gap}]
    if {$rest_y0 + $lane_gap >= $y_end} { error "lane straps: $name strap at x $narrow_x0 ends at its wide part" }
    set center [expr {($narrow_x0 + $narrow_x1) / 2}]
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      lassign [$box getViaXY] vx vy
      if {$vx == $center && [$box yMax] > $strap_top && [$box yMin] < $rest_y0} {
        error "lane straps: $name via at ([expr {$vx / double($dbu)}], [expr {$vy / double($dbu)}]) lies in the cut above the wide strap"
      }
    }
    odb::dbSBox_destroy $narrow
    odb::dbSBox_create $swire [$tech findLayer $strap_layer] $x0 $y0 $x1 $strap_top STRIPE
    odb::dbSBox_create $swire [$tech findLayer $strap_layer] $narrow_x0 $rest_y0 $narrow_x1 $y_end STRIPE
    lappend cut_straps [list [lindex $strap 0] [lindex $strap 2] $name]
    if {$region in $lane_half_pitch_regions} {
      lappend lane_straps [list [lindex $strap 0] [lindex $strap 1] $y0 $strap_top $name $swire [$area xMax] $x0 $x1]
    }
  }
}

# Lane straps at half pitch
# The entry stage's flops still draw along their M2 rails to straps 5.4 um apart.
# A second strap of each net halfway between, up to the same M8 row, takes a copy
# of its neighbour's via stacks (M2 to M5 at each rail, M5 to M8 at the row).
# Only the regions in lane_half_pitch_regions get them, because at the exit stage
# they would take the slots of the revision's south-edge pins.
set shift [expr {round($strap_pitch / 2 * $dbu)}]
set added 0
foreach strap $lane_straps {
  lassign $strap x0 x1 y0 y1 name swire x_limit wide_x0 wide_x1
  if {$wide_x1 + $shift > $x_limit} continue
  set center [expr {($x0 + $x1) / 2}]
  set copies {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      lassign [$box getViaXY] x y
      if {$x != $center || $y < $y0 || $y > $y1} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lappend copies [list $via $y]
    }
  }
  # pdngen fills M6 between the M5-M6 and M6-M7 vias of a stack (DRCFILL), whose
  # pads are a cross otherwise, and the deck allows no bend in M6 (M6.AUX.3)
  set fills {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} continue
      if {[$box xMin] + [$box xMax] != 2 * $center || [$box yMin] < $y0 || [$box yMax] > $y1} continue
      lappend fills [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  odb::dbSBox_create $swire [$tech findLayer $strap_layer] [expr {$wide_x0 + $shift}] $y0 [expr {$wide_x1 + $shift}] $y1 STRIPE
  foreach copy $copies {
    odb::dbSBox_create $swire [lindex $copy 0] [expr {$center + $shift}] [lindex $copy 1] STRIPE
  }
  foreach fill $fills {
    lassign $fill layer fx0 fy0 fx1 fy1
    odb::dbSBox_create $swire $layer [expr {$fx0 + $shift}] $fy0 [expr {$fx1 + $shift}] $fy1 DRCFILL
  }
  incr added
}
puts "Lane straps at half pitch: $added"

# Second VSS stripes on M8
# The VSS pads stand 25 um further in from the west and east edges than the VDD
# pads, and the current to those edges runs along M8. We place a second VSS stripe
# in each 6 um gap between a VDD row and the VSS row above it, and tie it to the
# VSS M9 straps with copies of pdngen's V8 array. It gets no stack down to M5, to
# leave M6 and M7 to the router.
set ground [$block findNet VSS]
set rows {}
set m9_straps {}
set v8_via NULL
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
        set v8_via $via
        set v8_half [expr {([$box xMax] - [$box xMin]) / 2}]
      }
      continue
    }
    switch [[$box getTechLayer] getName] {
      M8 { lappend rows [list [$box yMin] [$box xMin] [$box xMax] $swire] }
      M9 { lappend m9_straps [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
  }
}
if {$v8_via eq "NULL"} { error "VSS has no V8 array to copy" }
set m9_straps [lsort -integer -unique $m9_straps]

set power_tops {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} { lappend power_tops [$box yMax] }
  }
}
set power_tops [lsort -integer -unique $power_tops]

set stripe_width [expr {round($ground_stripe_width * $dbu)}]
set min_gap [expr {$stripe_width + 2 * round($mesh_spacing * $dbu)}]
set added 0
foreach row [lsort -unique $rows] {
  lassign $row y0 x0 x1 swire
  set below ""
  foreach y $power_tops { if {$y < $y0} { set below $y } }
  if {$below eq "" || $y0 - $below < $min_gap} continue

  set y_low [expr {($below + $y0 - $stripe_width) / 2}]
  odb::dbSBox_create $swire [$tech findLayer M8] $x0 $y_low $x1 [expr {$y_low + $stripe_width}] STRIPE
  set y_mid [expr {$y_low + $stripe_width / 2}]
  foreach x $m9_straps {
    if {$x - $v8_half >= $x0 && $x + $v8_half <= $x1} { odb::dbSBox_create $swire $v8_via $x $y_mid STRIPE }
  }
  incr added
}
puts "Second VSS stripes on M8: $added"

write_db $build_dir/pdn.odb
