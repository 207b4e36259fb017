source /opt/signoff/sdc.tcl

# CLOCKS
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# SHIFT MODE
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and holds the clock gates' test enables high.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram Liberty is a typical view only, so its cells get 10 % instead of 5 %.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT BUDGETS
# The tester's scan ports take 30 % of the shift period, and every other port gets the same.
# The AHB ports and chain 39 belong to hclk, every other port to core_clk.
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival hclk]
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[39]}]
set_input_delay {*}$ahb -max [expr {0.30 * $shift_period}] $ahb_in
set_input_delay {*}$ahb -min 0 $ahb_in
set ahb_out [get_ports {hrdata[*] hreadyout hresp scan_out[39]}]
set_output_delay {*}$ahb -max [expr {0.30 * $shift_period}] $ahb_out
set_output_delay {*}$ahb -min 0 $ahb_out
set core_in [get_ports {issue*_ready enable*_valid enable*_vector[*] esync_in_valid esync_in_edge[*] \
    esync_out_ready scan_en test_mode}]
set core_out [get_ports {issue*_valid issue*_lane_valid[*] issue*_desc[*] issue*_last enable*_ready \
    esync_out_valid esync_out_edge[*] esync_in_ready}]
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.30 * $shift_period}] $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max [expr {0.30 * $shift_period}] $core_out
set_output_delay {*}$core -min 0 $core_out

# ASYNCHRONOUS RESETS
# Test mode routes core_rst_n and hresetn past their synchronizers to the first register of each
# reset pipeline. They stay asynchronous to both clocks, so they keep the functional bound of one
# core period and no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift. Chains never cross between them, and the functional
# crossings keep the bound and the missing hold check of functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
