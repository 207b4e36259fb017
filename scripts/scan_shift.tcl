source flow/lib/database.tcl
source flow/lib/scan_stitch.tcl

set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir/reports

# PLACED DATABASE
open_stage 3_place
read_constraints func
estimate_parasitics -placement
set violations_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# CHAINS
stitch_scan_chains $scan_chains $scan_dir/reports/scan_chains.txt

estimate_parasitics -placement
set violations_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "slew and capacitance violations: $violations_before before stitching, $violations_after after"

# STITCHED DATABASE AND NETLIST
write_db $scan_dir/4_scan.odb.part
file rename -force $scan_dir/4_scan.odb.part $scan_dir/4_scan.odb
write_verilog $scan_dir/4_scan.v.part
file rename -force $scan_dir/4_scan.v.part $scan_dir/4_scan.v
