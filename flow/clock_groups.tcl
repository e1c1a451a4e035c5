# Register groups of the clk tree, shared by the tree stage and the route
# repair: each register goes with the nearest clock gate above it, or with
# its leaf buffer where that buffer drives registers alone, or else with the
# leaf net itself. Keys are {before gate}, {before buffer} or {behind net};
# each entry is the register's clock terminal, its STA pin and its latest
# rising arrival.
proc register_groups {} {
  set block [ord::get_db_block]
  set groups {}
  set gate_of {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
    set leaf_net [$iterm getNet]

    # Nearest clock gate above, remembered by net
    set net $leaf_net
    set seen {}
    set gate ""
    while {$net ne "NULL"} {
      if {[dict exists $gate_of $net]} {
        set gate [dict get $gate_of $net]
        break
      }
      lappend seen $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    foreach net $seen {
      dict set gate_of $net $gate
    }

    if {$gate ne ""} {
      set key [list before $gate]
    } else {
      set driver [[$leaf_net getFirstOutput] getInst]
      set only_registers 1
      foreach load [$leaf_net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set register [expr {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[$load_inst getMaster] getName]]}]
        if {!$register && ![string match clkload* [$load_inst getName]]} {
          set only_registers 0
          break
        }
      }
      if {$only_registers} {
        set key [list before $driver]
      } else {
        set key [list behind $leaf_net]
      }
    }
    dict lappend groups $key [list $iterm $pin [get_property $pin arrival_max_rise]]
  }
  return $groups
}
