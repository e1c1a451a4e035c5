# Power grid: M1/M2 rails, M5 straps, M8/M9 mesh
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The M8 mesh starts above the pass-through lane, so that its via stacks leave
# the lane's M6 tracks to the bus. Cells in the lane draw through the M5 straps.
set lane [lindex [[$block findRegion lane_repeaters] getBoundaries] 0]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set mesh_offset [expr {double([$lane yMax]) / $dbu - $core_y0 + $mesh_spacing}]

# Core grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# The kit's deck wants wider cut spacing on V6 and V8 than pdngen's arrays give
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: the core straps cross their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers [list M4 $strap_layer]

pdngen

write_db $build_dir/pdn.odb
