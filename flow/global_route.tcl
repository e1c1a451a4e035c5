# Global route, and repair on its parasitics
source [file join [file dirname [info script]] corners.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir lane.tcl]
source [file join $flow_dir hold.tcl]
read_db $build_dir/repair.odb

set ::clock_tree_built 1
read_constraints [file normalize [file join $flow_dir .. constraints func.sdc]] \
  $build_dir/global_route_check_setup.txt
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A failed route is kept for the congestion picture before the stage stops
set_thread_count $::env(ROUTE_THREADS)
pin_access
set congestion $build_dir/congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
  write_db $build_dir/global_route_failed.odb
  error "global route failed: $message"
}

# Repair on the routed estimate; the moved cells are routed again incrementally
estimate_parasitics -global_routing
set report $build_dir/global_route_timing.txt
tee -quiet -file $report {report_worst_slack -max}
tee -quiet -append -file $report {report_tns}
tee -quiet -append -file $report {report_worst_slack -min}

global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -max_passes $repair_passes
repair_hold $hold_margin

# Downsizing on paths with slack, for power
if {$recover_power_percent > 0} {
  repair_timing -recover_power $recover_power_percent
}
adopt_lane_cells
legalize_around_clock_tree
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

# Slew on the rerouted nets, in a second incremental round
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_again -slew_margin $route_slew_margin
legalize_around_clock_tree
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/congestion_slew.rpt
check_supplies

estimate_parasitics -global_routing
tee -quiet -append -file $report {report_design_area}
tee -quiet -append -file $report {report_worst_slack -max}
tee -quiet -append -file $report {report_tns}
tee -quiet -append -file $report {report_worst_slack -min}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 10 -format end}
tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 10 -format end}
tee -quiet -append -file $report {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [format "Global route: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $build_dir/global_route.odb
