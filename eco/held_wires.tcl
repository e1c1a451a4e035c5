# Nets that the revision did not touch keep the base's wire, entry for entry
proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# A net is untouched when its terminals, their cells' masters and places and
# its ports' boxes are those of the base
proc terminals_of {net} {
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
  return [lsort $entry]
}

proc wire_entries {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set entries {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return $entries
}

# Nets that the detailed route moved out of the way of changed cells
set stream [open $::env(GIVEN_WAY)]
set given_way [split [string trim [read $stream]] \n]
close $stream

set base_block [open_block $::env(BASE)]
set revision_block [open_block $::env(ECO)]

set untouched 0
set touched 0
set differ {}
set unrouted {}
foreach net [$revision_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set base_net [$base_block findNet $name]
  if {$base_net eq "NULL" || [terminals_of $base_net] ne [terminals_of $net]} {
    incr touched
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unrouted $name
    }
    continue
  }
  if {$name in $given_way} {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
    continue
  }
  incr untouched
  if {[wire_entries $base_net] ne [wire_entries $net]} {
    lappend differ $name
  }
}

set file [open $::env(REPORT) w]
puts $file "Base $::env(BASE), revision $::env(ECO)"
puts $file "untouched nets $untouched, of them with another wire [llength $differ]  [lrange $differ 0 4]"
puts $file "touched nets $touched and [llength $given_way] nets routed out of the way of changed cells, of them without a wire [llength $unrouted]  [lrange $unrouted 0 4]"
close $file
puts [read [open $::env(REPORT)]]
if {!$untouched || [llength $differ] || [llength $unrouted]} {
  puts "held_wires: FAIL"
  exit 1
}
puts "held_wires: PASS"
