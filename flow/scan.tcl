# Scan flop replacement on the synthesized netlist
source [file join [file dirname [info script]] open.tcl]

# Netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $build_dir/synth.v
link_design $::env(TOP)

set db [ord::get_db]
set block [ord::get_db_block]

# Synthesis keeps one module per instance, named after the instance path
# (csm_synchronizer$csm.u_register_bank.u_request_synchronizer), and the flat
# database has lost module types, so the synchronizers are found from the netlist.
set file [open $build_dir/synth.v]
set netlist [read $file]
close $file
set synchronizers {}
foreach module $scan_exempt_modules {
  foreach {match path} [regexp -all -inline -line "^module \\\\?${module}\\\$$::env(TOP)\\.(\\S+)" $netlist] {
    lappend synchronizers $path
  }
}
if {![llength $synchronizers]} {
  error "no instance of $scan_exempt_modules found in the netlist"
}

# Swap every other flop for its scan twin. SI takes the flop's own output until
# the chains are stitched, which keeps the net local and the pin driven.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
set kept 0
foreach inst $flops {
  set name [$inst getName]
  set parent [string map {/ . \\ {}} [file dirname [string map {\\ {}} $name]]]
  if {$parent in $synchronizers} {
    incr kept
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept synchronizer stages kept"

write_db $build_dir/scan.odb
