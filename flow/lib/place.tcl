source flow/lib/database.tcl
source flow/lib/scan_stitch.tcl

# SETUP
open_stage 2_floorplan
read_constraints func
set_cell_restrictions
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -skip_io -density $place_density \
    -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage 3_place_global

# The low-density strips beside the SRAM pins only steer global placement. The legalizer and
# check_placement take any blockage as a gap in the rows, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
# Stitched by location now that the flops are placed, so that repair sees the chains' loads.
stitch_scan_chains $scan_chains $build_dir/reports/scan_chains.txt
global_connect
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Functional mode holds the test ports by case analysis, and repair_design leaves constant nets
# alone. They are released for this step, so that the scan enable gets its fanout tree, and then
# held again as func.sdc holds them.
unset_case_analysis [get_ports $test_ports]
repair_design
set_case_analysis 0 [get_ports $test_ports]
global_connect
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_stage 3_place

# CHECKS
check_constraints
check_macros
check_pins
check_legal_placement
check_supplies
finish_checks 3_place

save_stage 3_place
