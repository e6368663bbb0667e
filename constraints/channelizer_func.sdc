# Channelizer top level, functional mode

# Clocks
set core_period $::env(CORE_PERIOD) ;# core_clk's period in the grade, from the flow and the sign-off: 8.695 ns at 115 MHz, 7.692 ns at 130 MHz; each figure below that follows it is derived from it to the picosecond, while dc_clk and rg_clk are the same in every grade
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name dc_clk -period 19.531 [get_ports dc_clk]
create_clock -name rg_clk -period 40.0 [get_ports rg_clk]
set_clock_uncertainty -setup [format %.3f [expr {0.03 * $core_period}]] [get_clocks core_clk]
set_clock_uncertainty -setup 0.586 [get_clocks dc_clk]
set_clock_uncertainty -setup 1.2 [get_clocks rg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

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

source /opt/signoff/sdc.tcl

# Down-converter interface, 40% of dc_clk
set outside [at_mean_arrival dc_clk]
set dc_inputs [get_ports {dc_rst_n dc_valid dc_i[*] dc_q[*]}]
set_input_delay {*}$outside -max 7.813 $dc_inputs
set_input_delay {*}$outside -min 0.0 $dc_inputs

# Demodulator interface, 4.3 ns each way on core_clk
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.3 [get_ports dm_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dm_ready]
set dm_outputs [get_ports {dm_valid dm_data[*] dm_tag[*]}]
set_output_delay {*}$outside -max 4.3 $dm_outputs
set_output_delay {*}$outside -min 0.0 $dm_outputs

# Core reset and test ports, 40% of core_clk
set core_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max [format %.3f [expr {0.4 * $core_period}]] $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max [format %.3f [expr {0.4 * $core_period}]] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Register port, 45% of rg_clk
set outside [at_mean_arrival rg_clk]
set rg_inputs [get_ports {rg_rst_n rg_req rg_write rg_addr[*] rg_wdata[*]}]
set_input_delay {*}$outside -max 18.0 $rg_inputs
set_input_delay {*}$outside -min 0.0 $rg_inputs
set rg_outputs [get_ports {rg_ack rg_rdata[*]}]
set_output_delay {*}$outside -max 18.0 $rg_outputs
set_output_delay {*}$outside -min 0.0 $rg_outputs

# Crossings between the asynchronous clocks
# The dc FIFO's Gray pointers, drop toggle and reset cross through two-flop synchronizers, and its
# words are read only after the write pointer has passed them. One core period bounds each crossing,
# so the pointer never overtakes the data it stands for.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks dc_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dc_clk]
# Hold between asynchronous clocks has no meaning; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks dc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dc_clk]
# The register bridge hands request and acknowledge over by synchronized handshakes, and holds the
# address and data steady while they cross. One core period bounds each crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rg_clk]
# Hold between asynchronous clocks has no meaning; the handshake synchronizers take the metastability.
set_false_path -hold -from [get_clocks rg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rg_clk]

# Scan inputs in function
# A chain that lies in the dc_clk or rg_clk domain still shows a path from its scan input,
# timed against core_clk from the mean clock arrival, into that domain, although scan_en keeps
# the scan input from being taken. The path is bounded by one core period counted with both
# clock latencies, since the port's delay already counts from the launching latency.
set_max_delay $core_period -from [get_ports {scan_in[*]}] -to [get_clocks {dc_clk rg_clk}]
