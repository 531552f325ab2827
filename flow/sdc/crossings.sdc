# resets
set reset_inputs [get_ports {rst_n ring_rst_n}]
# Both resets assert asynchronously and have no clock at the pins, so they are bounded as asynchronous inputs: to the
# synchroniser flops in functional mode, and through the scan_mode bypass to every flop otherwise.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
# release is synchronised in each domain, so the pins carry no hold check
set_false_path -hold -from $reset_inputs

# clock-domain crossings
set into_core [get_cells {u_cfg_sync.u_sync_pull_acknowledge.stage1* u_cfg_sync.u_sync_push_acknowledge.stage1*
  u_cfg_sync.cfg_control* u_cfg_sync.cfg_scale* u_cfg_sync.u_sync_mbist_request.stage1* u_mbist_ctl.engine_check*}]
set into_ring [get_cells {u_cfg_sync.u_sync_pull_request.stage1* u_cfg_sync.u_sync_push_request.stage1*
  u_cfg_sync.u_sync_mbist_acknowledge.stage1* u_cfg_sync.status_*}]
# Settings, status and the memory test's start cross by four-phase handshakes of cfg_sync: requests and acknowledges
# enter two-flop synchronisers, and the held data is stable while a request is open. The test's check bits are held
# in the ring node while its start request is open and taken by mbist_ctl when the synchronised request shows it. These paths get one core clock period with
# clock latency ignored, in place of a timing between the unrelated clocks.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $into_core
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to $into_ring
# the synchronisers and the handshake order take care of hold across the crossing
set_false_path -hold -from [get_clocks ring_clk] -to $into_core
set_false_path -hold -from [get_clocks clk] -to $into_ring
