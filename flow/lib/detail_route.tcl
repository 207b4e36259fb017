source flow/lib/database.tcl
source flow/$level/clock.tcl

# DETAILED ROUTE
# Route threads are pinned, so that a run repeats exactly.
open_stage 5_global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1
save_stage 5_route
