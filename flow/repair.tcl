# Repair after the clock tree, with the constraints read again for its arrivals
source [file join [file dirname [info script]] corners.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir lane.tcl]
source [file join $flow_dir hold.tcl]
read_db $build_dir/stitch.odb

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use
estimate_parasitics -placement
read_constraints [file normalize [file join $flow_dir .. constraints func.sdc]] \
  $build_dir/repair_check_setup.txt

# Setup first, at the slow corner, then hold at both corners
repair_design
adopt_lane_cells
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
repair_hold $hold_margin
adopt_lane_cells
legalize_around_clock_tree

# Slew after legalisation
estimate_parasitics -placement
repair_design_again
legalize_around_clock_tree
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
set report $build_dir/repair_timing.txt
tee -quiet -file $report {report_design_area}
tee -quiet -append -file $report {report_worst_slack -max}
tee -quiet -append -file $report {report_tns}
tee -quiet -append -file $report {report_worst_slack -min}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 10 -format end}
tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 10 -format end}
tee -quiet -append -file $report {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $report {report_checks -path_delay min -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [format "Repair: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $build_dir/repair.odb
