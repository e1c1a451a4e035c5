# Power of a database's cells by class, unit and clock gate, from a sign-off run's power table
package require json

set database $::env(DATABASE)
set signoff_dir $::env(SIGNOFF_DIR)
set report_path $::env(REPORT)
set table_path $signoff_dir/power/instances.tsv
set activity_path $signoff_dir/activity/activity.tcl
set figures_path $signoff_dir/report.json

proc read_lines {path} {
  if {![file readable $path]} { error "$path is missing" }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# Sign-off figures and notes
set signoff [json::json2dict [join [read_lines $figures_path] "\n"]]
foreach key {power_mw macro_power_mw clock_power_mw sequential_power_mw combinational_power_mw} {
  if {![dict exists $signoff figures $key]} { error "$figures_path gives no figures.$key" }
}
set figures [dict get $signoff figures]
set power_check {}
if {[dict exists $signoff checks power]} { set power_check [dict get $signoff checks power] }

# Instance power
set lines [read_lines $table_path]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$table_path: unexpected header [lindex $lines 0]"
}
set line_number 1
foreach line [lrange $lines 1 end] {
  incr line_number
  if {$line eq "" && $line_number == [llength $lines]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 6} { error "$table_path line $line_number: cannot read '$line'" }
  set watts [lrange $fields 2 5]
  foreach value $watts {
    if {![string is double -strict $value]} { error "$table_path line $line_number: cannot read '$line'" }
  }
  lassign $watts internal switching leakage total
  if {abs($total - $internal - $switching - $leakage) > 1e-6 * abs($total) + 1e-15} {
    error "$table_path line $line_number: the parts do not add up to the total in '$line'"
  }
  set name [lindex $fields 0]
  if {[info exists power($name)]} { error "$table_path line $line_number: $name is listed twice" }
  set power($name) $watts
}
set table_count [array size power]
if {!$table_count} { error "$table_path has no instances" }

# Pin and port activity
set activity_count 0
set line_number 0
foreach line [read_lines $activity_path] {
  incr line_number
  if {![string match {set "::so::activity(*} $line]} continue
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]
      || ![string is double -strict $rate] || ![string is double -strict $duty]} {
    error "$activity_path line $line_number: cannot read '$line'"
  }
  set activity([subst -nocommands -novariables $name]) $rate
  incr activity_count
}

# Names of the table and the activity: backslashes removed, and the activity
# joins hierarchy and pin with dots
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_rate {iterm} {
  set key [string map {\\ {} / .} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {![info exists ::activity($key)]} { error "$::activity_path has no activity for $key" }
  return $::activity($key)
}

proc port_rate {name} {
  if {![info exists ::activity($name)]} { error "$::activity_path has no activity for the port $name" }
  return $::activity($name)
}

proc watts_of {inst} {
  return $::power([plain [$inst getName]])
}

proc register_of {name} {
  return [regsub {(\[[0-9]+\])*_reg$} [plain $name] {}]
}

read_db $database
set block [ord::get_db_block]

# The table must name the database's instances, as the sign-off demands
set unpowered {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[info exists instance($name)]} { error "$database: two instances are named $name without backslashes" }
  set instance($name) $inst
  if {![info exists power($name)]} { lappend unpowered $name }
}
set missing {}
foreach name [array names power] {
  if {![info exists instance($name)]} { lappend missing $name }
}
if {[llength $missing]} {
  error "[llength $missing] instances of $table_path are not in $database, such as [lrange [lsort $missing] 0 2]"
}
if {[llength $unpowered]} {
  error "[llength $unpowered] instances of $database are not in $table_path, such as [lrange [lsort $unpowered] 0 2]"
}

# Hold chain classes, copied from hold_buffer_census.tcl
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return macro }
  if {[is_hold $inst]} { return [lindex [follow $inst] 1] }
  if {[string match BUF* [$master getName]] && ![is_hold $inst]} {
    return [lsort -unique [behind_buffer $inst]]
  }
  if {[string match SDFH* [$master getName]]} {
    switch $pin {
      SI { return scan_in }
      D { return data }
      SE { return scan_enable }
    }
  }
  return logic
}

