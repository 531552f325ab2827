# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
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

# resets
set reset_inputs [get_ports {rst_n ring_rst_n}]
# Both resets assert asynchronously and have no clock at the pins, so they are bounded as asynchronous inputs: to the
# synchroniser flops in functional mode, and through the scan_mode bypass to every flop otherwise.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
# release is synchronised in each domain, so the pins carry no hold check
set_false_path -hold -from $reset_inputs

# clock-domain crossings
set into_core [get_cells {u_cfg_sync.u_sync_pull_acknowledge.stage1* u_cfg_sync.u_sync_push_acknowledge.stage1*
  u_cfg_sync.cfg_control* u_cfg_sync.cfg_scale*}]
set into_ring [get_cells {u_cfg_sync.u_sync_pull_request.stage1* u_cfg_sync.u_sync_push_request.stage1*
  u_cfg_sync.status_*}]
# Settings and status cross only in cfg_sync, by four-phase handshakes: requests and acknowledges enter two-flop
# synchronisers, and the held data is stable while a request is open. These paths get one core clock period with
# clock latency ignored, in place of a timing between the unrelated clocks.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $into_core
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to $into_ring
# the synchronisers and the handshake order take care of hold across the crossing
set_false_path -hold -from [get_clocks ring_clk] -to $into_core
set_false_path -hold -from [get_clocks clk] -to $into_ring
