# Logic power of a database before sign-off, with an earlier sign-off run's workload activity
set database $::env(DATABASE)
set activity $::env(ACTIVITY)
set parasitics $::env(PARASITICS)
set report_path $::env(REPORT)
set lib_dir $::env(LIB_DIR)

foreach path [list $database $activity] {
  if {![file readable $path]} { error "$path is missing" }
}

# Typical corner, every flavour the kit has
set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_TT_nldm_2*.lib]]
if {[llength $libraries] != 15} {
  error "expected 15 typical libraries in $lib_dir, found [llength $libraries]"
}
foreach library $libraries {
  read_liberty $library
}
foreach library [lsort [glob $lib_dir/fakeram_*.lib]] {
  read_liberty $library
}
read_db $database

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir settings.tcl]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints func.sdc]
switch -glob $parasitics {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  *.spef {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    read_spef $parasitics
  }
  default { error "PARASITICS is placement, global_route or a SPEF file, not '$parasitics'" }
}

# The activity file names pins with '.' for hierarchy, as the sign-off run wrote it.
# Pins that it does not name (cells added since) take propagated activity.
namespace eval ::so {}
source $activity

# Clock gates that are newer than the activity file take their enable share
# from GATE_SHARES (lines of gate instance and share of cycles enabled), and
# the clock pins behind them, which the file gives the ungated clock's rate,
# take the gated one
if {[info exists ::env(GATE_SHARES)] && $::env(GATE_SHARES) ne ""} {
  if {![file readable $::env(GATE_SHARES)]} { error "$::env(GATE_SHARES) is missing" }
  set clock_rate [lindex [get_property [get_ports clk] activity] 0]
  set stream [open $::env(GATE_SHARES)]
  set gates 0
  set sinks 0
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "$::env(GATE_SHARES): cannot read '$line'"
    }
    lassign $line gate share
    set gate_cell [get_cells -quiet $gate]
    if {$gate_cell eq ""} { error "$::env(GATE_SHARES): no gate $gate in $database" }
    sta::set_power_pin_activity [get_pins $gate/ENA] [expr {$share * $clock_rate / 2}] $share
    set gated_rate [expr {$share * $clock_rate}]
    sta::set_power_pin_activity [get_pins $gate/GCLK] $gated_rate [expr {$share / 2}]
    set nets [list [[[sta::sta_to_db_inst $gate_cell] findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        sta::set_power_pin_activity $pin $gated_rate [expr {$share / 2}]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              sta::set_power_pin_activity [get_pins [$inst getName]/[[$other getMTerm] getName]] $gated_rate [expr {$share / 2}]
              lappend nets [$other getNet]
            }
          }
        } else {
          incr sinks
        }
      }
    }
    incr gates
  }
  close $stream
  puts "Gate shares: $gates gates, $sinks clock pins behind them"
}

# Logic is every cell but the macros
set totals {internal 0.0 switching 0.0 leakage 0.0}
set cells 0
set macros 0.0
foreach inst [sta::network_leaf_instances] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {[string match fakeram* [get_property $inst ref_name]]} {
    set macros [expr {$macros + $total}]
    continue
  }
  dict set totals internal [expr {[dict get $totals internal] + $internal}]
  dict set totals switching [expr {[dict get $totals switching] + $switching}]
  dict set totals leakage [expr {[dict get $totals leakage] + $leakage}]
  incr cells
}
set logic [expr {[dict get $totals internal] + [dict get $totals switching] + [dict get $totals leakage]}]

set report [open $report_path w]
puts $report "Power estimate by scripts/power_estimate.tcl of $database"
puts $report "activity $activity, parasitics $parasitics, TT"
puts $report [format "logic %.3f mW in %d cells: internal %.3f, switching %.3f, leakage %.3f mW" [expr {$logic * 1e3}] $cells \
  [expr {[dict get $totals internal] * 1e3}] [expr {[dict get $totals switching] * 1e3}] [expr {[dict get $totals leakage] * 1e3}]]
puts $report [format "macros %.3f mW from their Liberty alone" [expr {$macros * 1e3}]]
close $report
tee -quiet -append -file $report_path {report_power}
puts [format "Power estimate: logic %.3f mW" [expr {$logic * 1e3}]]
