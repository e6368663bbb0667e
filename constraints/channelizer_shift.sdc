# Channelizer top level, scan shift

# Tester clock: all three clock ports at 20 MHz in phase, timed as one clock
create_clock -name scan_clk -period 50.0 [get_ports {core_clk dc_clk rg_clk}]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift mode: every flop takes its scan input and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset inactive for the whole shift.
set_case_analysis 1 [get_ports {core_rst_n dc_rst_n rg_rst_n}]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, 40% of the tester clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [delete_from_list [all_inputs] [get_ports {core_clk dc_clk rg_clk scan_en test_mode core_rst_n dc_rst_n rg_rst_n}]]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
