source flow/lib/database.tcl
source flow/lib/layout.tcl
source flow/lib/clock_tree.tcl
source flow/$level/clock.tcl

# SETUP
open_stage 3_place
read_constraints func
set_cell_restrictions
foreach cell $hold_cells {
    unset_dont_use [get_lib_cells */$cell]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers. Their clock pins leave the net now and join the register tree's nearest leaf after.
set late_pins [detach_clock_pins $clock_late_macros]

# CLOCK TREE
# The platform estimates clock wires at the M2 resistance. The tree is routed on the upper layers.
set_wire_rc -clock -layer $clock_wire_layer
# Level balancing keeps the registers behind clock gates near the free ones: without it the
# slice's gated branches arrived up to 300 ps apart from the rest.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -balance_levels \
    -repair_clock_nets
move_leaf_drivers $clock_buffers $clock_leaf_distance
if {$clock_move_tree} {
    move_tree_drivers $clock_buffers $clock_leaf_distance 4
}
attach_clock_pins $late_pins $clock_buffers

# PROPAGATED CLOCKS
# The port budgets follow the tree once it is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement
if {$clock_trim_chain} {
    if {[trim_delay_chain [lindex $clock_ports 0] slow]} {
        estimate_parasitics -placement
    }
}
report_stage 4_cts_tree
report_clock_tree 4_cts_tree

# REPAIR
# Hold is repaired with the test ports free, so that the scan paths are repaired too.
repair_design -slew_margin $repair_slew_margin {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
unset_case_analysis [get_ports $test_ports]
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
global_connect
detailed_placement
estimate_parasitics -placement
report_stage 4_cts
report_clock_tree 4_cts

# CHECKS
check_constraints
check_legal_placement
check_supplies
finish_checks 4_cts

save_stage 4_cts
