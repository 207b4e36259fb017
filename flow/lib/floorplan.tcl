source flow/lib/database.tcl
source flow/lib/layout.tcl
source flow/lib/scan.tcl

# NETLIST
open_netlist
swap_scan_flops $scan_enable_port

# LEVEL FLOORPLAN
source flow/$level/floorplan.tcl
global_connect

# CHECKS
read_constraints func
check_macros
check_pins
report_stage 2_floorplan
finish_checks 2_floorplan

save_stage 2_floorplan
