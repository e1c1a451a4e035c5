# Cells that the top-level revision adds, removes, resizes or moves, against its bound
set limit $::env(LIMIT_PERCENT)

# Macros and standard cells count. Taps, endcaps, decaps and fill are left out,
# because fill is placed again around every change.
proc counted {master} {
  return [expr {[$master isBlock] || ([$master getType] ni {CORE_WELLTAP CORE_SPACER} &&
    ![string match ENDCAP* [$master getType]])}]
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc cells_of {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} continue
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed in [$block getName]"
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Clock pins with their nets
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

# A routed net's wire, entry by entry: every opcode with its data
proc wires_of {block} {
  set wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] none
      continue
    }
    set entries {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend entries [$wire getOpcode $index] [$wire getData $index]
    }
    dict set wires [$net getName] $entries
  }
  return $wires
}

set base_block [open_block $::env(BASE)]
set revision_block [open_block $::env(ECO)]
set base [cells_of $base_block]
set revision [cells_of $revision_block]

set changes {added 0 removed 0 resized 0 moved 0}
set examples {}
dict for {name entry} $revision {
  if {![dict exists $base $name]} {
    dict incr changes added
    dict lappend examples added $name
    continue
  }
  lassign [dict get $base $name] master location orient
  if {$master ne [lindex $entry 0]} {
    dict incr changes resized
    dict lappend examples resized $name
  } elseif {$location ne [lindex $entry 1] || $orient ne [lindex $entry 2]} {
    dict incr changes moved
    dict lappend examples moved $name
  }
}
dict for {name entry} $base {
  if {![dict exists $revision $name]} {
    dict incr changes removed
    dict lappend examples removed $name
  }
}

# Removed cells count against the bound as well
set changed [tcl::mathop::+ {*}[dict values $changes]]
set percent [expr {100.0 * $changed / [dict size $base]}]
set passed [expr {[dict size $base] > 0 && $percent <= $limit}]

# Clock leaves are kept: every clock pin of the base is on the same net, and a
# moved register stays on its row
set base_clocks [clock_pins $base_block]
set revision_clocks [clock_pins $revision_block]
set leaves_left {}
dict for {pin net} $base_clocks {
  if {![dict exists $revision_clocks $pin] || [dict get $revision_clocks $pin] ne $net} {
    lappend leaves_left $pin
  }
}
set rows_left {}
dict for {pin net} $base_clocks {
  set index [string last / $pin]
  set name [string range $pin 0 [expr {$index - 1}]]
  if {![dict exists $base $name] || ![dict exists $revision $name]} continue
  if {[lindex [dict get $base $name] 1 1] != [lindex [dict get $revision $name] 1 1]} {
    lappend rows_left $name
  }
}
set held [expr {[dict size $base_clocks] > 0 && ![llength $leaves_left] && ![llength $rows_left]}]

# Nets routed again: wiring that differs from the base's, on nets of both
set base_wires [wires_of $base_block]
set revision_wires [wires_of $revision_block]
set rerouted 0
set clock_rerouted 0
set new_nets 0
dict for {name wire} $revision_wires {
  if {![dict exists $base_wires $name]} {
    incr new_nets
  } elseif {[dict get $base_wires $name] ne $wire} {
    incr rerouted
    if {[[$revision_block findNet $name] getSigType] eq "CLOCK"} {
      incr clock_rerouted
    }
  }
}

set file [open $::env(REPORT) w]
puts $file "Base $::env(BASE): [dict size $base] placed cells and macros, taps, endcaps, decaps and fill apart"
puts $file "Revision $::env(ECO): [dict size $revision]"
dict for {kind count} $changes {
  set shown [expr {[dict exists $examples $kind] ? [lrange [dict get $examples $kind] 0 2] : ""}]
  puts $file [format "%-8s %6d  %s" $kind $count $shown]
}
puts $file [format "changed  %6d  %.2f%% of the base (at most %s%%) %s" $changed $percent $limit \
  [expr {$passed ? "PASS" : "FAIL"}]]
puts $file [format "clock pins on another net %d of %d, registers off their row %d  %s %s" \
  [llength $leaves_left] [dict size $base_clocks] [llength $rows_left] [lrange [concat $leaves_left $rows_left] 0 2] \
  [expr {$held ? "PASS" : "FAIL"}]]
puts $file "nets routed again $rerouted, $clock_rerouted of them clock nets, and $new_nets new nets"
close $file
puts [read [open $::env(REPORT)]]
if {!$passed || !$held} {
  puts "eco_change_count: FAIL"
  exit 1
}
puts "eco_change_count: PASS"
