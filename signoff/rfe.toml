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

# coverage

[[coverage.exclude]]
module = "rfe_reset_sync"
text = ["test_mode ? rst_n : stage2"]
reason = "test_mode is held low in functional operation, and the synchronizer bypass serves scan shift only"

[[coverage.exclude]]
module = "rfe_span_order"
text = ["give_index + 1'b1", "take_index + 1'b1"]
reason = "with NUM_STEPPERS at 1 the index is always the last, so the increment arm is never taken"

[[coverage.exclude]]
module = "rfe_stepper"
text = ["if (trap_valid) begin"]
reason = "the stepper's clock gate opens in IDLE only while trap_valid is high, so IDLE never sees trap_valid low at a clock edge outside scan shift"

[[coverage.exclude]]
module = "rfe_stepper"
text = ["default: begin"]
reason = "the state register holds only the seven named codes; no input leads to the eighth"
