# Session setup for the stages from the clock tree on, with the slow corner
# for setup and the fast one for hold
set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set build_dir $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)

source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {LVT SLVT} {
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${tag}_nldm_2*.lib]] {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_2*.lib]
  # The macros have one typical view, derated in the SDC
  foreach library [lsort [glob $lib_dir/fakeram_*.lib]] {
    read_liberty -corner $corner $library
  }
}
