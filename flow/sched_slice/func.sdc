source /opt/signoff/sdc.tcl

# CORE CLOCK
# The period comes from the flow: 1250 ps for trial placement and the 800 MHz revision, 1300 ps
# for the frozen revision. Read alone, the file gives the design's target of 1250 ps.
set core_period 1250
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FUNCTIONAL MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the clock gates' test enables are low.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICAL
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram Liberty is a typical view only, so its cells get 10 % instead of 5 %.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

set core [at_mean_arrival core_clk]

# NORTH EDGE, PROCESSOR QUADRANT
# The top's issue and enable pins stand right above the slice's, so the slice takes the top's budgets.
set issue_out [get_ports {issue_valid issue_lane_valid[*] issue_desc[*] issue_last enable_ready}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $issue_out
set_output_delay {*}$core -min 0 $issue_out
set enable_in [get_ports {enable_valid enable_vector[*] issue_ready}]
set_input_delay {*}$core -max [expr {0.448 * $core_period}] $enable_in
set_input_delay {*}$core -min 0 $enable_in

# EAST EDGE, TOP REGISTERS
# Every east port runs between a slice register and a top register: the router register for
# act_out and act_in, edge control for edge_*, busy, draining, pick and pending, the register
# block for cfg_*, and the reset pipeline for rst_n. From slice 0 that is up to about 450 um
# of repeated wire across slice 1 to the top's region, so the top takes 60 % of the period and
# the slice keeps 40 % for its clock-to-output or its input register's setup, and a short path
# to the pin. act_in enters the slice's act_in register directly, and the other inputs are
# registered on entry too.
set top_out [get_ports {act_out_valid[*] act_out_slice[*] act_out_group[*] edge_ready busy draining \
    pick pending cfg_done cfg_rdata[*]}]
set_output_delay {*}$core -max [expr {0.60 * $core_period}] $top_out
set_output_delay {*}$core -min 0 $top_out
set top_in [get_ports {act_in_valid[*] act_in_group[*] edge_start edge_root[*] edge_polarity \
    edge_close cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rst_n}]
set_input_delay {*}$core -max [expr {0.60 * $core_period}] $top_in
set_input_delay {*}$core -min 0 $top_in

# EAST EDGE, SLICE NUMBER
# slice_id is tied to a constant at the top and never switches, so it gets a nominal 1% of the period.
# It is not registered, and its compare with the child records lies on the SRAM read path.
set_input_delay {*}$core -max [expr {0.01 * $core_period}] [get_ports {slice_id[*]}]
set_input_delay {*}$core -min 0 [get_ports {slice_id[*]}]

# EAST EDGE, SCAN
# The chains pass through the top to its south pins, over the same distance as the ports above.
# scan_en and test_mode are held by case analysis here and carry the budget only for completeness.
set scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$core -max [expr {0.60 * $core_period}] $scan_out
set_output_delay {*}$core -min 0 $scan_out
set scan_in [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.60 * $core_period}] $scan_in
set_input_delay {*}$core -min 0 $scan_in
