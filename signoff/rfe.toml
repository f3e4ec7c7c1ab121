include = "signoff/rfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/rfe/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/rfe/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rfe/base/6_final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/rfe.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rfe.sdc"]
vars = { MODE = "shift" }

# memories

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, and the RTL ties scan_out low"
