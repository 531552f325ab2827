set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# front-end port, west
set fe_inputs [get_ports {fe_sample[*] fe_valid fe_sof}]
set fe_outputs [get_ports {fe_tent_symbol[*] fe_tent_phase[*] fe_tent_valid fe_tent_first fe_tent_frame[*]}]
set_input_delay {*}$core_clock -max 4.71 $fe_inputs
set_input_delay {*}$core_clock -min 0.0 $fe_inputs
set_output_delay {*}$core_clock -max 4.71 $fe_outputs
set_output_delay {*}$core_clock -min 0.0 $fe_outputs

# stream port, east
set_input_delay {*}$core_clock -max 3.26 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 3.26 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# configuration ring, north
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_clock -max 14.3 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 14.3 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# test port, south
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max 2.0 [concat $core_scan_in $test_controls]
set_input_delay {*}$core_clock -min 0.0 [concat $core_scan_in $test_controls]
set_input_delay {*}$ring_clock -max 2.0 -add_delay $test_controls
set_input_delay {*}$ring_clock -min 0.0 -add_delay $test_controls
set_input_delay {*}$ring_clock -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max 2.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_output_delay {*}$ring_clock -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]
