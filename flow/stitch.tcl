# Scan chain stitching by location and clock leaf
source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir lane.tcl]
read_db $build_dir/cts.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops by clock domain, found by a walk from each clock port through
# clock gates, buffers and inverters
proc domain_flops {port} {
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm $port] getNet]]
  set seen {}
  set flops {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(ICG|BUF|INV)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend frontier [$other getNet]
          }
        }
      }
    }
  }
  return $flops
}

set core_flops [domain_flops clk]
set register_flops [domain_flops reg_clk]
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flop_count
  }
}
if {[llength $core_flops] + [llength $register_flops] != $scan_flop_count} {
  error "clock walk found [llength $core_flops] + [llength $register_flops] scan flops of $scan_flop_count"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The core clock's flops are split into 15 columns of equal count from west to
# east. Each chain runs south along the west half of its column and back north
# along the east half, so that both ends come back towards the scan pins on
# the north edge. Along the way the flops of one clock leaf net stay together,
# because a shift path between two leaves carries their skew into its hold.
proc half_order {placed direction} {
  set groups {}
  foreach entry $placed {
    lassign $entry inst x y
    dict lappend groups [[$inst findITerm CLK] getNet] $entry
  }
  set ranked {}
  dict for {net members} $groups {
    set sum 0
    foreach entry $members {
      incr sum [lindex $entry 2]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] [lsort -integer -$direction -index 2 $members]]
  }
  set order {}
  foreach group [lsort -integer -$direction -index 0 $ranked] {
    foreach entry [lindex $group 1] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

proc column_order {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  return [concat [half_order [lrange $placed 0 [expr {$half - 1}]] decreasing] \
    [half_order [lrange $placed $half end] increasing]]
}

set core_chain_count 15
set sorted {}
foreach inst $core_flops {
  lappend sorted [list $inst [lindex [centre $inst] 0]]
}
set sorted [lsort -integer -index 1 $sorted]
set chains {}
set total [llength $sorted]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set first [expr {$chain * $total / $core_chain_count}]
  set last [expr {($chain + 1) * $total / $core_chain_count - 1}]
  set members {}
  foreach entry [lrange $sorted $first $last] {
    lappend members [lindex $entry 0]
  }
  lappend chains [column_order $members]
}
lappend chains [column_order $register_flops]

# Stitch: each SI takes the previous flop's QN, so every stage inverts. The
# head takes scan_in, and the tail drives the scan_out port buffer in place of
# the tie cell that the RTL's constant left there.
lassign $buffer_cell buffer_name buffer_input buffer_output
set buffer_master [$db findMaster $buffer_name]
set core [$block getCoreArea]
set report [open $build_dir/scan_chains.txt w]
puts $report "chain flops head tail"
set chain 0
set port_buffers {}
foreach members $chains {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]

  # scan_in had no load when the ports were buffered at global placement, so
  # its port buffer comes now, in the core next to the pin (run 22 left
  # scan_in[10] straight on its head flop)
  set port_net [$in_bterm getNet]
  set in_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set port_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$port_buffer findITerm $buffer_input] connect $port_net
  [$port_buffer findITerm $buffer_output] connect $in_net
  set pin_box [$in_bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  lappend port_buffers $port_buffer

  set previous $in_net
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port buffer stays; the tie cell in front of it goes
  set port_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set buffer_in [$port_buffer findITerm $buffer_input]
  foreach iterm [[$buffer_in getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match TIELO* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is driven through [$driver getName], not from a tie cell"
      }
      odb::dbInst_destroy $driver
    }
  }
  set tied_net [$buffer_in getNet]
  $buffer_in disconnect
  odb::dbNet_destroy $tied_net
  $buffer_in connect $previous

  puts $report [format "%d %d %s %s" $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
close $report

# The port buffers are legalised with the tree held where it was built
global_connect
legalize_around_clock_tree
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    set loads [lmap iterm [[$bterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
    if {$loads ne [list $buffer_name]} {
      error "[$bterm getName] drives $loads, not one port buffer"
    }
  }
}

# Nothing may be left on its own output after stitching
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq [[$inst findITerm QN] getNet]} {
    error "scan flop [$inst getName] is on no chain"
  }
}
puts "Scan chains: [llength $core_flops] core flops on $core_chain_count chains, [llength $register_flops] register-port flops on chain 15"

check_placement -verbose
write_db $build_dir/stitch.odb
