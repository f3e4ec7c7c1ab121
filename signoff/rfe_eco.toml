include = "signoff/rfe.limits.toml"
design = "design.json"
patience = 4

# start is the frozen flow's variant, variant the ECO's
[vars]
start = "base"
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/rfe/$start/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rfe/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rfe/$variant/6_final.gds"

# late release: Metal1 to Metal5 capacitance times 1.12, rules written by scripts/kit_update.py (make kit-update)

[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit_update/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit_update/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit_update/rcx/IHP_rcx_patterns.rules"

# the ECO starts from the frozen routed database

[frozen]
start = "build/flow/results/ihp-sg13g2/rfe/$start/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the late release is closed by an ECO on the frozen layout, which keeps its function, its pins and their order, and its outline"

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

# power: the chip feeds the block where its TopMetal2 straps cross the TopMetal1 straps (the integration
# notes, Chip grid and IR drop); the points are written by scripts/feed_points.py from the final database

[power]
sources.VDD = [["TopMetal1", 83.08, 50.00], ["TopMetal1", 183.08, 50.00], ["TopMetal1", 283.08, 50.00], ["TopMetal1", 383.08, 50.00], ["TopMetal1", 483.08, 50.00], ["TopMetal1", 583.08, 50.00], ["TopMetal1", 683.08, 50.00], ["TopMetal1", 783.08, 50.00], ["TopMetal1", 883.08, 50.00], ["TopMetal1", 983.08, 50.00], ["TopMetal1", 1083.08, 50.00], ["TopMetal1", 1183.08, 50.00], ["TopMetal1", 1283.08, 50.00], ["TopMetal1", 1383.08, 50.00], ["TopMetal1", 1483.08, 50.00], ["TopMetal1", 1583.08, 50.00], ["TopMetal1", 1683.08, 50.00], ["TopMetal1", 1783.08, 50.00], ["TopMetal1", 1883.08, 50.00], ["TopMetal1", 1983.08, 50.00], ["TopMetal1", 2083.08, 50.00], ["TopMetal1", 2183.08, 50.00], ["TopMetal1", 2283.08, 50.00], ["TopMetal1", 2383.08, 50.00], ["TopMetal1", 83.08, 250.00], ["TopMetal1", 183.08, 250.00], ["TopMetal1", 283.08, 250.00], ["TopMetal1", 383.08, 250.00], ["TopMetal1", 483.08, 250.00], ["TopMetal1", 583.08, 250.00], ["TopMetal1", 683.08, 250.00], ["TopMetal1", 783.08, 250.00], ["TopMetal1", 883.08, 250.00], ["TopMetal1", 983.08, 250.00], ["TopMetal1", 1083.08, 250.00], ["TopMetal1", 1183.08, 250.00], ["TopMetal1", 1283.08, 250.00], ["TopMetal1", 1383.08, 250.00], ["TopMetal1", 1483.08, 250.00], ["TopMetal1", 1583.08, 250.00], ["TopMetal1", 1683.08, 250.00], ["TopMetal1", 1783.08, 250.00], ["TopMetal1", 1883.08, 250.00], ["TopMetal1", 1983.08, 250.00], ["TopMetal1", 2083.08, 250.00], ["TopMetal1", 2183.08, 250.00], ["TopMetal1", 2283.08, 250.00], ["TopMetal1", 2383.08, 250.00], ["TopMetal1", 83.08, 450.00], ["TopMetal1", 183.08, 450.00], ["TopMetal1", 283.08, 450.00], ["TopMetal1", 383.08, 450.00], ["TopMetal1", 483.08, 450.00], ["TopMetal1", 583.08, 450.00], ["TopMetal1", 683.08, 450.00], ["TopMetal1", 783.08, 450.00], ["TopMetal1", 883.08, 450.00], ["TopMetal1", 983.08, 450.00], ["TopMetal1", 1083.08, 450.00], ["TopMetal1", 1183.08, 450.00], ["TopMetal1", 1283.08, 450.00], ["TopMetal1", 1383.08, 450.00], ["TopMetal1", 1483.08, 450.00], ["TopMetal1", 1583.08, 450.00], ["TopMetal1", 1683.08, 450.00], ["TopMetal1", 1783.08, 450.00], ["TopMetal1", 1883.08, 450.00], ["TopMetal1", 1983.08, 450.00], ["TopMetal1", 2083.08, 450.00], ["TopMetal1", 2183.08, 450.00], ["TopMetal1", 2283.08, 450.00], ["TopMetal1", 2383.08, 450.00], ["TopMetal1", 83.08, 650.00], ["TopMetal1", 183.08, 650.00], ["TopMetal1", 283.08, 650.00], ["TopMetal1", 383.08, 650.00], ["TopMetal1", 483.08, 650.00], ["TopMetal1", 583.08, 650.00], ["TopMetal1", 683.08, 650.00], ["TopMetal1", 783.08, 650.00], ["TopMetal1", 883.08, 650.00], ["TopMetal1", 983.08, 650.00], ["TopMetal1", 1083.08, 650.00], ["TopMetal1", 1183.08, 650.00], ["TopMetal1", 1283.08, 650.00], ["TopMetal1", 1383.08, 650.00], ["TopMetal1", 1483.08, 650.00], ["TopMetal1", 1583.08, 650.00], ["TopMetal1", 1683.08, 650.00], ["TopMetal1", 1783.08, 650.00], ["TopMetal1", 1883.08, 650.00], ["TopMetal1", 1983.08, 650.00], ["TopMetal1", 2083.08, 650.00], ["TopMetal1", 2183.08, 650.00], ["TopMetal1", 2283.08, 650.00], ["TopMetal1", 2383.08, 650.00], ["TopMetal1", 83.08, 850.00], ["TopMetal1", 183.08, 850.00], ["TopMetal1", 283.08, 850.00], ["TopMetal1", 383.08, 850.00], ["TopMetal1", 483.08, 850.00], ["TopMetal1", 583.08, 850.00], ["TopMetal1", 683.08, 850.00], ["TopMetal1", 783.08, 850.00], ["TopMetal1", 883.08, 850.00], ["TopMetal1", 983.08, 850.00], ["TopMetal1", 1083.08, 850.00], ["TopMetal1", 1183.08, 850.00], ["TopMetal1", 1283.08, 850.00], ["TopMetal1", 1383.08, 850.00], ["TopMetal1", 1483.08, 850.00], ["TopMetal1", 1583.08, 850.00], ["TopMetal1", 1683.08, 850.00], ["TopMetal1", 1783.08, 850.00], ["TopMetal1", 1883.08, 850.00], ["TopMetal1", 1983.08, 850.00], ["TopMetal1", 2083.08, 850.00], ["TopMetal1", 2183.08, 850.00], ["TopMetal1", 2283.08, 850.00], ["TopMetal1", 2383.08, 850.00], ["TopMetal1", 83.08, 1050.00], ["TopMetal1", 183.08, 1050.00], ["TopMetal1", 283.08, 1050.00], ["TopMetal1", 383.08, 1050.00], ["TopMetal1", 483.08, 1050.00], ["TopMetal1", 583.08, 1050.00], ["TopMetal1", 683.08, 1050.00], ["TopMetal1", 783.08, 1050.00], ["TopMetal1", 883.08, 1050.00], ["TopMetal1", 983.08, 1050.00], ["TopMetal1", 1083.08, 1050.00], ["TopMetal1", 1183.08, 1050.00], ["TopMetal1", 1283.08, 1050.00], ["TopMetal1", 1383.08, 1050.00], ["TopMetal1", 1483.08, 1050.00], ["TopMetal1", 1583.08, 1050.00], ["TopMetal1", 1683.08, 1050.00], ["TopMetal1", 1783.08, 1050.00], ["TopMetal1", 1883.08, 1050.00], ["TopMetal1", 1983.08, 1050.00], ["TopMetal1", 2083.08, 1050.00], ["TopMetal1", 2183.08, 1050.00], ["TopMetal1", 2283.08, 1050.00], ["TopMetal1", 2383.08, 1050.00], ["TopMetal1", 83.08, 1250.00], ["TopMetal1", 183.08, 1250.00], ["TopMetal1", 283.08, 1250.00], ["TopMetal1", 383.08, 1250.00], ["TopMetal1", 483.08, 1250.00], ["TopMetal1", 583.08, 1250.00], ["TopMetal1", 683.08, 1250.00], ["TopMetal1", 783.08, 1250.00], ["TopMetal1", 883.08, 1250.00], ["TopMetal1", 983.08, 1250.00], ["TopMetal1", 1083.08, 1250.00], ["TopMetal1", 1183.08, 1250.00], ["TopMetal1", 1283.08, 1250.00], ["TopMetal1", 1383.08, 1250.00], ["TopMetal1", 1483.08, 1250.00], ["TopMetal1", 1583.08, 1250.00], ["TopMetal1", 1683.08, 1250.00], ["TopMetal1", 1783.08, 1250.00], ["TopMetal1", 1883.08, 1250.00], ["TopMetal1", 1983.08, 1250.00], ["TopMetal1", 2083.08, 1250.00], ["TopMetal1", 2183.08, 1250.00], ["TopMetal1", 2283.08, 1250.00], ["TopMetal1", 2383.08, 1250.00], ["TopMetal1", 83.08, 1450.00], ["TopMetal1", 183.08, 1450.00], ["TopMetal1", 283.08, 1450.00], ["TopMetal1", 383.08, 1450.00], ["TopMetal1", 483.08, 1450.00], ["TopMetal1", 583.08, 1450.00], ["TopMetal1", 683.08, 1450.00], ["TopMetal1", 783.08, 1450.00], ["TopMetal1", 883.08, 1450.00], ["TopMetal1", 983.08, 1450.00], ["TopMetal1", 1083.08, 1450.00], ["TopMetal1", 1183.08, 1450.00], ["TopMetal1", 1283.08, 1450.00], ["TopMetal1", 1383.08, 1450.00], ["TopMetal1", 1483.08, 1450.00], ["TopMetal1", 1583.08, 1450.00], ["TopMetal1", 1683.08, 1450.00], ["TopMetal1", 1783.08, 1450.00], ["TopMetal1", 1883.08, 1450.00], ["TopMetal1", 1983.08, 1450.00], ["TopMetal1", 2083.08, 1450.00], ["TopMetal1", 2183.08, 1450.00], ["TopMetal1", 2283.08, 1450.00], ["TopMetal1", 2383.08, 1450.00]]
sources.VSS = [["TopMetal1", 33.08, 150.00], ["TopMetal1", 133.08, 150.00], ["TopMetal1", 233.08, 150.00], ["TopMetal1", 333.08, 150.00], ["TopMetal1", 433.08, 150.00], ["TopMetal1", 533.08, 150.00], ["TopMetal1", 633.08, 150.00], ["TopMetal1", 733.08, 150.00], ["TopMetal1", 833.08, 150.00], ["TopMetal1", 933.08, 150.00], ["TopMetal1", 1033.08, 150.00], ["TopMetal1", 1133.08, 150.00], ["TopMetal1", 1233.08, 150.00], ["TopMetal1", 1333.08, 150.00], ["TopMetal1", 1433.08, 150.00], ["TopMetal1", 1533.08, 150.00], ["TopMetal1", 1633.08, 150.00], ["TopMetal1", 1733.08, 150.00], ["TopMetal1", 1833.08, 150.00], ["TopMetal1", 1933.08, 150.00], ["TopMetal1", 2033.08, 150.00], ["TopMetal1", 2133.08, 150.00], ["TopMetal1", 2233.08, 150.00], ["TopMetal1", 2333.08, 150.00], ["TopMetal1", 2433.08, 150.00], ["TopMetal1", 33.08, 350.00], ["TopMetal1", 133.08, 350.00], ["TopMetal1", 233.08, 350.00], ["TopMetal1", 333.08, 350.00], ["TopMetal1", 433.08, 350.00], ["TopMetal1", 533.08, 350.00], ["TopMetal1", 633.08, 350.00], ["TopMetal1", 733.08, 350.00], ["TopMetal1", 833.08, 350.00], ["TopMetal1", 933.08, 350.00], ["TopMetal1", 1033.08, 350.00], ["TopMetal1", 1133.08, 350.00], ["TopMetal1", 1233.08, 350.00], ["TopMetal1", 1333.08, 350.00], ["TopMetal1", 1433.08, 350.00], ["TopMetal1", 1533.08, 350.00], ["TopMetal1", 1633.08, 350.00], ["TopMetal1", 1733.08, 350.00], ["TopMetal1", 1833.08, 350.00], ["TopMetal1", 1933.08, 350.00], ["TopMetal1", 2033.08, 350.00], ["TopMetal1", 2133.08, 350.00], ["TopMetal1", 2233.08, 350.00], ["TopMetal1", 2333.08, 350.00], ["TopMetal1", 2433.08, 350.00], ["TopMetal1", 33.08, 550.00], ["TopMetal1", 133.08, 550.00], ["TopMetal1", 233.08, 550.00], ["TopMetal1", 333.08, 550.00], ["TopMetal1", 433.08, 550.00], ["TopMetal1", 533.08, 550.00], ["TopMetal1", 633.08, 550.00], ["TopMetal1", 733.08, 550.00], ["TopMetal1", 833.08, 550.00], ["TopMetal1", 933.08, 550.00], ["TopMetal1", 1033.08, 550.00], ["TopMetal1", 1133.08, 550.00], ["TopMetal1", 1233.08, 550.00], ["TopMetal1", 1333.08, 550.00], ["TopMetal1", 1433.08, 550.00], ["TopMetal1", 1533.08, 550.00], ["TopMetal1", 1633.08, 550.00], ["TopMetal1", 1733.08, 550.00], ["TopMetal1", 1833.08, 550.00], ["TopMetal1", 1933.08, 550.00], ["TopMetal1", 2033.08, 550.00], ["TopMetal1", 2133.08, 550.00], ["TopMetal1", 2233.08, 550.00], ["TopMetal1", 2333.08, 550.00], ["TopMetal1", 2433.08, 550.00], ["TopMetal1", 33.08, 750.00], ["TopMetal1", 133.08, 750.00], ["TopMetal1", 233.08, 750.00], ["TopMetal1", 333.08, 750.00], ["TopMetal1", 433.08, 750.00], ["TopMetal1", 533.08, 750.00], ["TopMetal1", 633.08, 750.00], ["TopMetal1", 733.08, 750.00], ["TopMetal1", 833.08, 750.00], ["TopMetal1", 933.08, 750.00], ["TopMetal1", 1033.08, 750.00], ["TopMetal1", 1133.08, 750.00], ["TopMetal1", 1233.08, 750.00], ["TopMetal1", 1333.08, 750.00], ["TopMetal1", 1433.08, 750.00], ["TopMetal1", 1533.08, 750.00], ["TopMetal1", 1633.08, 750.00], ["TopMetal1", 1733.08, 750.00], ["TopMetal1", 1833.08, 750.00], ["TopMetal1", 1933.08, 750.00], ["TopMetal1", 2033.08, 750.00], ["TopMetal1", 2133.08, 750.00], ["TopMetal1", 2233.08, 750.00], ["TopMetal1", 2333.08, 750.00], ["TopMetal1", 2433.08, 750.00], ["TopMetal1", 33.08, 950.00], ["TopMetal1", 133.08, 950.00], ["TopMetal1", 233.08, 950.00], ["TopMetal1", 333.08, 950.00], ["TopMetal1", 433.08, 950.00], ["TopMetal1", 533.08, 950.00], ["TopMetal1", 633.08, 950.00], ["TopMetal1", 733.08, 950.00], ["TopMetal1", 833.08, 950.00], ["TopMetal1", 933.08, 950.00], ["TopMetal1", 1033.08, 950.00], ["TopMetal1", 1133.08, 950.00], ["TopMetal1", 1233.08, 950.00], ["TopMetal1", 1333.08, 950.00], ["TopMetal1", 1433.08, 950.00], ["TopMetal1", 1533.08, 950.00], ["TopMetal1", 1633.08, 950.00], ["TopMetal1", 1733.08, 950.00], ["TopMetal1", 1833.08, 950.00], ["TopMetal1", 1933.08, 950.00], ["TopMetal1", 2033.08, 950.00], ["TopMetal1", 2133.08, 950.00], ["TopMetal1", 2233.08, 950.00], ["TopMetal1", 2333.08, 950.00], ["TopMetal1", 2433.08, 950.00], ["TopMetal1", 33.08, 1150.00], ["TopMetal1", 133.08, 1150.00], ["TopMetal1", 233.08, 1150.00], ["TopMetal1", 333.08, 1150.00], ["TopMetal1", 433.08, 1150.00], ["TopMetal1", 533.08, 1150.00], ["TopMetal1", 633.08, 1150.00], ["TopMetal1", 733.08, 1150.00], ["TopMetal1", 833.08, 1150.00], ["TopMetal1", 933.08, 1150.00], ["TopMetal1", 1033.08, 1150.00], ["TopMetal1", 1133.08, 1150.00], ["TopMetal1", 1233.08, 1150.00], ["TopMetal1", 1333.08, 1150.00], ["TopMetal1", 1433.08, 1150.00], ["TopMetal1", 1533.08, 1150.00], ["TopMetal1", 1633.08, 1150.00], ["TopMetal1", 1733.08, 1150.00], ["TopMetal1", 1833.08, 1150.00], ["TopMetal1", 1933.08, 1150.00], ["TopMetal1", 2033.08, 1150.00], ["TopMetal1", 2133.08, 1150.00], ["TopMetal1", 2233.08, 1150.00], ["TopMetal1", 2333.08, 1150.00], ["TopMetal1", 2433.08, 1150.00], ["TopMetal1", 33.08, 1350.00], ["TopMetal1", 133.08, 1350.00], ["TopMetal1", 233.08, 1350.00], ["TopMetal1", 333.08, 1350.00], ["TopMetal1", 433.08, 1350.00], ["TopMetal1", 533.08, 1350.00], ["TopMetal1", 633.08, 1350.00], ["TopMetal1", 733.08, 1350.00], ["TopMetal1", 833.08, 1350.00], ["TopMetal1", 933.08, 1350.00], ["TopMetal1", 1033.08, 1350.00], ["TopMetal1", 1133.08, 1350.00], ["TopMetal1", 1233.08, 1350.00], ["TopMetal1", 1333.08, 1350.00], ["TopMetal1", 1433.08, 1350.00], ["TopMetal1", 1533.08, 1350.00], ["TopMetal1", 1633.08, 1350.00], ["TopMetal1", 1733.08, 1350.00], ["TopMetal1", 1833.08, 1350.00], ["TopMetal1", 1933.08, 1350.00], ["TopMetal1", 2033.08, 1350.00], ["TopMetal1", 2133.08, 1350.00], ["TopMetal1", 2233.08, 1350.00], ["TopMetal1", 2333.08, 1350.00], ["TopMetal1", 2433.08, 1350.00]]

# structure

[[allow]]
what = "unread_input"
names = ["cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 113 to 96 of every command word are reserved, and no register field lies above bit 1, so the interface ignores these bits"

# clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop reset synchronizers in their own domains; the register side takes both edges of rst_core_n as data through a two-flop synchronizer on its own reset, and no other register reads it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan shift bypasses the reset synchronizers so that the resets come straight from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_bridge.acknowledge_level", "u_regs.irq"]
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

# bound assertions

# The main bench stays at the ports, so that it runs on the netlists too. This copy adds assertions bound to every
# sg13g2_slgcp_1 and to rfe_reg_bridge, which attach only where those modules are instantiated.

[[extra_bench]]
top = "rfe_tb"
files = ["tb/rfe_port_checker.sv", "tb/rfe_gate_checker.sv", "tb/rfe_bridge_checker.sv", "tb/rfe_tb.sv", "tb/rfe_binds.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=cases +cases=smoke,commands,rop_all,random_mix +stall_permille=1 +stall_max=2000 +seed=1",
  "+test=cases +cases=brush_phase,tile_widths,mask_widths,width_masks +seed=2",
  "+test=cases +cases=load_order,sloped,empty +stall_permille=1 +stall_max=2000 +seed=3",
  "+test=cases +cases=extreme,overlap,workload +gap_pct=0 +ready_pct=100 +seed=4",
  "+test=cases +cases=err_orphan_edges,err_lost_edges,err_lost_edges_band_end,err_lost_edges_next,err_opcode,err_no_band,err_band_sequence,err_geometry +seed=5",
  "+test=cases +cases=handoff,random_mix +stall_permille=2 +stall_max=6000 +seed=6",
  "+test=cases +cases=tile_widths,mask_widths,sloped +gap_pct=0 +ready_pct=100 +seed=12",
  "+test=regs +seed=7",
  "+test=resets +cases=handoff +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
  "+test=resets +cases=load_order +seed=11",
  "+test=reset_sweep +seed=9",
  "+test=workload +seed=10",
]
