# Electrical and setup repair, detailed placement, and placed timing at SS
source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir lane.tcl]
read_db $build_dir/global_place.odb

read_constraints [file normalize [file join $flow_dir .. constraints func.sdc]] \
  $build_dir/place_check_setup.txt
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use
estimate_parasitics -placement

# Electrical repair, with the mode ports free so that the scan enable gets its tree
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
repair_design
set_case_analysis 0 $mode_ports
adopt_lane_cells

# Setup repair: LVT first, then SLVT for what is left
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
unset_dont_use $slvt_cells
set_dont_use $repair_dont_use
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
adopt_lane_cells

# Detailed placement, and slew once more on the legal placement. The entry
# stage's flops and port buffers pack at the west end of their region, and
# until release 1.1 the hold buffers at its pins spread them. With fewer hold
# buffers global route overflowed there by up to four tracks (runs/28), so
# each keeps four free sites on either side.
set entry_cells [lmap inst [[[ord::get_db_block] findGroup lane_entry] getInsts] {$inst getName}]
set_placement_padding -instances [get_cells $entry_cells] -left 4 -right 4
detailed_placement
estimate_parasitics -placement
repair_design_again
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# Placed timing at SS
estimate_parasitics -placement
set report $build_dir/place_timing.txt
tee -quiet -file $report {report_design_area}
tee -quiet -append -file $report {report_worst_slack -max}
tee -quiet -append -file $report {report_tns}
tee -quiet -append -file $report {report_worst_slack -min}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 20 -format end}
tee -quiet -append -file $report {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Setup endpoints within the watch margin, by unit (the first level of the instance path)
set watch_margin 50.0
set worst {}
set failing {}
set near {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $watch_margin] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [expr {[string match */* $endpoint] ? [lindex [split $endpoint /] 0] : "ports"}]
  set slack [get_property $path slack]
  dict incr near $unit
  dict incr failing $unit [expr {$slack < 0}]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $endpoint]
  }
}
set rows {}
dict for {unit entry} $worst {
  lappend rows [list $unit [dict get $failing $unit] [dict get $near $unit] {*}$entry]
}
set file [open $report a]
puts $file [format "\nSetup endpoints under %.0f ps of slack, by unit\n" $watch_margin]
puts $file [format "%-20s %8s %8s %9s  %s" unit failing "< $watch_margin" "worst ps" "worst endpoint"]
foreach row [lsort -real -index 3 $rows] {
  puts $file [format "%-20s %8d %8d %9.1f  %s" {*}$row]
}
close $file

puts [format "Placed: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

write_db $build_dir/place.odb
write_def $build_dir/place.def
