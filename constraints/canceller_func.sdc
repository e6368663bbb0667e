# Canceller partition, functional mode

# core_clk
set core_period $::env(CORE_PERIOD) ;# the grade's period, from the flow and the sign-off: 8.695 ns at 115 MHz, 7.692 ns at 130 MHz; each figure below that follows it is derived from it to the picosecond
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [format %.3f [expr {0.03 * $core_period}]] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Functional operation has the reset synchronizers in the path, so the bypass is held off.
set_case_analysis 0 [get_ports test_mode]
# Functional operation never shifts, so every flop takes its functional input. The scan paths
# are timed and repaired in the shift mode, which the flow carries beside this one.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# The top's route between its register slices and these pins takes 65% of the period on either
# side, so every input arrives 65% of the period after the clock and every output must be out as
# long before the next edge: 5.652 ns at 115 MHz, 5.000 ns at 130 MHz.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [delete_from_list [all_inputs] [get_ports {core_clk test_mode}]]
set_input_delay {*}$outside -max [format %.3f [expr {0.65 * $core_period}]] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [format %.3f [expr {0.65 * $core_period}]] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
