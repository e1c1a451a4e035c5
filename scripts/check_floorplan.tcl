# Placed design and flow settings against the floorplan of the plan

# Plan
set plan_utilization 0.52
set plan_aspect_ratio 2.1
set plan_lane_height 16.0
set plan_channel_width 14.0
set plan_top_signal_layer M7

# The top-level revision moves the pass-through exit to the south edge
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
if {$revision ni {base eco}} {
  error "REVISION must be base or eco, not $revision"
}

source $::env(SETTINGS)
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc verdict {item passed detail} {
  puts [format "%-20s %s  %s" $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc level {layer_name} {
  return [[$::tech findLayer $layer_name] getRoutingLevel]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set centre [expr {($core_x0 + $core_x1) / 2}]

# Utilization and outline
verdict utilization [expr {abs($core_utilization - $plan_utilization) < 1e-9}] \
  "settings start at $core_utilization, plan $plan_utilization"
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict outline [expr {abs($aspect - $plan_aspect_ratio) <= 0.05 * $plan_aspect_ratio}] \
  [format "core %.1f x %.1f um, %.2f:1 east to west, plan about %.1f:1" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect $plan_aspect_ratio]

# Macro keep-outs: no standard cell within the halo of a macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend intruders [plain [$inst getName]]
      break
    }
  }
}
verdict keepouts [expr {$macro_halo > 0 && ![llength $intruders]}] \
  "halo $macro_halo um, [llength $intruders] cells inside [lrange $intruders 0 2]"

