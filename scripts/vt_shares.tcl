# Standard cells of a database by threshold-voltage flavour (taps, endcaps
# and fill left out, as scripts/check_slvt.tcl counts them)
read_db $::env(DATABASE)
set counts {L 0 SL 0 R 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    error "vt_shares: [$master getName] has no flavour suffix"
  }
  dict incr counts $flavour
}
if {!$cells} {
  error "vt_shares: no standard cells in $::env(DATABASE)"
}
set line "$cells standard cells:"
foreach {flavour name} {L LVT SL SLVT R RVT} {
  append line [format " %s %d (%.1f%%)" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
puts "VT shares: $line"
