# Detailed route of the revision's changed nets, one attempt per session
source [file join [file dirname [info script]] open.tcl]
read_db $eco_dir/global_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The session's own database is cut down to a window around the nets to
# route, and a second copy, left as it is, takes their new wires and is
# written as the result
set result_db [odb::dbDatabase_create]
odb::read_db $result_db $eco_dir/global_route.odb
set result_block [[$result_db getChip] getBlock]
set result_tech [$result_db getTech]

# The router can stop with DRT-1231 on a pin without an access point (run 15).
# The nets named by earlier attempts lose their wires and are routed from
# their guides. The router's state after such an error is not reused: each
# attempt is a session of its own, started again by make, which stops after a
# fixed number of attempts.
set retry_list $eco_dir/route_retry_nets.txt
set retry_nets {}
if {[file exists $retry_list]} {
  set stream [open $retry_list]
  set retry_nets [split [string trim [read $stream]] \n]
  close $stream
}
foreach name $retry_nets {
  foreach net [list [$block findNet $name] [$result_block findNet $name]] {
    if {$net eq "NULL"} {
      error "$retry_list names $name, which is not a net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [llength $retry_nets] nets named by earlier attempts routed again from their guides"

# A wire's shapes as name (layer or via), box and via origin. The path
# iterator leaves out the router's patches, which are read from the wire's
# entries: a patch is its path's layer and four offsets from the path's last
# point.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list [$via getName] {*}$box $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box [$shape getTechLayer]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
      }
      4 {
        lassign [$decoder getPoint] x y
      }
      5 {
        lassign [$decoder getPoint_ext] x y
      }
      8 {
        lassign [patch_offsets $wire [$decoder getJunctionId]] x0 y0 x1 y1
        lappend shapes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] \
          [expr {$x + $x1}] [expr {$y + $y1}] $layer]
      }
    }
  }
  return $shapes
}

proc patch_offsets {wire index} {
  return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

# Nets to route
set routed {}
set routed_names {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend routed $net
    dict set routed_names [$net getName] 1
  }
}
if {![llength $routed]} {
  error "no net to route in $eco_dir/global_route.odb"
}

# Nets that give way
#
# A held wire of the base may now run over a cell that the edit or repair
# moved or added. The router never compares two fixed objects, so such a
# short would pass unseen (seen on run 22's base as M2 shorts between exit
# flops' obstructions and held wires). Every net with a shape on M1 or M2, or
# a via down to them, within 50 nm of a changed cell is routed again instead.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $build_dir/final.odb
set base_cells [cell_states [[$base_db getChip] getBlock]]
odb::dbDatabase_destroy $base_db

set bin_size [expr {2 * $dbu}]
set bloat [expr {round(0.05 * $dbu)}]
set cell_bins {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  incr changed_cells
  set box [$inst getBBox]
  set cell [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
    [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
  lassign $cell x0 y0 x1 y1
  for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size} {incr i} {
    for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size} {incr j} {
      dict lappend cell_bins $i,$j $cell
    }
  }
}

proc over_changed_cell {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::bin_size}]} {$i <= $x1 / $::bin_size} {incr i} {
    for {set j [expr {$y0 / $::bin_size}]} {$j <= $y1 / $::bin_size} {incr j} {
      if {![dict exists $::cell_bins $i,$j]} continue
      foreach cell [dict get $::cell_bins $i,$j] {
        lassign $cell cx0 cy0 cx1 cy1
        if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
          return 1
        }
      }
    }
  }
  return 0
}