# Pass-through nets: forward from the pt_in ports through the pass-through
# stages and any buffer, inverter or hold cell
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB[1-4]xp67)} [[$inst getMaster] getName]]
}
proc is_pass_through {inst} {
  return [string match u_pass_through/* [plain [$inst getName]]]
}
set lane_nets {}
set frontier {}
foreach bterm [$block getBTerms] {
  if {[string match pt_in_* [$bterm getName]]} {
    lappend frontier [$bterm getNet]
  }
}
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  if {$net eq "NULL" || [dict exists $lane_nets $net]} continue
  dict set lane_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || !([is_pass_through $inst] || [is_repeater $inst])} continue
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        lappend frontier [$other getNet]
      }
    }
  }
}

proc in_lane {inst} {
  if {[is_pass_through $inst]} {
    return 1
  }
  if {![is_repeater $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" &&
        ![dict exists $::lane_nets [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# The lane: settings, regions and occupants
set lane_y1 [expr {$core_y0 + $plan_lane_height}]
set covered 0
set lane_top $core_y0
foreach region [$block getRegions] {
  if {![string match lane_* [$region getName]] || [$region getRegionType] ne "EXCLUSIVE"} continue
  foreach box [$region getBoundaries] {
    if {[um [$box yMin]] <= $core_y0 + 1e-6} {
      set covered [expr {$covered + [um [$box xMax]] - [um [$box xMin]]}]
      set lane_top [expr {max($lane_top, [um [$box yMax]])}]
    }
  }
}
verdict lane_regions [expr {$lane_height >= $plan_lane_height && $lane_top >= $lane_y1 - 1e-6 &&
    abs($covered - ($core_x1 - $core_x0)) < 1e-3}] \
  [format "settings %.1f um, exclusive regions %.2f um high over %.1f of %.1f um" \
    $lane_height [expr {$lane_top - $core_y0}] $covered [expr {$core_x1 - $core_x0}]]

set strangers {}
set misplaced {}
set lane_width [expr {$core_x1 - $core_x0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set box [$inst getBBox]
  set name [plain [$inst getName]]
  if {[um [$box yMin]] < $lane_top && ![in_lane $inst]} {
    lappend strangers $name
  }
  if {[string match u_pass_through/entry_stage* $name] &&
      ([um [$box yMax]] > $lane_top || [um [$box xMax]] > $core_x0 + 0.1 * $lane_width)} {
    lappend misplaced $name
  }
  if {[string match u_pass_through/exit_stage* $name] &&
      ([um [$box yMax]] > $lane_top || [um [$box xMin]] < $core_x1 - 0.1 * $lane_width)} {
    lappend misplaced $name
  }
}
verdict lane_clear [expr {![llength $strangers]}] \
  "[llength $strangers] other cells in the lane [lrange $strangers 0 2]"
verdict lane_stages [expr {![llength $misplaced]}] \
  "[llength $misplaced] stage flops away from their end of the lane [lrange $misplaced 0 2]"

# Pin sides. In the revision the exit pins lie on the south edge's eastern
# half, under the exit stage's region or at most plan_exit_reach west of it.
set plan_exit_reach 2.0
set exit_x0 $core_x1
if {[set exit_region [$block findRegion lane_exit]] ne "NULL"} {
  set exit_x0 [um [[lindex [$exit_region getBoundaries] 0] xMin]]
}
proc side_of {x y} {
  set die $::die
  if {$x <= [$die xMin]} {return west}
  if {$x >= [$die xMax]} {return east}
  if {$y <= [$die yMin]} {return south}
  if {$y >= [$die yMax]} {return north}
  return inside
}
set wrong {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name (no pin)"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[level $layer] > [level $plan_top_signal_layer]} {
        lappend high "$name ($layer)"
      }
      set side [side_of [expr {[$box xMin] == [$die xMin] ? [$box xMin] : [$box xMax]}] \
        [expr {[$box yMin] == [$die yMin] ? [$box yMin] : [$box yMax]}]]
      set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[string match pt_in_* $name]} {
        set right [expr {$side eq "west" && $cy >= $core_y0 && $cy <= $lane_top}]
      } elseif {[string match pt_out_* $name] && $revision eq "eco"} {
        set right [expr {$side eq "south" && $cx > $centre && $cx >= $exit_x0 - $plan_exit_reach && $cx <= $core_x1}]
      } elseif {[string match pt_out_* $name]} {
        set right [expr {$side eq "east" && $cy >= $core_y0 && $cy <= $lane_top}]
      } elseif {[string match frame_* $name]} {
        set right [expr {$side eq "west" && $cy > $lane_top}]
      } elseif {[string match result_* $name]} {
        set right [expr {$side eq "north" && $cx > $centre}]
      } elseif {[regexp {^(reg_|scan_|test_mode)} $name]} {
        set right [expr {$side eq "north" && $cx < $centre}]
      } elseif {$name in {clk rst_n}} {
        set right [expr {$side eq "south" && $cx < $centre}]
      } else {
        set right 0
      }
      if {!$right} {
        lappend wrong "$name ($side)"
      }
    }
  }
}
verdict pin_sides [expr {![llength $wrong]}] "[llength $wrong] pins off their side [lrange $wrong 0 2]"

# Exit pins clear of the power grid. A pin on the south edge leaves upward on
# its own layer, so no supply shape on that layer may come nearer than the
# layer's spacing to the pin's column, from the die edge to the lane's top.
if {$revision eq "eco"} {
  set column_top [expr {round($lane_top * $dbu)}]
  set supply_shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMin] >= $column_top || [$box yMax] <= [$die yMin]} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [[$box getTechLayer] getName]
        }
        foreach layer $layers {
          dict lappend supply_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set checked 0
  set crowded {}
  foreach bterm [$block getBTerms] {
    if {![string match pt_out_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        incr checked
        if {![dict exists $supply_shapes $layer_name]} continue
        foreach shape [dict get $supply_shapes $layer_name] {
          lassign $shape x0 y0 x1 y1
          set gap [expr {max($x0 - [$box xMax], [$box xMin] - $x1)}]
          set run [expr {min($y1, $column_top) - max($y0, [$die yMin])}]
          set width [expr {max($x1 - $x0, [$box xMax] - [$box xMin])}]
          if {$gap < [$layer getSpacing $width $run]} {
            lappend crowded [format "%s (%s, %.3f um from %.3f..%.3f)" [$bterm getName] $layer_name \
              [um $gap] [um $x0] [um $x1]]
            break
          }
        }
      }
    }
  }
  set strap_count [expr {[dict exists $supply_shapes $strap_layer] ? [llength [dict get $supply_shapes $strap_layer]] : 0}]
  verdict exit_pin_clearance [expr {$checked > 0 && $strap_count > 0 && ![llength $crowded]}] \
    "$checked exit pins against $strap_count $strap_layer supply shapes in the lane, [llength $crowded] too near [lrange $crowded 0 2]"
}

# Macro row and orientations
set banks {}
set problems {}
set row_x0 $core_x1
set row_x1 $core_x0
foreach macro $macros {
  set name [plain [$macro getName]]
  set box [$macro getBBox]
  if {[regexp {gen_half\[(\d)\]\.gen_bank\[(\d)\]} $name -> half bank]} {
    dict set banks $bank $half $box
    set row_x0 [expr {min($row_x0, [um [$box xMin]])}]
    set row_x1 [expr {max($row_x1, [um [$box xMax]])}]
    set wanted [expr {$half == 0 ? "MY" : "R0"}]
    if {[$macro getOrient] ne $wanted} {
      lappend problems "$name is [$macro getOrient], not $wanted"
    }
    if {[um [$box yMax]] < $core_y1 - 1.0} {
      lappend problems "$name is not on the north edge"
    }
  }
}
if {[dict size $banks] != 4} {
  lappend problems "[dict size $banks] bank channels instead of 4"
}
dict for {bank halves} $banks {
  if {[dict size $halves] != 2} {
    lappend problems "bank $bank has no pair"
    continue
  }
  set channel [expr {[um [[dict get $halves 1] xMin]] - [um [[dict get $halves 0] xMax]]}]
  if {abs($channel - $plan_channel_width) > 1.0} {
    lappend problems [format "bank %d channel %.2f um" $bank $channel]
  }
}
foreach macro $macros {
  set name [plain [$macro getName]]
  set box [$macro getBBox]
  if {[string match u_front_end/* $name]} {
    if {[$macro getOrient] ne "MY" || [um [$box xMax]] > $row_x0} {
      lappend problems "window memory [$macro getOrient] at x [um [$box xMin]]"
    }
  } elseif {[string match u_tracker/* $name]} {
    if {[$macro getOrient] ne "R0" || [um [$box xMin]] < $row_x1} {
      lappend problems "previous-line memory [$macro getOrient] at x [um [$box xMin]]"
    }
  } elseif {![string match u_transpose/* $name]} {
    lappend problems "$name has no place in the plan"
  }
}
verdict macros [expr {![llength $problems]}] \
  "[llength $macros] macros [expr {[llength $problems] ? [lrange $problems 0 2] : {as planned}}]"

# Routing layers
set bottom [level [lindex $signal_layers 0]]
set top [level [lindex $signal_layers 1]]
set clock_top [level [lindex $clock_layers 1]]
set limit [level $plan_top_signal_layer]
verdict routing_layers [expr {$bottom >= 1 && $top == $limit && $clock_top <= $limit && ![llength $high]}] \
  "signals [join $signal_layers -], clocks [join $clock_layers -], [llength $high] pins above $plan_top_signal_layer"

# Scan flops: every flop but the synchronizer stages
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![regexp {/stage_(first|last|reset)_reg$} [plain [$inst getName]]]} {
    lappend plain_flops [plain [$inst getName]]
  }
}
verdict scan_flops [expr {$scan_flops > 0 && ![llength $plain_flops]}] \
  "$scan_flops scan flops, [llength $plain_flops] other flops [lrange $plain_flops 0 2]"

if {$failures} {
  puts "check_floorplan: FAIL ($failures items)"
  exit 1
}
puts "check_floorplan: PASS"
