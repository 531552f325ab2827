set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# tester budget
# In shift every port is held to a quarter of the 40 ns period against its clock. The functional budgets do not
# apply here.
set tester_budget 10.0
set core_inputs [get_ports {fe_sample[*] fe_valid fe_sof m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {fe_tent_symbol[*] fe_tent_phase[*] fe_tent_valid fe_tent_first fe_tent_frame[*]
  m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6]}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame scan_in[7]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[7]}]
set_input_delay {*}$core_clock -max $tester_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $tester_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$ring_clock -max $tester_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max $tester_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs
