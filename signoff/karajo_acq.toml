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
