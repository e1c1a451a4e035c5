# Extraction of the routed database, and the clock leaves for the route repair to split
source [file join [file dirname [info script]] corners.tcl]
source [file join $flow_dir checks.tcl]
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
