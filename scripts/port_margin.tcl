# Setup slack on the frame inputs and pass-through outputs at SS, at the base
# budgets (355 ps, held to the base's margins) or at the ECO's (460 and 445 ps)
set budgets $::env(BUDGETS)
set lib_dir $::env(LIB_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Least slack that each group must keep
if {$budgets eq "base"} {
  set margins {frame_inputs 130.0 pass_through_outputs 120.0}
} elseif {$budgets eq "eco"} {
  set ::frame_input_budget 460
  set ::pass_through_output_budget 445
  set margins {frame_inputs 0.0 pass_through_outputs 0.0}
} else {
  error "BUDGETS must be base or eco, not $budgets"
}

source $platform_dir/liberty_suppressions.tcl
foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib]] {
  read_liberty $library
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib]
foreach library [lsort [glob $lib_dir/fakeram_*.lib]] {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set groups [dict create \
  frame_inputs [list -from [get_ports {frame_data* frame_valid frame_sof frame_sol}]] \
  pass_through_outputs [list -to [get_ports pt_out_*]]]

set failures 0
set file [open $::env(REPORT) w]
puts $file "Port margins at SS with $budgets budgets: frame input $::frame_input_budget ps, pass-through output $::pass_through_output_budget ps"
puts $file [format "%-22s %10s %10s %s" group "slack ps" "least ps" "worst path"]
dict for {group selection} $groups {
  set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1]
  if {![llength $paths]} {
    puts $file "FAIL $group: no timed path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set least [dict get $margins $group]
  set verdict [expr {$slack >= $least ? "" : "FAIL "}]
  puts $file [format "%s%-22s %10.1f %10.1f %s -> %s" $verdict $group $slack $least \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < $least} {
    incr failures
  }
}
close $file
puts [read [open $::env(REPORT)]]
if {$failures} {
  puts "port_margin: $failures failures"
  exit 1
}
puts "port_margin: pass"