proc behind_buffer {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} { return unconnected }
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend ends {*}[pin_class $iterm] }
  }
  foreach bterm [$net getBTerms] { lappend ends port }
  return $ends
}

proc follow {inst} {
  set buffers 1
  set ends {}
  set net [output_net $inst]
  if {$net eq "NULL"} { return [list 1 unconnected] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lassign [follow $load] count classes
      incr buffers $count
      lappend ends {*}$classes
    } else {
      lappend ends {*}[pin_class $iterm]
    }
  }
  foreach bterm [$net getBTerms] { lappend ends port }
  return [list $buffers [lsort -unique $ends]]
}

proc chain_buffers {inst} {
  set found [list $inst]
  set net [output_net $inst]
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
      lappend found {*}[chain_buffers [$iterm getInst]]
    }
  }
  return $found
}

# Hold buffers by chain
set chain_ends {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set net [input_net $inst]
  set driver_is_hold 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set driver_is_hold 1 }
    }
  }
  if {$driver_is_hold} continue
  set classes [lindex [follow $inst] 1]
  if {$classes in {scan_in data}} { set chain $classes } else { set chain other }
  if {$chain eq "other"} { dict incr chain_ends [join $classes +] }
  foreach buffer [chain_buffers $inst] {
    set hold_chain([$buffer getName]) $chain
  }
}

# Clock source of a clock pin: the gate or port reached through buffers and
# inverters, and the buffers passed on the way
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {none {}} }
  set key [$net getName]
  if {[info exists ::source_of($key)]} { return $::source_of($key) }
  set found [list other [$net getName]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set found [list port [$bterm getName]] }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set found [list gate $inst]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set ::clock_buffer([$inst getName]) 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { set found [clock_source $input] }
      }
    } else {
      set found [list other [$inst getName]]
    }
  }
  set ::source_of($key) $found
  return $found
}

# Clock gates, their port and their enable share
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set output_pin [$inst findITerm GCLK]
  lassign [clock_source $clock_pin] kind root
  if {$kind ne "port"} { error "clock gate [$inst getName] is clocked from $kind $root, not from a port" }
  set share [expr {[pin_rate $output_pin] / [port_rate $root]}]
  dict set gates [$inst getName] [list $root $share]
}

# Flops, their clock source, output toggles per clock cycle and power. The
# port's rate counts both edges, two transitions per cycle.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  lassign [clock_source $clock_pin] kind root
  switch $kind {
    gate {
      set gate [$root getName]
      set port [lindex [dict get $gates $gate] 0]
    }
    port {
      set gate ""
      set port $root
    }
    default { error "flop [$inst getName] is clocked from $kind $root" }
  }
  set rate 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set rate [expr {max($rate, [pin_rate $iterm])}] }
  }
  dict set flops [$inst getName] [list $gate $port [expr {2.0 * $rate / [port_rate $port]}] [watts_of $inst]]
}

# Sums of count and internal, switching, leakage and total watts
proc tally {sums_name key watts} {
  upvar 1 $sums_name sums
  if {![info exists sums($key)]} { set sums($key) {0 0.0 0.0 0.0 0.0} }
  set result [list [expr {[lindex $sums($key) 0] + 1}]]
  foreach sum [lrange $sums($key) 1 end] value $watts {
    lappend result [expr {$sum + $value}]
  }
  set sums($key) $result
}

# First level of the instance path; an escaped slash is part of a name
proc unit_of {name} {
  if {[regexp {^((?:[^/\\]|\\.)*)/} $name -> unit]} { return [plain $unit] }
  return ""
}

