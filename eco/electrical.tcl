# Slew misses that the revision's route leaves on nets that its repair did not
# touch, listed for a threshold-voltage swap of their drivers in eco/final.tcl
#
# The revision's repair works on the nets whose terminals it moves. Its route
# also runs new wires beside held ones, and the held wire gains coupling
# capacitance that no stage of the revision repairs: in run 29 the lane's
# net1682 (an INVx2 driving 140 um of M6) went from 30.5 to 40.0 fF, and the
# slew at place5426/A from 247 to 333 ps at SS against the 320 ps limit. The
# driver of each pin over eco_slew_target at either corner is listed here for
# its SLVT twin, which has the same footprint and pins, so no cell moves and
# no wire changes. The extraction runs in this session of its own; nothing is
# written to the database here.
source [file join [file dirname [info script]] open.tcl]
read_db $eco_dir/route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $eco_sdc $eco_dir/electrical_check_setup.txt
set_layer_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/electrical.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/electrical.spef
}

# The libraries' 320 ps stays in force; the design limit below it marks the
# pins to act on
set_max_transition $eco_slew_target [current_design]
set listing $eco_dir/electrical_slew.txt
tee -quiet -file $listing {report_check_types -max_slew -violators -digits 1}
set stream [open $listing]
set text [read $stream]
close $stream
set expected [sta::max_slew_violation_count]
set parsed 0
set swaps {}
set unswapped 0
foreach line [split $text \n] {
  if {![string match "*(VIOLATED)*" $line]} continue
  set fields [regexp -inline -all {\S+} $line]
  if {[llength $fields] != 5} {
    error "electrical.tcl: unparsed slew line '$line'"
  }
  incr parsed
  set pin [get_pins -quiet [lindex $fields 0]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [lindex $fields 0]]
  }
  if {$pin eq ""} {
    error "electrical.tcl: no pin or port [lindex $fields 0]"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "ECO electrical: [lindex $fields 0] at [lindex $fields 2] ps has no single driving pin, not swapped"
    incr unswapped
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  set twin [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
  if {$twin eq $master || [[ord::get_db] findMaster $twin] eq "NULL" || [$inst isDoNotTouch]} {
    puts "ECO electrical: [lindex $fields 0] at [lindex $fields 2] ps, driver [$inst getName] ($master) has no twin to take, not swapped"
    incr unswapped
    continue
  }
  puts "ECO electrical: [lindex $fields 0] at [lindex $fields 2] ps, [$inst getName] $master to $twin"
  dict set swaps [$inst getName] $twin
}
if {$parsed != $expected} {
  error "electrical.tcl: $parsed slew lines read from the report, $expected pins over $eco_slew_target ps"
}
set stream [open $eco_dir/slew_swaps.txt w]
dict for {name twin} $swaps {
  puts $stream [list $name $twin]
}
close $stream
puts "ECO electrical: [dict size $swaps] drivers to swap, $unswapped pins left, target $eco_slew_target ps"
