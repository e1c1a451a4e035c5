# Fill, final database, DEF and netlist, and extracted timing at both corners
source [file join [file dirname [info script]] corners.tcl]
source [file join $flow_dir checks.tcl]
read_db $build_dir/route_repair.odb

# The filler placer matches each gap's threshold implant, so every flavour in
# the rows needs its own fill
set flavour_fill_cells {}
foreach flavour {L SL R} {
  foreach cell $fill_cells {
    lappend flavour_fill_cells [regsub {_L$} $cell _$flavour]
  }
}
filler_placement $flavour_fill_cells
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before any extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

set ::clock_tree_built 1
read_constraints [file normalize [file join $flow_dir .. constraints func.sdc]] \
  $build_dir/final_check_setup.txt
source $platform_dir/setRC.tcl
# M8 and M9 have no resistance in the platform; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set report $build_dir/final_timing.txt
tee -quiet -file $report {report_design_area}
tee -quiet -append -file $report {report_worst_slack -max}
tee -quiet -append -file $report {report_tns}
tee -quiet -append -file $report {report_worst_slack -min}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 10 -format end}
tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 10 -format end}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [format "Final: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