# Units whose pins a top-level cell drives, through other top-level cells
proc driven_units {inst} {
  set name [$inst getName]
  if {[info exists ::driven($name)]} { return $::driven($name) }
  set ::driven($name) {}
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set unit [unit_of [[$load getInst] getName]]
      if {$unit eq ""} { lappend units {*}[driven_units [$load getInst]] } else { lappend units $unit }
    }
    if {[llength [$net getBTerms]]} { lappend units ports }
  }
  set ::driven($name) [lsort -unique $units]
  return $::driven($name)
}

# Class and unit of each cell
set unnamed_prefixes {}
set classes {
  clock "clock tree buffers and inverters"
  gate "clock gates"
  load "dummy clock loads"
  gated "flops behind a clock gate"
  ungated "flops without a clock gate"
  hold_scan_in "hold buffers, scan_in chains"
  hold_data "hold buffers, data chains"
  hold_other "hold buffers, other chains"
  physical "physical cells"
  combinational "other combinational cells"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set watts [watts_of $inst]
  if {[$master isBlock]} {
    tally totals macros $watts
    continue
  }
  tally totals logic $watts
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    set class physical
  } elseif {[string match clkbuf_* $name] || [info exists clock_buffer($name)]} {
    set class clock
  } elseif {[string match ICG* [$master getName]]} {
    set class gate
  } elseif {[string match clkload* $name]} {
    set class load
  } elseif {[dict exists $flops $name]} {
    set class [expr {[lindex [dict get $flops $name] 0] eq "" ? "ungated" : "gated"}]
  } elseif {[is_hold $inst]} {
    set class hold_$hold_chain($name)
  } else {
    set class combinational
  }
  tally by_class $class $watts
  if {$class eq "clock" && ![string match clkbuf_* $name]} {
    tally by_class clock_unnamed $watts
    regexp {([^/]*)$} $name -> leaf
    dict incr unnamed_prefixes [regsub {_?[0-9]+(_.*)?$} $leaf {}]
  }
  if {$class eq "physical"} continue

  set unit [unit_of $name]
  if {$unit eq ""} {
    tally by_unit "top level" $watts
    set units [driven_units $inst]
    if {[llength $units] == 1} {
      set unit [lindex $units 0]
    } elseif {[llength $units] > 1} {
      set unit "several units"
    } else {
      set unit "no load"
    }
    tally top_level $unit $watts
  } else {
    tally by_unit $unit $watts
  }
}

# Flops without a clock gate, by unit, and the idle ones by register
set idle_share 0.01
set ungated_ports {}
set register_width {}
set gated_registers {}
foreach {name flop} $flops {
  lassign $flop gate port toggles watts
  set register [register_of $name]
  if {$gate ne ""} {
    tally behind_gate $gate $watts
    dict set gated_registers $gate $register 1
    continue
  }
  set unit [unit_of $name]
  dict incr ungated_ports $port
  dict incr register_width $register
  tally ungated_by_unit $unit $watts
  if {$toggles >= $idle_share} continue
  tally idle_by_unit $unit $watts
  tally idle_by_register $register $watts
}

# Totals against the sign-off figures
set logic_mw [expr {[lindex $totals(logic) 4] * 1000}]
set signoff_logic_mw [expr {[dict get $figures power_mw] - [dict get $figures macro_power_mw]}]
set logic_matches [expr {abs($logic_mw - $signoff_logic_mw) <= 0.1}]

proc mw {watts} {
  return [format %.3f [expr {$watts * 1000}]]
}

proc row {file label sums_name key {extra ""}} {
  upvar 1 $sums_name sums
  if {![info exists sums($key)]} { set sums($key) {0 0.0 0.0 0.0 0.0} }
  lassign $sums($key) count internal switching leakage total
  puts $file [string trimright [format "%-42s %7d %9s %9s %9s %9s %s" \
    $label $count [mw $internal] [mw $switching] [mw $leakage] [mw $total] $extra]]
}

proc heading {file label {extra ""}} {
  puts $file ""
  puts $file [string trimright [format "%-42s %7s %9s %9s %9s %9s %s" $label cells internal switching leakage total $extra]]
}

