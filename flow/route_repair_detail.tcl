# Detailed route of the nets that the route repair changed
source [file join [file dirname [info script]] corners.tcl]
source [file join $flow_dir checks.tcl]
read_db $build_dir/route_repair_global.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build_dir/route_repair_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_supplies

check_wires
write_db $build_dir/route_repair.odb

# Timing on the new route
set ::clock_tree_built 1
read_constraints [file normalize [file join $flow_dir .. constraints func.sdc]] \
  $build_dir/route_repair_check_setup.txt
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_repair_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route_repair_after.spef
}
set report $build_dir/route_repair_timing.txt
tee -quiet -append -file $report {report_design_area}
tee -quiet -append -file $report {report_worst_slack -max}
tee -quiet -append -file $report {report_tns}
tee -quiet -append -file $report {report_worst_slack -min}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [format "Route repair after: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, slew %d, capacitance %d, fanout %d" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# The registers' clock arrivals on the new route, for the trim above
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
puts [format "Route repair after: clk registers %.1f to %.1f ps at the slow corner" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
