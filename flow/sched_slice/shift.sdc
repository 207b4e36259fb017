source /opt/signoff/sdc.tcl

# CORE CLOCK
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SHIFT MODE
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the clock gates' test enables high, so every gated register shifts.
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
set core [at_mean_arrival core_clk]
set outputs [all_outputs]
set_output_delay {*}$core -max [expr {0.30 * $shift_period}] $outputs
set_output_delay {*}$core -min 0 $outputs
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max [expr {0.30 * $shift_period}] $inputs
set_input_delay {*}$core -min 0 $inputs