set file [open $report_path w]
puts $file "Power breakdown by scripts/power_breakdown.tcl of $database, from $table_path, $activity_path and $figures_path"
puts $file "power table: $table_count instances, the same as the database's"
puts $file "activity: $activity_count pins and ports; clk [format %.6g [port_rate clk]] transitions/s"
puts $file "power in mW as the sign-off's timer gave it; no timer was run here"
if {[dict exists $power_check items]} {
  foreach item [dict get $power_check items] {
    if {[dict get $item name] eq "total"} { puts $file "sign-off power check: [dict get $item text]" }
  }
}
if {[dict exists $power_check notes]} {
  foreach note [dict get $power_check notes] { puts $file "sign-off note: $note" }
}

heading $file "Totals"
row $file "logic (all but the fakeram macros)" totals logic
row $file "macros, from the table" totals macros
lassign $totals(logic) count internal switching leakage total
puts $file [format "logic dynamic %.3f mW (%.1f%%), leakage %.3f mW (%.1f%%)" \
  [expr {($internal + $switching) * 1000}] [expr {100 * ($internal + $switching) / $total}] \
  [expr {$leakage * 1000}] [expr {100 * $leakage / $total}]]
puts $file [format "report.json: power %.3f mW, macros %.3f mW, logic %.3f mW; here logic %.3f mW: %s" \
  [dict get $figures power_mw] [dict get $figures macro_power_mw] $signoff_logic_mw $logic_mw \
  [expr {$logic_matches ? "MATCH (within 0.1 mW)" : "MISMATCH (more than 0.1 mW apart)"}]]
puts $file [format "report.json's macro power holds %.3f mW more than the table: power.macro_mw of the limits, added by the sign-off" \
  [expr {[dict get $figures macro_power_mw] - [lindex $totals(macros) 4] * 1000}]]

heading $file "By class"
foreach {key label} $classes {
  row $file $label by_class $key
}
row $file "all logic" totals logic
if {[info exists by_class(clock_unnamed)]} {
  row $file "  of the clock tree, not named clkbuf_*" by_class clock_unnamed \
    [join [lmap {prefix count} $unnamed_prefixes {format "%s* %d" $prefix $count}] ", "]
}
puts $file "other chains end on: [join [lmap {ends count} $chain_ends {format "%s (%d)" $ends $count}] ", "]"
set clock_mw [expr {([lindex $by_class(clock) 4] + [lindex $by_class(gate) 4] + [lindex $by_class(load) 4]) * 1000}]
set flop_mw [expr {([lindex $by_class(gated) 4] + [lindex $by_class(ungated) 4]) * 1000}]
puts $file [format "sign-off groups: clock %.3f, sequential %.3f, combinational %.3f mW; here clock tree, gates and loads %.3f, flops %.3f, rest %.3f mW" \
  [dict get $figures clock_power_mw] [dict get $figures sequential_power_mw] [dict get $figures combinational_power_mw] \
  $clock_mw $flop_mw [expr {$logic_mw - $clock_mw - $flop_mw}]]

heading $file "By unit, physical cells left out" [format %14s "with top level"]
foreach unit [lsort [array names by_unit]] {
  if {$unit eq "top level"} continue
  set driving [expr {[info exists top_level($unit)] ? [lindex $top_level($unit) 4] : 0.0}]
  row $file $unit by_unit $unit [format %14s [mw [expr {[lindex $by_unit($unit) 4] + $driving}]]]
}
row $file "top level" by_unit "top level"
heading $file "Top level, by the unit it drives"
foreach unit [lsort [array names top_level]] {
  row $file $unit top_level $unit
}

