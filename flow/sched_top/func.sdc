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

# AHB CLOCK
set hclk_period 2500
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# FUNCTIONAL MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers are in use and the clock gates' test enables are low.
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
set ahb [at_mean_arrival hclk]

# NORTH, PROCESSOR ARRAY
set issue_out [get_ports {issue*_valid issue*_lane_valid[*] issue*_desc[*] issue*_last enable*_ready}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $issue_out
set_output_delay {*}$core -min 0 $issue_out
set enable_in [get_ports {enable*_valid enable*_vector[*] issue*_ready}]
set_input_delay {*}$core -max [expr {0.448 * $core_period}] $enable_in
set_input_delay {*}$core -min 0 $enable_in

# SOUTH, LINK BLOCK
set esync_out [get_ports {esync_out_valid esync_out_edge[*] esync_in_ready}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $esync_out
set_output_delay {*}$core -min 0 $esync_out
set esync_in [get_ports {esync_in_valid esync_in_edge[*] esync_out_ready}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $esync_in
set_input_delay {*}$core -min 0 $esync_in

# SOUTH, AHB-LITE
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$ahb -max 1000 $ahb_in
set_input_delay {*}$ahb -min 0 $ahb_in
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$ahb -max 1000 $ahb_out
set_output_delay {*}$ahb -min 0 $ahb_out

# SOUTH, TEST
# Functional mode holds scan_en and test_mode by case analysis. The scan ports carry the
# default half-period budget, chain 39 on hclk and every other chain on core_clk.
set core_chain_in {scan_en test_mode}
set core_chain_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_chain_in "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports $core_chain_in]
set_input_delay {*}$core -min 0 [get_ports $core_chain_in]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports $core_chain_out]
set_output_delay {*}$core -min 0 [get_ports $core_chain_out]
set_input_delay {*}$ahb -max [expr {0.50 * $hclk_period}] [get_ports {scan_in[39]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$ahb -max [expr {0.50 * $hclk_period}] [get_ports {scan_out[39]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[39]}]

# ASYNCHRONOUS RESETS
# core_rst_n and hresetn only reach the asynchronous clears of their reset synchronizers, which
# take them at any time. Each is bounded to one core period so that it reaches both flops of its
# synchronizer in the same cycle, and has no hold check because it is asynchronous to every clock.
# A synchronizer's output is taken by one register of its own clock (rst_tree1, hclk_rst_tree) and
# by the other clock's two-flop synchronizer, so every other register sees a reset through a path
# timed to its own clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# CLOCK CROSSINGS
# core_clk and hclk are asynchronous. Every path between them goes through the bridge's toggle
# synchronizers or its request registers, which hold still while a request is outstanding.
# Each path is bounded to one core period, so the held data settles before the synchronized
# toggle arrives, and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
