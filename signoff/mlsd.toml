include = ["signoff/mlsd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[[goal]]
figure = "period_ns"           # the 160 MHz grade; the locked 138 MHz limit binds as well
max = 6.25

[[goal]]
figure = "power_mw"            # release 1.4: release 1.3's 47.73 mW less the clock network's 10%, rounded down
max = 46.5

[[goal]]
figure = "cell_area_um2"       # release 1.5: release 1.4's cells and the self-test, 52.30% of the core with the memories
max = 1190000

[files]
synth = "build/flow/synth/mlsd.v"
def = "build/flow/final/mlsd.def"
gds = "build/flow/final/mlsd.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.pull_request", "u_cfg_sync.pull_acknowledge", "u_cfg_sync.push_request", "u_cfg_sync.push_acknowledge"]
reason = "four-phase handshake requests and acknowledges of the settings pull and the status push, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.hold_control", "u_cfg_sync.hold_scale", "u_cfg_sync.hold_blocks", "u_cfg_sync.hold_dropped", "u_cfg_sync.hold_alone", "u_cfg_sync.hold_long", "u_cfg_sync.hold_fifo_drops"]
reason = "held settings and counts, captured only while the synchronised request or acknowledge shows them stable"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.hold_quality_frame", "u_cfg_sync.hold_signal0", "u_cfg_sync.hold_signal1", "u_cfg_sync.hold_noise0", "u_cfg_sync.hold_noise1"]
to = ["u_cfg_sync.status_quality_frame", "u_cfg_sync.status_signal0", "u_cfg_sync.status_signal1", "u_cfg_sync.status_noise0", "u_cfg_sync.status_noise1"]
reason = "antenna quality copies, held beside the counts and captured into the status snapshot by the same push"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.mbist_request", "u_cfg_sync.mbist_acknowledge"]
reason = "four-phase handshake request and acknowledge of the memory self-test's start, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.mbist_check"]
to = ["u_mbist_ctl.engine_check"]
reason = "compare-check bits, held while a start request is open and taken by mbist_ctl when the synchronised request shows them"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.hold_mbist_state", "u_cfg_sync.hold_mbist_signature"]
to = ["u_cfg_sync.status_mbist_busy", "u_cfg_sync.status_mbist_done", "u_cfg_sync.status_mbist_fail", "u_cfg_sync.status_mbist_signature"]
reason = "self-test status and signature, held beside the counts and captured into the status snapshot by the same push"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and releases through the reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers in test, where the tester holds both resets inactive during shift"

[decks]
extra_rules = false            # as in a release of over 10,000 cells; they passed on the first routed layout and take over an hour

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.port]]
name = "scan_*"                # south, scan chains outside shift
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"                     # scan shift at 25 MHz, every port against the tester
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_frame_ctl.u_blk_ram0.u_macro/A_DOUT*", "u_frame_ctl.u_blk_ram1.u_macro/A_DOUT*", "u_frame_ctl.u_pilot_ram.u_macro/A_DOUT*", "u_traceback.u_dec_ram0.u_macro/A_DOUT*", "u_traceback.u_dec_ram1.u_macro/A_DOUT*"]
reason = "the memories' Liberty limits A_DOUT to 6.4e-14 pF, below any wire; the constraints hold these outputs to 64 fF"

[[extra_bench]]                # release 1.5's testbench with the self-test runs, to take the locked bench's place (tb/release_1_5/README.rst)
top = "mlsd_tb"
files = ["tb/release_1_5/mlsd_tb.sv"]
plusargs = ["+case=workload", "+case=nominal_static", "+case=nominal_turning", "+case=settings_every_frame",
            "+case=tready_random", "+case=backpressure", "+case=frame_errors", "+case=core_reset", "+case=ring_reset",
            "+case=interferer", "+case=self_test", "+case=self_test_traffic", "+case=tail_slots +truth",
            "+case=scale_steps +truth"]

[[extra_bench]]                # tests of the gated register banks, one run for each kind of bank
top = "gating_tb"
files = ["tests/gating/gating_tb.sv"]
plusargs = ["+test=queue", "+test=weights", "+test=pipeline", "+test=memory_read", "+test=memory_input",
            "+test=status", "+test=frontend"]

[[extra_bench]]                # the antenna quality registers against the model (tests/quality/README.rst)
top = "quality_tb"
files = ["tests/quality/quality_tb.sv"]
plusargs = ["+run=settings", "+run=interferer", "+run=lost_pilot", "+run=core_reset", "+run=abandoned",
            "+run=first_push", "+run=ring_reset", "+run=code_range", "+run=push_wait"]

[[fault]]
name = "quality_late"
patch = "tests/faults/quality_late.patch"
command = "tests/quality/run.sh settings"
says = "BENCH FAIL settings"

[[fault]]
name = "combiner_weight_missed"
patch = "tests/faults/combiner_weight_missed.patch"
command = "tests/unit/est_step_weight_run.sh"
says = "STEP WEIGHT FAIL"

[[fault]]
name = "traceback_gate"
patch = "tests/faults/traceback_gate.patch"
command = "tests/unit/back_run.sh traceback"
says = "block 0 symbol 83: got 3, expected 1"

[[fault]]
name = "gate_queue"
patch = "tests/faults/gate_queue.patch"
command = "tests/gating/run.sh queue"
says = "BENCH FAIL queue"

[[fault]]
name = "gate_weights"
patch = "tests/faults/gate_weights.patch"
command = "tests/gating/run.sh weights"
says = "BENCH FAIL weights"

[[fault]]
name = "gate_pipeline"
patch = "tests/faults/gate_pipeline.patch"
command = "tests/gating/run.sh pipeline"
says = "BENCH FAIL pipeline"

[[fault]]
name = "gate_memory_read"
patch = "tests/faults/gate_memory_read.patch"
command = "tests/gating/run.sh memory_read"
says = "BENCH FAIL memory_read"

[[fault]]
name = "gate_memory_input"
patch = "tests/faults/gate_memory_input.patch"
command = "tests/gating/run.sh memory_input"
says = "BENCH FAIL memory_input"

[[fault]]
name = "gate_frontend"
patch = "tests/faults/gate_frontend.patch"
command = "tests/gating/run.sh frontend"
says = "BENCH FAIL frontend"

[[fault]]
name = "gate_status"
patch = "tests/faults/gate_status.patch"
command = "tests/gating/run.sh status"
says = "BENCH FAIL status"

[[fault]]
name = "mbist_compare_odd"
patch = "tests/faults/mbist_compare_odd.patch"
command = "tests/mbist/run.sh"
says = "FAIL own.blk_ram0.stuck1"

[[fault]]                      # the slot rule's own assertions would stop the run before the block's bytes come out
name = "slot_after_unserved"
patch = "tests/faults/slot_after_unserved.patch"
command = "tests/bench/release_run.sh '+case=tail_slots +truth +verilator+noassert'"
says = "block 1 (frame 1) differs from truth.txt in 4 symbols, from symbol 124 to 127"

[[fault]]
name = "scale_first_endpoint"
patch = "tests/faults/scale_first_endpoint.patch"
command = "tests/bench/release_run.sh '+case=scale_steps +truth'"
says = "block 0 (frame 0) differs from truth.txt in 14 symbols"
