# Slew swaps, fill, final database, DEF and netlist of the revision, and its
# extracted timing at both corners
source [file join [file dirname [info script]] open.tcl]
read_db $eco_dir/route.odb
check_wires

# Drivers that eco/electrical.tcl listed for their SLVT twins: same footprint
# and pins, so no cell moves and no wire changes
set block [ord::get_db_block]
set stream [open $eco_dir/slew_swaps.txt]
set swapped 0
while {[gets $stream line] >= 0} {
  lassign $line name twin
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "slew_swaps.txt: no instance $name or master $twin"
  }
  $inst swapMaster $master
  incr swapped
}
close $stream
puts "ECO electrical: $swapped drivers swapped to their SLVT twins"

set flavour_fill_cells {}
foreach flavour {L SL R} {
  foreach cell $fill_cells {
    lappend flavour_fill_cells [regsub {_L$} $cell _$flavour]
  }
}
filler_placement $flavour_fill_cells
global_connect
check_placement -verbose
check_supplies

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

set ::clock_tree_built 1
read_constraints $eco_sdc $eco_dir/final_check_setup.txt
set_layer_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/final.spef
}
report_timing_to $eco_dir/final_timing.txt
tee -quiet -append -file $eco_dir/final_timing.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
