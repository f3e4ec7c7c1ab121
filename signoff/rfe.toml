include = "signoff/rfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/rfe/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rfe/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rfe/base/6_final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/rfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe.sdc"]

# memories

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the kit states the SRAM data-out capacitance limit as 6.4e-14 in a picofarad library, which no cell meets

[[timing.macro_pin]]
name = ["*/u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives max_capacitance 6.4e-14 pF on A_DOUT, a unit slip for 0.064 pF; the flow repairs to 0.064 pF"

# clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers in each domain that uses them"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan shift bypasses the reset synchronizers so that the resets come straight from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_bridge.acknowledge_level", "u_regs.irq_q"]
reason = "four-phase request and acknowledge levels and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_write", "u_reg_bridge.hold_addr", "u_reg_bridge.hold_wdata", "u_reg_bridge.rdata_hold"]
reason = "register payload held stable from before the request level rises until after the acknowledge falls, and loaded on the synchronized level's edge"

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
