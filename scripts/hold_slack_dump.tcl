# Hold slack of every endpoint within 80 ps of a miss, at SS and FF with scan_en free
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(DATABASE)

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_sdc [file join $flow_dir .. constraints func.sdc]
unset_case_analysis [get_ports scan_en]

switch -glob $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  *.spef {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(PARASITICS)
    }
  }
  default { error "PARASITICS is placement, global_route or a SPEF file, not '$::env(PARASITICS)'" }
}

set report [open $::env(REPORT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 80] {
  puts $report "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
  incr count
}
close $report
if {!$count} { error "no hold endpoint within 80 ps" }
puts "Hold slack of $count endpoints in $::env(REPORT)"
