# Hold buffers of a database, by cell and by the pins that their chains end on
read_db $::env(DATABASE)
set block [ord::get_db_block]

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

# Class of a load pin at the end of a chain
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
  dict incr ::logic_loads [regsub {x[0-9p]+_ASAP7_75t_\w+$} [$master getName] {}]/$pin
  return logic
}

# Classes of the pins behind a plain buffer that a chain drives, such as a
# port's output buffer. A hold chain behind it is also counted on its own.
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

# Buffers of a chain and the classes of the pins it ends on, from its head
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

set logic_loads {}
set total 0
set cells {}
set heads {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  dict incr cells [[$inst getMaster] getName]
  set net [input_net $inst]
  set driver_is_hold 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set driver_is_hold 1 }
    }
  }
  if {!$driver_is_hold} { lappend heads $inst }
}

# Stage that inserted each buffer: the first of the earlier databases that
# holds its name (STAGES gives label and database pairs, in flow order)
set stage_of {}
set stages {}
if {[info exists ::env(STAGES)]} { set stages $::env(STAGES) }
foreach {label path} $stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name] && ![dict exists $stage_of $name]} { dict set stage_of $name $label }
  }
  odb::dbDatabase_destroy $db
}

proc stage {inst} {
  if {[dict exists $::stage_of [$inst getName]]} { return [dict get $::stage_of [$inst getName]] }
  return [expr {[llength $::stages] ? "later" : "all"}]
}

proc chain_stages {inst} {
  set found [list [stage $inst]]
  set net [output_net $inst]
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
      lappend found {*}[chain_stages [$iterm getInst]]
    }
  }
  return $found
}

set chains {}
set buffers {}
set by_stage {}
foreach head $heads {
  lassign [follow $head] count classes
  set class [join $classes +]
  dict incr chains $class
  dict incr buffers $class $count
  foreach label [chain_stages $head] {
    dict incr by_stage "$label $class"
  }
}

# Standard cells, taps and fill left out, as in check_slvt
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cell_count
}
set file [open $::env(REPORT) w]
puts $file "Hold buffers of $::env(DATABASE)"
puts $file [format "%d hold buffers in %d chains, %.1f%% of %d standard cells" $total [llength $heads] \
  [expr {100.0 * $total / $cell_count}] $cell_count]
dict for {master count} $cells {
  puts $file [format "  %-24s %6d" $master $count]
}
puts $file [format "%-32s %7s %8s" "chain ends on" chains buffers]
foreach class [lsort [dict keys $chains]] {
  puts $file [format "%-32s %7d %8d" $class [dict get $chains $class] [dict get $buffers $class]]
}
puts $file [format "%-16s %-32s %8s" stage "chain ends on" buffers]
foreach key [lsort [dict keys $by_stage]] {
  puts $file [format "%-16s %-32s %8d" {*}$key [dict get $by_stage $key]]
}
puts $file "logic pins at chain ends, most frequent first"
foreach {load count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $logic_loads] 0 19] {
  puts $file [format "  %-24s %6d" $load $count]
}
close $file
puts [read [open $::env(REPORT)]]
if {!$total} {
  puts "hold_buffer_census: no hold buffers found"
  exit 1
}
