# Clock insertion delay and skew over every sink, macro clock pins included, at one corner
set database $::env(DATABASE)
set corner $::env(CORNER)
set report_path $::env(REPORT)
set skew_limit $::env(SKEW_LIMIT_PS)
set lib_dir $::env(LIB_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

source $platform_dir/liberty_suppressions.tcl
foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib]] {
  read_liberty $library
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_2*.lib]
foreach library [lsort [glob $lib_dir/fakeram_*.lib]] {
  read_liberty $library
}
read_db $database

set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  # Before routing, the clock wires are estimated on M5 as in the flow
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Latest rising arrival at a clock pin, in ps, or "" where no clock reaches it
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Every register and macro clock pin must be reached by some clock
set failures {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend failures "no clock reaches [get_full_name $pin]"
  }
}

set file [open $report_path w]
puts $file "Clock insertion delay at $corner, from $database (ps)"
puts $file ""
puts $file [format "%-8s %-10s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    lappend failures "$name is not propagated: no clock tree"
    continue
  }
  set kinds {registers {} gates {} macros {}}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell]} {
      set kind macros
    } else {
      set kind registers
    }
    set time [arrival $pin]
    if {$time eq ""} {
      lappend failures "$name reaches [get_full_name $pin] with no arrival"
      continue
    }
    dict lappend kinds $kind [list [get_full_name $pin] $time]
  }
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $gate]/CLK]
    set time [arrival $pin]
    if {$time ne "" && [lsearch [get_property $pin clocks] $clock] >= 0} {
      dict lappend kinds gates [list [get_full_name $pin] $time]
    }
  }

  set register_mean ""
  dict for {kind entries} $kinds {
    if {![llength $entries]} continue
    set times [lmap entry $entries {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "%-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $name $kind [llength $times] $low $mean $high [expr {$high - $low}]]
    if {$kind eq "registers"} {
      set register_mean $mean
      if {$high - $low > $skew_limit} {
        lappend failures [format "%s register skew %.1f ps exceeds %.1f ps" $name [expr {$high - $low}] $skew_limit]
      }
    }
  }

  # Each macro against the register mean: a negative lead means it is clocked late
  if {$register_mean ne "" && [llength [dict get $kinds macros]]} {
    puts $file ""
    puts $file [format "%-60s %8s %8s" "$name macro clock pin" arrival lead]
    foreach entry [lsort -index 0 [dict get $kinds macros]] {
      lassign $entry pin time
      puts $file [format "%-60s %8.1f %8.1f" $pin $time [expr {$register_mean - $time}]]
    }
    puts $file ""
  }
}

foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file
puts [read [open $report_path]]
if {[llength $failures]} {
  puts "clock_skew: [llength $failures] failures"
  exit 1
}
puts "clock_skew: pass"
