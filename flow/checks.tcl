# Stop conditions shared by the placement stages

# Any warning while the constraints are read means one matched nothing
proc read_constraints {sdc report} {
  tee -quiet -variable messages [list read_sdc $sdc]
  if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages message]} {
    error "constraints do not apply cleanly: $message"
  }
  check_setup -verbose > $report
  if {[file size $report]} {
    error "check_setup is not clean, see $report"
  }
}

# Macros must sit inside the core on the grid, fixed, clear of each other and
# of the rows
proc overlap {box other} {
  set x [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
  set y [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
  return [expr {$x > 0 && $y > 0}]
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other ne $inst && [overlap $box [$other getBBox]]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    foreach row [$block getRows] {
      if {[overlap $box [$row getBBox]]} {
        error "macro $name stands on row [$row getName]"
      }
    }
  }
}

# Every supply pin must be on its net, and each net must hold together
proc check_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Every signal and clock net with two terminals or more has a wire: the
# detailed router skips a net without guides and says nothing
proc check_wires {} {
  set unwired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  if {[llength $unwired]} {
    error "[llength $unwired] nets without a wire: [lrange $unwired 0 19]"
  }
}
