# Hold repair, shared by the stages that run it

# The hold cells are admitted for this repair alone, and scan_en is freed so
# that the shift paths between neighbouring flops get their repair too. A
# call can stop with endpoints left (RSZ-0064), and a new call from where it
# stopped goes on.
proc repair_hold {margin} {
  global hold_cells repair_passes
  set mode_ports [get_ports scan_en]
  unset_case_analysis $mode_ports
  unset_dont_use $hold_cells
  for {set round 0} {$round < 3 && [sta::worst_slack_cmd min] < 0} {incr round} {
    repair_timing -hold -hold_margin $margin -max_passes $repair_passes
  }
  set_dont_use $hold_cells
  set_case_analysis 0 $mode_ports
}
