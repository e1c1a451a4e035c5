# Global placement, after the stop checks on constraints, macros and supplies
source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir lane.tcl]
read_db $build_dir/pdn.odb

read_constraints [file normalize [file join $flow_dir .. constraints func.sdc]] \
  $build_dir/global_place_check_setup.txt
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use

check_macros
check_supplies

# The constraints hold scan_en and test_mode by case analysis, which keeps the
# resizer off their nets; they are freed while the ports get buffers.
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports

# Synthesis buffers go, port buffers come, and each constant load gets its own tie cell
remove_buffers
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
buffer_ports -inputs -outputs
adopt_lane_cells
set_case_analysis 0 $mode_ports

set_thread_count $::env(PLACE_THREADS)
global_placement -timing_driven -density $place_density
set_thread_count $::env(THREADS)

# Timing at global placement, before any repair
estimate_parasitics -placement
set report $build_dir/global_place_timing.txt
tee -quiet -file $report {report_design_area}
tee -quiet -append -file $report {report_worst_slack -max}
tee -quiet -append -file $report {report_tns}
puts [format "Global placement: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

write_db $build_dir/global_place.odb