set cell_layers {M1 M2}
set given_way {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape name x0 y0 x1 y1 object
    if {[llength $shape] == 8} {
      set level [[$object getBottomLayer] getName]
    } else {
      set level $name
    }
    if {$level in $cell_layers && [over_changed_cell $x0 $y0 $x1 $y1]} {
      lappend given_way $net
      break
    }
  }
}
foreach net $given_way {
  odb::dbWire_destroy [$net getWire]
  set result_wire [[$result_block findNet [$net getName]] getWire]
  if {$result_wire ne "NULL"} {
    odb::dbWire_destroy $result_wire
  }
  lappend routed $net
  dict set routed_names [$net getName] 1
}
set stream [open $eco_dir/route_given_way.txt w]
puts -nonewline $stream [join [lmap net $given_way {$net getName}] \n]
close $stream
puts "ECO: $changed_cells cells moved or added, [llength $given_way] held nets over them routed again"

# Window
set boxes {}
foreach net $routed {
  lappend boxes [$net getTermBBox]
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
}
# The window reaches 5 um past the nets' guides, several router workers'
# widths, and the routed shapes are checked against it below
set route_window_margin 5
set die [$block getDieArea]
set margin [expr {round($route_window_margin * $dbu)}]
set window [list \
  [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin)}] \
  [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin)}] \
  [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin)}] \
  [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin)}]]
lassign $window window_x0 window_y0 window_x1 window_y1

proc in_window {x0 y0 x1 y1} {
  return [expr {$x1 >= $::window_x0 && $x0 <= $::window_x1 && $y1 >= $::window_y0 && $y0 <= $::window_y1}]
}

# Held nets
#
# Every other net keeps its shapes in the window as special wiring, which the
# router takes as fixed. A router worker with no regular net in its box skips
# at once, so only the window's nets are worked on, and pin access leaves out
# the pins of special nets. The box type must not be NONE: the router would
# extend such a box by half a width at both ends.
proc hold_net {net} {
  set wire [$net getWire]
  $net clearGuides
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set swire ""
  set count 0
  foreach shape [wire_shapes $wire] {
    lassign $shape name x0 y0 x1 y1 object x y
    if {![in_window $x0 $y0 $x1 $y1]} continue
    if {$swire eq ""} {
      set swire [odb::dbSWire_create $net ROUTED]
    }
    incr count
    if {[llength $shape] == 8} {
      odb::dbSBox_create $swire $object $x $y COREWIRE
      continue
    }
    # The router reads a special box as a centre line and a width, which
    # needs one even side. A patch with two odd sides goes in as two
    # overlapping boxes, each one unit narrower.
    if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
      odb::dbSBox_create $swire $object $x0 $y0 [expr {$x1 - 1}] $y1 COREWIRE
      odb::dbSBox_create $swire $object [expr {$x0 + 1}] $y0 $x1 $y1 COREWIRE
    } else {
      odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 COREWIRE
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed_names [$net getName]]} continue
  set count [hold_net $net]
  if {$count} {
    incr held
    incr held_shapes $count
  }
}

# Cells outside the window are removed. The pins' access points stored by
# the base's route are cleared as well: the router skips the pins of special
# nets but would write their stale access points back and crash in
# dbITerm::setAccessPoint.
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr removed
    continue
  }
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
puts [format "ECO: %d nets to route in a window of (%.3f %.3f) (%.3f %.3f) um, %d nets held there with %d shapes, %d cells left out" \
  [llength $routed] {*}[lmap coordinate $window {expr {double($coordinate) / $dbu}}] \
  $held $held_shapes $removed]