puts $file ""
puts $file "Flops without a clock gate; idle: output toggles in fewer than [expr {100 * $idle_share}]% of the cycles of its clock port"
puts $file "clock ports: [join [lmap {port count} $ungated_ports {format "%s %d flops" $port $count}] ", "]"
puts $file [format "%-28s %7s %9s %7s %9s" unit flops mW idle "idle mW"]
foreach unit [lsort [array names ungated_by_unit]] {
  if {![info exists idle_by_unit($unit)]} { set idle_by_unit($unit) {0 0.0 0.0 0.0 0.0} }
  puts $file [format "%-28s %7d %9s %7d %9s" $unit [lindex $ungated_by_unit($unit) 0] [mw [lindex $ungated_by_unit($unit) 4]] \
    [lindex $idle_by_unit($unit) 0] [mw [lindex $idle_by_unit($unit) 4]]]
}
set all_flops 0
set all_watts 0.0
set idle_flops 0
set idle_watts 0.0
foreach unit [array names ungated_by_unit] {
  incr all_flops [lindex $ungated_by_unit($unit) 0]
  set all_watts [expr {$all_watts + [lindex $ungated_by_unit($unit) 4]}]
  incr idle_flops [lindex $idle_by_unit($unit) 0]
  set idle_watts [expr {$idle_watts + [lindex $idle_by_unit($unit) 4]}]
}
puts $file [format "%-28s %7d %9s %7d %9s" all $all_flops [mw $all_watts] $idle_flops [mw $idle_watts]]

set groups [lsort -real -decreasing -index 1 [lmap register [array names idle_by_register] {
  list $register [lindex $idle_by_register($register) 4]
}]]
puts $file ""
puts $file "Largest idle registers without a clock gate, 30 of [llength $groups]"
puts $file [format "%-72s %5s %5s %9s" register idle flops mW]
foreach group [lrange $groups 0 29] {
  set register [lindex $group 0]
  puts $file [format "%-72s %5d %5d %9s" $register [lindex $idle_by_register($register) 0] \
    [dict get $register_width $register] [mw [lindex $idle_by_register($register) 4]]]
}

# Gates by enable share, then one by one
set by_share {}
dict for {gate value} $gates {
  lassign $value port share
  set key [format %.4f [expr {100 * $share}]]
  if {![info exists behind_gate($gate)]} { set behind_gate($gate) {0 0.0 0.0 0.0 0.0} }
  lassign {0 0 0.0} count flop_count watts
  if {[dict exists $by_share $key]} { lassign [dict get $by_share $key] count flop_count watts }
  dict set by_share $key [list [incr count] [expr {$flop_count + [lindex $behind_gate($gate) 0]}] \
    [expr {$watts + [lindex $behind_gate($gate) 4]}]]
}
puts $file ""
puts $file "Clock gates by the share of clock cycles they are enabled (GCLK transitions over those of their clock port)"
puts $file [format "%9s %6s %7s %9s" "enabled %" gates flops "flops mW"]
foreach key [lsort -real -decreasing [dict keys $by_share]] {
  lassign [dict get $by_share $key] count flop_count watts
  puts $file [format "%9s %6d %7d %9.4f" $key $count $flop_count [expr {$watts * 1000}]]
}

puts $file ""
puts $file "Clock gates, one by one"
puts $file [format "%-66s %-7s %9s %6s %9s %8s  %s" gate clock "enabled %" flops "flops mW" "gate mW" registers]
foreach gate [lsort -dictionary [dict keys $gates]] {
  lassign [dict get $gates $gate] port share
  set registers [expr {[dict exists $gated_registers $gate] ? [dict keys [dict get $gated_registers $gate]] : {}}]
  set shown [lrange $registers 0 1]
  if {[llength $registers] > 2} { lappend shown "and [expr {[llength $registers] - 2}] more" }
  puts $file [format "%-66s %-7s %9.4f %6d %9.4f %8.4f  %s" [plain $gate] $port [expr {100 * $share}] \
    [lindex $behind_gate($gate) 0] [expr {[lindex $behind_gate($gate) 4] * 1000}] \
    [expr {[lindex [watts_of $instance([plain $gate])] 3] * 1000}] \
    [join $shown ", "]]
}
close $file

puts [read [open $report_path]]
if {!$logic_matches} {
  puts [format "power_breakdown: logic %.3f mW of the table against %.3f mW of report.json" $logic_mw $signoff_logic_mw]
  exit 1
}
