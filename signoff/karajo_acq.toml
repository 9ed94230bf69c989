# Karajo-ACQ sign-off configuration
include = ["signoff/karajo_acq.limits.toml", "signoff/karajo_acq.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/karajo_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/karajo_acq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
mode = "func"
workload = "test=workload"

# Power and area of release 1.2 against release 1.1 (run 28: 19.19 mW in
# all, 1,239,426 um2 of cells) and release 1.0 (run 23: 9.25 mW in the clock
# network). The flow document, "Power and area goals", derives each bound.
[[goal]]
figure = "power_mw"
max = 16.3

[[goal]]
figure = "clock_power_mw"
max = 6.9

[[goal]]
figure = "cell_area_um2"
max = 1239425

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "l1_rst_n", "l5_rst_n", "ring_rst_n"]
reason = "each reset asserts asynchronously and releases through a two-stage reset_sync in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_l1_capture.u_handoff.capture_pointer", "u_l5_capture.u_handoff.capture_pointer", "u_l1_link.release_pointer", "u_l5_link.release_pointer"]
reason = "one-entry queue pointers of the capture buffers, one bit each way through sync_3ff, one stage more than the partner-reset clear of the link"

[[crossing]]
scheme = "synchroniser"
from = ["u_l1_link.arm_level", "u_l5_link.arm_level", "u_l1_link.arm_gen_level", "u_l5_link.arm_gen_level", "u_l1_capture.u_handoff.generation", "u_l5_capture.u_handoff.generation", "u_l1_capture.u_handoff.u_link.state", "u_l5_capture.u_handoff.u_link.state", "u_l1_link.u_link.state", "u_l5_link.u_link.state", "u_ring_link.u_link.state", "u_ring_node.u_link.state"]
reason = "arm levels, arm generations sent by the core and taken back by the capture side, and link handshake states, each bit Gray-stepped and taken through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.start_toggle", "u_ring_node.abort_toggle", "u_ring_link.done_toggle", "u_ring_link.aborted_toggle", "u_ring_link.l1_reset_toggle", "u_ring_link.busy_level", "u_l1_capture.ms_count"]
reason = "event toggles and the busy level between ring and core, taken through sync_3ff, one stage more than the partner-reset clear of the link, and the 24-bit Gray epoch count of L1 into the L5 domain through sync_2ff, which steps at most once in 124 us"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_link.start_dropped_toggle", "u_ring_link.abort_dropped_toggle"]
reason = "event toggles from core to ring for a start or abort that the sequencer dropped, taken through sync_3ff like the end toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_status_sync.request", "u_core_status_sync.acknowledge", "u_l1_status_sync.request", "u_l1_status_sync.acknowledge", "u_l5_status_sync.request", "u_l5_status_sync.acknowledge"]
reason = "request and acknowledge of the status snapshots read over the ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_l5_stop.ack"]
reason = "L5 stopped level, taken by core and ring through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core_status_sync.src_snapshot", "u_l1_status_sync.src_snapshot", "u_l5_status_sync.src_snapshot"]
to = ["u_core_status_sync.dst_data", "u_l1_status_sync.dst_data", "u_l5_status_sync.dst_data"]
reason = "snapshot held by the source from its request until the acknowledge returns, loaded on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_l1_capture.u_handoff.info", "u_l5_capture.u_handoff.info"]
to = ["u_l1_link.info", "u_l5_link.info"]
reason = "capture description held until the release is seen, loaded on the synchronized capture pointer"

[[crossing]]
scheme = "qualified"
from = ["u_l1_link.arm_config", "u_l5_link.arm_config"]
to = ["u_l1_capture.u_handoff.config_out", "u_l5_capture.u_handoff.config_out"]
reason = "arming configuration written with the arm generation, while the arm level is low, and not again until the capture side's generation is seen back in the core; loaded when the synchronized arm level rises or the synchronized generation changes while it is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg"]
to = ["u_control.u_sequencer.cfg", "u_control.u_sequencer.arm_l5", "u_control.u_sequencer.select_limit"]
reason = "configuration registers are not written while busy, and the sequencer loads them on the synchronized start toggle"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_out is tied low in the RTL and driven by the last flop of each chain, gated by scan_mode"

# project faults
[[fault]]
patch = "tests/faults/xcheck_queue_reset.patch"
command = "bash scripts/xcheck.sh"
says = "XCHECK FAIL"

[[fault]]
patch = "tests/faults/xcheck_stop_count_reset.patch"
command = "bash scripts/xcheck.sh"
says = "XCHECK FAIL"

# registers that synthesis moved
[[retimed]]
registers = ["u_back.u_norm.pick_index"]
reason = "Yosys folds the L5 increment table and its registered index into a ROM with a clocked read port, so the index has no flop of its own"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "acq_back"
text = ["if (lanes >= 6'd30) begin"]
reason = "With LANES at 24 a pass has at most 24 lanes, so three groups of ten never occur."

[[coverage.exclude]]
module = "sequencer"
text = ["end else if (remaining == 11'd2) begin"]
reason = "With LANES at 24 an L5 pass takes two phases, so two remaining phases always take the arm above."

[[coverage.exclude]]
module = "doppler_fft"
text = ["if (lanes == 6'd0) begin"]
reason = "The sequencer issues a pass only while phases remain, so every pass reaches the DFT with at least one valid lane."

[[coverage.exclude]]
module = "sequencer"
text = ["default: begin"]
reason = "The state register only takes the eleven enumerated codes from reset, so the arm for unused codes is never reached."

[[coverage.exclude]]
module = "phase_loader"
text = ["default: begin"]
reason = "The state register only takes the seven enumerated codes from reset, so the arm for the unused code is never reached."

[[coverage.exclude]]
module = "ring_node"
text = ["if (dropped_change[0]) begin"]
reason = "The ring node sends a start only while BUSY reads low. The busy synchronizer is cleared by a core reset and not by a ring reset, so BUSY covers the core's busy level from the first frame after a ring reset, also while core_clk is stopped, and no start reaches a busy sequencer or comes back dropped."
