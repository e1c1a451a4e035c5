# Session setup for the OpenROAD stages
set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set build_dir $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)

# Slow-corner libraries; the RVT sequential library only serves the clock gate
source $platform_dir/liberty_suppressions.tcl
foreach tag {LVT SLVT} {
  foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${tag}_SS_nldm_2*.lib]] {
    read_liberty $library
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib]
foreach library [lsort [glob $lib_dir/fakeram_*.lib]] {
  read_liberty $library
}
