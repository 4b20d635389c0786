# shift clocks, 25 MHz on both
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# shift mode holds scan enable high, so every flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test mode bypasses the reset synchronizers and keeps the memories disabled
set_case_analysis 1 [get_ports scan_mode]

# port loads and drivers
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival clk_ring]

# scan chains, half the shift period for the tester at each end
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 20.0 $core_chain_in
set_input_delay {*}$core_outside -min 0.0 $core_chain_in
set_output_delay {*}$core_outside -max 20.0 $core_chain_out
set_output_delay {*}$core_outside -min 0.0 $core_chain_out
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# functional ports keep their function budgets against the shift clocks
set channel_in [get_ports {ch_valid ch_sof ch_sub[*] ch_data[*]}]
set_input_delay {*}$core_outside -max 4.64 $channel_in
set_input_delay {*}$core_outside -min 0.0 $channel_in
set switch_out [get_ports {sw_valid sw_sof sw_sub[*] sw_data[*]}]
set_output_delay {*}$core_outside -max 3.2 $switch_out
set_output_delay {*}$core_outside -min 0.0 $switch_out
set ring_in [get_ports {ring_in ring_update ring_capture}]
set_input_delay {*}$ring_outside -max 20.0 $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set ring_out [get_ports {ring_out sts_lock sts_alarm}]
set_output_delay {*}$ring_outside -max 20.0 $ring_out
set_output_delay {*}$ring_outside -min 0.0 $ring_out

# resets
# in test mode the raw resets reach every flop through the synchronizer bypass, so each carries a bound of
# one core period in place of a clocked budget
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
# the tester holds the resets inactive while it shifts, so no hold requirement applies at the port
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# crossings between the core and the ring
# the chains never mix the two clocks and the tester runs them apart, so the functional paths between them
# are bounded to one core period as in function
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
# hold has no meaning between clocks that the tester runs apart
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
