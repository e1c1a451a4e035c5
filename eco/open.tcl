# Session setup for the top-level revision's stages
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join $flow_dir checks.tcl]
set eco_dir $::env(ECO_DIR)
set eco_sdc [file normalize [file join [file dirname [info script]] func.sdc]]
file mkdir $eco_dir
# Pins over this slew at either corner after the revision's route get their
# driver's SLVT twin (eco/electrical.tcl), 10 ps inside the libraries' 320 ps
set eco_slew_target 310

proc set_layer_resistances {} {
  source $::platform_dir/setRC.tcl
  # M8 and M9 have no resistance in the platform; these are the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc report_timing_to {report} {
  tee -quiet -file $report {report_design_area}
  tee -quiet -append -file $report {report_parasitic_annotation}
  tee -quiet -append -file $report {report_worst_slack -max}
  tee -quiet -append -file $report {report_tns}
  tee -quiet -append -file $report {report_worst_slack -min}
  set frame_inputs [get_ports {frame_data* frame_valid frame_sof frame_sol}]
  tee -quiet -append -file $report [list report_checks -path_delay max -from $frame_inputs -format end -group_path_count 3]
  tee -quiet -append -file $report [list report_checks -path_delay max -to [get_ports pt_out_*] -format end -group_path_count 3]
  tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 10 -format end}
  tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 10 -format end}
  puts [format "WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Snapshots of a block: each signal net's terminals with their cells' masters
# and places, each cell's master and place, and each clock pin's net
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend entry [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

proc cell_states {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc clock_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return $pins
}

# Nets whose terminals differ between two snapshots lose their wires, so that
# the incremental route gives them new guides
proc destroy_changed_wires {before after} {
  set changed {}
  dict for {name entry} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
  return $changed
}

# Exit chains: from a pt_out port back through buffers and inverters to its
# exit stage flop
proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc exit_chain {port} {
  set block [ord::get_db_block]
  set chain {}
  set inst [driver_of [[$block findBTerm $port] getNet]]
  while {$inst ne "" && [is_repeater $inst]} {
    lappend chain $inst
    set net [single_input $inst]
    set inst [expr {$net eq "" ? "" : [driver_of $net]}]
  }
  if {$inst eq "" || ![string match u_pass_through/exit_stage* [string map {\\ {}} [$inst getName]]]} {
    error "$port is not driven through repeaters from an exit stage flop"
  }
  return [linsert $chain 0 $inst]
}

# Every clock pin of the base stays on its net, and each exit flop on its row
# and FIRM
proc check_held {base_cells base_clocks exit_flops} {
  set block [ord::get_db_block]
  set wrong {}
  dict for {pin net} $base_clocks {
    set index [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$index - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$index + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      lappend wrong "$pin left $net"
    }
  }
  foreach inst $exit_flops {
    set base_y [lindex [dict get $base_cells [$inst getName]] 1 1]
    if {[lindex [$inst getLocation] 1] != $base_y || [$inst getPlacementStatus] ne "FIRM"} {
      lappend wrong "[$inst getName] off its row"
    }
  }
  if {[llength $wrong]} {
    error "[llength $wrong] clock pins or exit flops not held: [lrange $wrong 0 4]"
  }
  puts "ECO: [dict size $base_clocks] clock pins on their nets, [llength $exit_flops] exit flops on their rows"
}

# Legalisation moves only the cells named in movable. The exit flops leave
# their group meanwhile, because the placer's fallback for a region's cells
# moves fixed members too and then stops (DPL-0017).
proc legalise {movable exit_flops} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $movable [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set groups {}
  foreach inst $exit_flops {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
      dict set groups $inst $group
    }
  }
  detailed_placement
  dict for {inst group} $groups {
    $group addInst $inst
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Outside the repair region no net may gain or lose a pin and no protected
# cell change its master
proc net_terminals {block} {
  set terminals {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set terminals [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $terminals
}

proc check_region {region terminals_before cells_before protected_cells} {
  set terminals_after [net_terminals [ord::get_db_block]]
  set strays {}
  dict for {name entry} $terminals_before {
    if {[dict exists $region $name]} continue
    if {![dict exists $terminals_after $name] || [dict get $terminals_after $name] ne $entry} {
      lappend strays $name
    }
  }
  foreach inst $protected_cells {
    if {[lindex [dict get $cells_before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      lappend strays [$inst getName]
    }
  }
  if {[llength $strays]} {
    error "repair changed [llength $strays] nets or cells outside the revision's region: [lrange $strays 0 4]"
  }
  puts "ECO: no net or cell outside the repair region changed"
}
