source flow/lib/database.tcl
source flow/lib/clock_tree.tcl
source flow/$level/clock.tcl

# SETUP
open_stage 4_cts
# MIRRORING
# optimize_mirroring flips cells where that shortens their nets. Run in the clock-tree stage's own
# session, after its repairs, it did not repeat: two runs from one placement, whose DEFs before it
# were equal, flipped one register differently (top, u_sequencer/g_root[30].high_word[6]), and the
# layouts parted from there. From a database read afresh it gave one result in every run, so it
# runs here, first in this stage's session.
optimize_mirroring
set ::clock_tree_built 1
read_constraints func
set_cell_restrictions
foreach cell $hold_cells {
    unset_dont_use [get_lib_cells */$cell]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# GLOBAL ROUTE
# Overflow stops the stage, so detailed routing only starts from a clean global route.
pin_access
global_route -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route_before_repair

# REPAIR ON GLOBAL-ROUTE PARASITICS
repair_design -slew_margin $repair_slew_margin {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
unset_case_analysis [get_ports $test_ports]
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_global_route_incremental.rpt
global_connect
estimate_parasitics -global_routing

# At the top, the wires routed again after the hold buffers went in moved its scan paths' clock
# arrivals by up to 30 ps, so hold is repaired a second time on the new routes.
if {[info exists hold_second_pass] && $hold_second_pass} {
    unset_case_analysis [get_ports $test_ports]
    repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
    set_case_analysis 0 [get_ports $test_ports]
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_global_route_incremental.rpt
    global_connect
    estimate_parasitics -global_routing
}
save_stage 5_global_route
report_stage 5_global_route
report_clock_tree 5_global_route
check_legal_placement
check_supplies
finish_checks 5_global_route
