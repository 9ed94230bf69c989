# Karajo-ACQ sign-off configuration
include = "signoff/karajo_acq.limits.toml"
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
