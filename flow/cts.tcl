# Clock trees for clk and reg_clk, and the macro clock pins
source [file join [file dirname [info script]] corners.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir lane.tcl]
read_db $build_dir/place.odb

set block [ord::get_db_block]
set sdc [file normalize [file join $flow_dir .. constraints func.sdc]]
read_constraints $sdc $build_dir/cts_check_setup.txt
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use

# Clock gates take the tree's flavour and a stronger drive: the RVT x1 gate
# that synthesis maps is slow and its delay varies with load, which shows as
# skew between gated branches
set gate_master [[ord::get_db] findMaster $clock_gate_tree_cell]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock gates: $swapped swapped to $clock_gate_tree_cell"

# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins are taken off the net here and given a
# buffer each on the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -repair_clock_nets

# Each macro gets a BUFx8 of its own beside its clock pin, fed through a
# second BUFx8 placed on a tree buffer within reach, so the long wire hangs on
# the macro's feed and not on the tree net. The tree buffer is chosen by its
# SS arrival plus the feed wire, aimed at the register mean less the lead that
# the macro's 50 ps hold needs and less the two buffers' delay, with a cost on
# distance. The lead that results is printed for each macro.
proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [register_mean]
set tree_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_*_clk_regs $name] && ![string match *_reg_clk_regs $name]} {
    lappend tree_pins [list $inst [get_property [get_pins $name/Y] arrival_max_rise]]
  }
}

lassign $macro_clock_buffer buffer_name buffer_input buffer_output
set buffer_master [[ord::get_db] findMaster $buffer_name]
set target [expr {$mean - $macro_clock_lead - $macro_buffer_delay}]
set macro_buffers {}
set index 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach entry $tree_pins {
    lassign $entry inst time
    lassign [$inst getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / 1000.0}]
    if {$distance > $macro_clock_reach} continue
    set miss [expr {abs($time + $macro_feed_wire_delay * $distance - $target) \
      + $macro_clock_wire_cost * $distance}]
    if {$best eq "" || $miss < $best_miss} {
      set best $inst
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    error "no clock tree buffer within $macro_clock_reach um of [[$iterm getInst] getName]"
  }

  set feed [odb::dbInst_create $block $buffer_master "clkbuf_macro_feed_$index"]
  set feed_net [odb::dbNet_create $block "clk_macro_feed_$index"]
  $feed_net setSigType CLOCK
  [$feed findITerm $buffer_input] connect [[$best findITerm Y] getNet]
  [$feed findITerm $buffer_output] connect $feed_net
  lassign [$best getLocation] feed_x feed_y
  $feed setLocation $feed_x $feed_y
  $feed setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clk_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm $buffer_input] connect $feed_net
  [$buffer findITerm $buffer_output] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $feed $iterm]
  incr index
}

estimate_parasitics -placement
set mean [register_mean]
foreach entry $macro_buffers {
  lassign $entry feed iterm
  set macro [[$iterm getInst] getName]
  set tree_net [[[$feed findITerm $buffer_input] getNet] getName]
  set lead [expr {$mean - [get_property [get_pins $macro/clk] arrival_max_rise]}]
  puts [format "Macro clock: %s fed from %s, lead %.1f ps over the register mean" $macro $tree_net $lead]
}
global_connect
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc $build_dir/cts_check_setup.txt
set report $build_dir/cts_timing.txt
tee -quiet -file $report {report_clock_skew}
tee -quiet -append -file $report {report_worst_slack -max}
tee -quiet -append -file $report {report_worst_slack -min}

write_db $build_dir/cts.odb
