# Placement: global, electrical repair, detailed, and placed timing at SS
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints; any warning while they are read means one matched nothing
set sdc [file normalize [file join $flow_dir .. constraints func.sdc]]
tee -quiet -variable sdc_messages [list read_sdc $sdc]
if {[regexp {\[(WARNING|ERROR) [^\n]*} $sdc_messages message]} {
  error "constraints do not apply cleanly: $message"
}

check_setup -verbose > $build_dir/place_check_setup.txt
if {[file size $build_dir/place_check_setup.txt]} {
  error "check_setup is not clean, see $build_dir/place_check_setup.txt"
}

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use

# Macros must sit inside the core on the grid, fixed, clear of each other and
# of the rows
proc overlap {box other} {
  set x [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
  set y [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
  return [expr {$x > 0 && $y > 0}]
}

proc check_macros {} {
  set core [$::block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other ne $inst && [overlap $box [$other getBBox]]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    foreach row [$::block getRows] {
      if {[overlap $box [$row getBBox]]} {
        error "macro $name stands on row [$row getName]"
      }
    }
  }
}

# Every supply pin must be on its net, and each net must hold together
proc check_supplies {} {
  global_connect
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

check_macros
check_supplies

# Cells added in the lane join the region they stand in, or else the stage they
# hang from: a walk along the pass-through from its input ports and lane cells,
# through buffers and inverters only.
proc lane_group_at {inst fallback} {
  if {[$inst isPlaced]} {
    lassign [$inst getLocation] x y
    foreach name {lane_entry lane_repeaters lane_exit} {
      set box [lindex [[$::block findRegion $name] getBoundaries] 0]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $name
      }
    }
  }
  return $fallback
}

proc adopt_lane_cells {} {
  set frontier {}
  foreach bterm [$::block getBTerms] {
    if {[string match pt_in_* [$bterm getName]]} {
      lappend frontier [list [$bterm getNet] lane_entry]
    }
  }
  foreach name {lane_entry lane_repeaters lane_exit} {
    foreach inst [[$::block findGroup $name] getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend frontier [list [$iterm getNet] $name]
        }
      }
    }
  }
  set adopted 0
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net stage
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      if {[$inst getGroup] eq "NULL"} {
        set group [lane_group_at $inst $stage]
        [$::block findGroup $group] addInst $inst
        incr adopted
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend frontier [list [$other getNet] [[$inst getGroup] getName]]
        }
      }
    }
  }
  puts "Lane: $adopted cells joined the pass-through regions"
}

# The constraints hold scan_en and test_mode by case analysis, which keeps the
# resizer off their nets; they are freed here so that the ports get buffers and
# the scan enable its tree, and held again for the timing report.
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

# Global placement
set_thread_count $::env(PLACE_THREADS)
global_placement -timing_driven -density $place_density
set_thread_count [expr {min($::env(PLACE_THREADS), 4)}]
estimate_parasitics -placement

# Electrical repair
repair_design
adopt_lane_cells

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# Placed timing at SS
set_case_analysis 0 $mode_ports
estimate_parasitics -placement
set report $build_dir/place_timing.txt
tee -quiet -file $report {report_design_area}
tee -quiet -append -file $report {report_worst_slack -max}
tee -quiet -append -file $report {report_tns}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 20 -format end}
tee -quiet -append -file $report {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [format "Placed: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

write_db $build_dir/place.odb