# Pins named in DRT-1231 messages, and their nets
proc access_failures {text} {
  return [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
}

proc net_of_pin {name} {
  set block [ord::get_db_block]
  set index [string last / $name]
  if {$index < 0} {
    set bterm [$block findBTerm $name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst [$block findInst [string range $name 0 [expr {$index - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $name [expr {$index + 1}] end]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set_thread_count $::env(ROUTE_THREADS)
set attempt_log $eco_dir/detail_route_messages.log
set failed [catch {tee -file $attempt_log [list detailed_route -output_drc $eco_dir/route_drc.rpt \
  -output_maze $eco_dir/route_maze.log -droute_end_iter $route_iterations -verbose 1]} message]
if {$failed} {
  set stream [open $attempt_log]
  set text [read $stream]
  close $stream
  if {$message ne "DRT-1231"} {
    error "detailed route failed: $message"
  }
  # Pins of held nets get no access points, so only a routed net can be named
  set new_nets {}
  foreach {match pin} [access_failures $text] {
    set net [net_of_pin $pin]
    if {$net eq "NULL"} {
      error "DRT-1231 names $pin, which is on no net of the database"
    }
    if {![dict exists $routed_names [$net getName]] && [$net getName] ni $new_nets} {
      lappend new_nets [$net getName]
    }
  }
  if {![llength $new_nets]} {
    error "DRT-1231 on nets that this attempt routed: [lmap {match pin} [access_failures $text] {set pin}]"
  }
  set stream [open $retry_list a]
  puts $stream [join $new_nets \n]
  close $stream
  puts "ECO: DRT-1231 on [llength $new_nets] more nets ([lrange $new_nets 0 4]), for the next attempt"
  exit 2
}

# Wires into the result database, opcode by opcode (0 path, 4 point, 5 point
# with extension, 6 block via, 7 technology via, 8 patch, 11 rule, 12 end).
# The router writes every segment, via and patch as a path of its own, so
# junctions, virtual wires and terminal marks are not expected.
proc result_via {name} {
  set via [$::result_block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set source [[ord::get_db_block] findVia $name]
  set via [odb::dbVia_create $::result_block $name]
  foreach box [$source getBoxes] {
    odb::dbBox_create $via [$::result_tech findLayer [[$box getTechLayer] getName]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $via
}

proc copy_wire {source target} {
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  set wire [$source getWire]
  $decoder begin $wire
  $encoder begin [odb::dbWire_create $target]
  set pending {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 {
        set pending [list [$::result_tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      }
      11 {
        lappend pending [[$target getNonDefaultRule] getLayerRule [lindex $pending 0]]
      }
      4 - 5 {
        if {[llength $pending]} {
          $encoder newPath {*}$pending
          set pending {}
        }
        if {$opcode == 4} {
          $encoder addPoint {*}[$decoder getPoint]
        } else {
          # Three numbers select the extension form: the form with a
          # property as well does not take Tcl arguments
          $encoder addPoint {*}[$decoder getPoint_ext]
        }
      }
      6 {
        $encoder addVia [result_via [[$decoder getVia] getName]]
      }
      7 {
        $encoder addTechVia [$::result_tech findVia [[$decoder getTechVia] getName]]
      }
      8 {
        # The decoder's getRect has no Tcl form
        $encoder addRect {*}[patch_offsets $wire [$decoder getJunctionId]]
      }
      default {
        error "[$source getName]: wire opcode $opcode is not copied"
      }
    }
  }
  $encoder end
}

# Every routed net has a wire, copied exactly, and keeps 1 um inside the
# window where the window does not end at the die's edge
set reach [expr {$dbu}]
set unrouted {}
set outside {}
foreach net $routed {
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set target [$result_block findNet $name]
  copy_wire $net $target
  set shapes [lmap shape [wire_shapes [$net getWire]] {lreplace $shape 5 5}]
  if {$shapes ne [lmap shape [wire_shapes [$target getWire]] {lreplace $shape 5 5}]} {
    error "$name: the copied wire differs from the routed one"
  }
  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1
    if {($window_x0 > [$die xMin] && $x0 < $window_x0 + $reach) ||
        ($window_y0 > [$die yMin] && $y0 < $window_y0 + $reach) ||
        ($window_x1 < [$die xMax] && $x1 > $window_x1 - $reach) ||
        ($window_y1 < [$die yMax] && $y1 > $window_y1 - $reach)} {
      lappend outside $name
      break
    }
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets left without a wire: [lrange $unrouted 0 4]"
}
if {[llength $outside]} {
  error "[llength $outside] nets routed to within 1 um of the window's edge: [lrange $outside 0 4]"
}
puts "ECO: [llength $routed] wires copied into the result"

odb::write_db $result_db $eco_dir/route.odb
