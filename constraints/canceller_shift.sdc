# Canceller partition, scan shift

# Tester clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift mode: every flop takes its scan input and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds the reset inactive for the whole shift.
set_case_analysis 1 [get_ports rst_n]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# The same split as in function: the top's route takes 65% of the period on either side,
# 0.65 x 50 = 32.5 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en test_mode rst_n}]]
set_input_delay {*}$outside -max 32.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 32.5 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
