# Extraction of the routed database, and the clock leaves for the route
# repair to split and the register groups for it to delay
source [file join [file dirname [info script]] corners.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir clock_groups.tcl]
read_db $build_dir/route.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_repair_before.spef

set ::clock_tree_built 1
read_constraints [file normalize [file join $flow_dir .. constraints func.sdc]] \
  $build_dir/route_extract_check_setup.txt
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route_repair_before.spef
}

# Registers over the clock slew target at SS, by leaf net and cell
set clock_slew_target 55
set stream [open $build_dir/clock_split.txt w]
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  if {[get_property $pin slew_max] <= $clock_slew_target} continue
  set inst [sta::sta_to_db_inst $cell]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  puts $stream [list [[$iterm getNet] getName] [$inst getName] [get_property $pin lib_pin_name]]
  incr count
}
close $stream
puts "Clock split: $count registers over $clock_slew_target ps at SS"

# Register groups ahead of the rest on the extracted route
# The tree stage trims on placement estimates of the clock wires. In run 29
# the register bank and sequencer groups behind release 1.2's gates came out
# of routing 35 to 45 ps earlier than that estimate, at 280 to 293 ps against
# registers up to 345.3 ps at SS, and register skew read 65.3 ps against
# 60 ps (runs/29). Each group whose earliest register lies more than
# route_clock_trim_window ahead of the latest register is listed for one of
# the tree stage's trim buffers, where its latest register lies at least
# route_clock_trim_delay (the buffer's delay and its wire, with room) ahead of
# the latest register, so the late side does not move.
set groups [register_groups]
set ceiling -1e9
set low 1e9
dict for {key entries} $groups {
  foreach entry $entries {
    set ceiling [expr {max($ceiling, [lindex $entry 2])}]
    set low [expr {min($low, [lindex $entry 2])}]
  }
}
set floor [expr {$ceiling - $route_clock_trim_window}]
set stream [open $build_dir/clock_trim.txt w]
set trimmed 0
set left 0
dict for {key entries} $groups {
  set times [lmap entry $entries {lindex $entry 2}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  if {$earliest >= $floor} continue
  lassign $key where target
  set line [list $where [$target getName]]
  if {$latest + $route_clock_trim_delay > $ceiling} {
    puts [format "Route clock trim: %s left, %d registers %.1f to %.1f ps, too near the latest" \
      $line [llength $entries] $earliest $latest]
    incr left
    continue
  }
  puts $stream $line
  puts [format "Route clock trim: %s, %d registers %.1f to %.1f ps" $line [llength $entries] $earliest $latest]
  incr trimmed
}
close $stream
puts [format "Route clock trim: registers %.1f to %.1f ps at SS, %d groups to delay, %d left" \
  $low $ceiling $trimmed $left]
