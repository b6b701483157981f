# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# SAMPLE STREAM
set sample_inputs [get_ports {in_valid in_sop in_data[*]}]
set_input_delay {*}$core_clock -max $core_input_ns $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max $core_output_ns [get_ports in_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports in_ready]

# SOFT-BIT STREAM
set soft_bit_outputs [get_ports {out_valid out_sop out_last out_mod out_tag[*] out_data[*]}]
set_input_delay {*}$core_clock -max $core_input_ns [get_ports out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_clock -max $core_output_ns $soft_bit_outputs
set_output_delay {*}$core_clock -min 0.0 $soft_bit_outputs

# STATUS
set status_outputs [get_ports {stat_busy stat_error}]
set_output_delay {*}$core_clock -max $core_output_ns $status_outputs
set_output_delay {*}$core_clock -min 0.0 $status_outputs

# RING
set ring_inputs [get_ports {ring_in_data ring_in_frame}]
set ring_outputs [get_ports {ring_out_data ring_out_frame}]
set_input_delay {*}$ring_clock -max $ring_port_ns $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_port_ns $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# SCAN
# Chains 0 to 6 hold clk flops and chain 7 the ring_clk flops
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_input_ns $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_output_ns $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max $ring_scan_ns [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max $ring_scan_ns [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]
# scan_en also reaches the ring_clk flops, where the clk to ring_clk bound times it
set_input_delay {*}$core_clock -max $core_input_ns [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# RESETS
# Each reset is sampled by a synchronizer in every domain that it reaches, or
# asserts asynchronously there and is released through one, so its paths are
# bounded by the period of the receiving clock and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n clears the ring node, and the core samples the node's reset
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports ring_rst_n]
# The ring samples rst_n to refuse pinv writes while the core is in reset
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a toggle synchronizer
# or held data qualified by one, so a path needs only to arrive within one
# period of the receiving clock and has no hold check.
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Core side of the same crossings
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
