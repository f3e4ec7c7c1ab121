# Griselinia-RFE sign-off limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# planned size, as a ceiling: twice the estimate of 31,000 instances
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# ports: electrical

[[timing.port]]
name = ["vid_*"]
driver = "sg13g2_buf_4"
load_ff = 40

# ports: budgets

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["vid_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput of a long span, from the sustained workload run

[[goal]]
figure = "bench_span_rate_permille"
min = 750

[[goal]]
figure = "bench_span_rate_idle_permille"
min = 1000

# outline, fixed at RTL freeze: the die that 52% starting utilization and a 1.6:1 core give the frozen netlist (2,447.52 x 1,542.24 um)

[[goal]]
figure = "die_area_um2"
max = 3774700

# power on the bench's sustained workload run at the typical corner, from release 1.1 on (release 1.0: 51.4 mW frozen, 52.5 mW ECO)

[[goal]]
figure = "power_mw"
max = 42

[power]
workload = "+test=workload +seed=10"
