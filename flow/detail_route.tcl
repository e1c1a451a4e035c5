# Detailed route
source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/global_route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set_thread_count $::env(DETAIL_ROUTE_THREADS)
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1

write_db $build_dir/route.odb
