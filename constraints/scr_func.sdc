# core clock
create_clock -name clk -period 7.14 [get_ports clk]
set_clock_uncertainty -setup 0.2142 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring clock
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls, left free by the flow so that shift paths get hold repair
if {![info exists ::scan_control_free]} {
  # function runs with scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # function runs with test mode off, so the reset synchronizers and the memories are in use
  set_case_analysis 0 [get_ports scan_mode]
}

# port loads and drivers
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival clk_ring]

# channelizer input
set channel_in [get_ports {ch_valid ch_sof ch_sub[*] ch_data[*]}]
set_input_delay {*}$core_outside -max 4.64 $channel_in
set_input_delay {*}$core_outside -min 0.0 $channel_in

# switch output
set switch_out [get_ports {sw_valid sw_sof sw_sub[*] sw_data[*]}]
set_output_delay {*}$core_outside -max 3.2 $switch_out
set_output_delay {*}$core_outside -min 0.0 $switch_out

# control ring and status
set ring_in [get_ports {ring_in ring_update ring_capture}]
set_input_delay {*}$ring_outside -max 25.0 $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set ring_out [get_ports {ring_out sts_lock sts_alarm}]
set_output_delay {*}$ring_outside -max 25.0 $ring_out
set_output_delay {*}$ring_outside -min 0.0 $ring_out

# scan chains, half the chain clock's period for the tester at each end
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.57 $core_chain_in
set_input_delay {*}$core_outside -min 0.0 $core_chain_in
set_output_delay {*}$core_outside -max 3.57 $core_chain_out
set_output_delay {*}$core_outside -min 0.0 $core_chain_out
set_input_delay {*}$ring_outside -max 25.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 25.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# free test controls settle before the tester pulses a clock
if {[info exists ::scan_control_free]} {
  set_input_delay {*}$core_outside 0.0 [get_ports {scan_en scan_mode}]
}

# resets
# both resets assert asynchronously and are released through a two-flop synchronizer in their own domain, and
# the other domain catches each in a flop that it resolves through two stages, so they carry a bound of one
# core period in place of a clocked budget
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
# reset release is resynchronized, so no hold requirement applies at the port
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# crossings between the core and the ring
# clk and clk_ring are asynchronous and every path between them ends in a synchronizer or in a register
# that loads held data on a synchronized flag, so each direction is bounded to one core period
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
# hold has no meaning between asynchronous clocks, the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
