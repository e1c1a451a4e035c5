# Share of SLVT cells among the standard cells, taps and fill left out
set limit 32.0

read_db $::env(DATABASE)

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  puts "check_slvt: FAIL (no standard cells in $::env(DATABASE))"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "%d of %d cells are SLVT: %.1f%% (at most %.0f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
  puts "check_slvt: FAIL"
  exit 1
}
puts "check_slvt: PASS"
