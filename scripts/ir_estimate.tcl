# Static IR estimate of a grid before routing, from an earlier sign-off run's power table
set database $::env(DATABASE)
set table_dir $::env(SIGNOFF_DIR)
set configuration $::env(CONFIGURATION)
set limits $::env(LIMITS)
set aim $::env(AIM_PCT)
set report_path $::env(REPORT)

proc read_lines {path} {
  if {![file readable $path]} { error "$path is missing" }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# Macro power that the limits add to each macro's Liberty power
set macro_watts {}
foreach line [read_lines $limits] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
    dict set macro_watts $master [expr {$milliwatts / 1000.0}]
  }
}

# Instance power
set lines [read_lines $table_dir/power/instances.tsv]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$table_dir/power/instances.tsv: unexpected header [lindex $lines 0]"
}
set power {}
set table_watts 0.0
foreach line [lrange $lines 1 end] {
  if {$line eq ""} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "$table_dir/power/instances.tsv: cannot read '$line'"
  }
  lassign $fields name master
  set watts [lindex $fields 5]
  if {[dict exists $macro_watts $master]} { set watts [expr {$watts + [dict get $macro_watts $master]}] }
  dict set power $name $watts
  set table_watts [expr {$table_watts + $watts}]
}
if {![dict size $power]} { error "$table_dir/power/instances.tsv has no instances" }

# Resistances and supply voltage of the sign-off run's ir step
set settings {}
foreach line [read_lines $table_dir/ir/VDD.tcl] {
  if {[regexp {^set ::so::(ohms|volts) (.*)$} $line -> key value]} {
    dict set settings $key [eval list $value]
  }
}
foreach key {ohms volts} {
  if {![dict exists $settings $key]} { error "$table_dir/ir/VDD.tcl sets no ::so::$key" }
}
set ohms [lindex [dict get $settings ohms] 0]
set volts [lindex [dict get $settings volts] 0]

# Feed points of each rail, as layer, x and y in um
set sources {}
set rail ""
foreach line [read_lines $configuration] {
  if {[regexp {^sources\.(\w+)\s*=\s*\[\s*$} $line -> rail]} continue
  if {$rail eq ""} continue
  if {[regexp {^\s*\]\s*$} $line]} {
    set rail ""
    continue
  }
  if {![regexp {^\s*\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\],?\s*$} $line -> layer x y]} {
    error "$configuration: cannot read feed point '$line'"
  }
  dict lappend sources $rail [list $layer $x $y]
}
foreach rail {VDD VSS} {
  if {![dict exists $sources $rail]} { error "$configuration gives no sources.$rail" }
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

set placed 0
set placed_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} continue
  set watts [dict get $power $name]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  incr placed
  set placed_watts [expr {$placed_watts + $watts}]
}

# Instances that the table does not name, such as new clock or repair buffers,
# get no power. Each feed point is a square as wide as the strap that it lies
# on. The solver feeds a net over its pins, so the pins become wires and the
# feed points the only pin.
set results {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend boxes $box }
    }
  }
  set squares {}
  foreach point [dict get $sources $rail] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set square ""
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne $layer} continue
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set half [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / 2}]
      set square [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      break
    }
    if {$square eq ""} { error "no $rail wire on $layer under feed point $point" }
    lappend squares $square
  }

  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach square $squares {
    odb::dbBox_create $pin [$tech findLayer [lindex $square 0]] {*}[lrange $square 1 end]
  }
  $pin setPlacementStatus FIRM

  set voltages [file rootname $report_path]_$rail.voltage.csv
  file delete $voltages
  analyze_power_grid -net $rail -voltage_file $voltages

  # Worst drop over every node of the rail
  set nominal [expr {$rail eq "VDD" ? $volts : 0.0}]
  set worst 0.0
  set where ""
  set nodes 0
  foreach line [lrange [read_lines $voltages] 1 end] {
    if {$line eq ""} continue
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields 5] - $nominal)}]
    incr nodes
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 4]
    }
  }
  if {!$nodes} { error "$voltages has no nodes" }
  dict set results $rail [list $worst [expr {100.0 * $worst / $volts}] $where]
}

set file [open $report_path w]
puts $file "Static IR estimate of $database"
puts $file "power table $table_dir/power/instances.tsv: [dict size $power] instances, [format %.2f [expr {$table_watts * 1000}]] mW"
puts $file "placed from it: $placed of [llength [$block getInsts]] instances, [format %.2f [expr {$placed_watts * 1000}]] mW"
set failed 0
dict for {rail result} $results {
  lassign $result worst percent where
  set verdict [expr {$percent <= $aim ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts $file [format "%-4s worst drop %.2f mV, %.2f%% of %.2f V (aim %s%%) %s at %s" \
    $rail [expr {$worst * 1000}] $percent $volts $aim $verdict [join $where " "]]
}
close $file
puts [read [open $report_path]]
if {$failed} {
  puts "ir_estimate: FAIL"
  exit 1
}
puts "ir_estimate: PASS"
