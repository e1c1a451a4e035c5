# Starting utilization of the floorplan: cells and macros over the core, taps left out
#
# The plan sizes the core for 52%. The floorplan rounds the core up to whole rows
# and sites, which lowers the figure by about 0.1 point on this outline, and once
# the outline is frozen the netlist may still move by a few hundred um2 (half a
# point is 2% of the cell area). A tolerance of half a point covers both and still
# fails a core sized for 51 or 53%.
set target 52.0
set tolerance 0.5

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]

puts [format "cells %.1f um2, macros %.1f um2, core %.1f um2: starting utilization %.2f%% (plan %.1f%% within %.1f)" \
  $cells $macros $core_area $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts "check_utilization: FAIL"
  exit 1
}
puts "check_utilization: PASS"
