# Mudbank-VTT's three-lane derivative, one flat block in IHP SG13G2, at the
# specification's targets.
kind = "block"
kit = "ihp-sg13g2"

# The specification's estimate is about 32,000 placed instances at two lanes. The
# trial placements found that a third lane adds about 19% of the cells, so about
# 38,000 are planned here. The size check allows 1.5 times this setting, so it is
# set at twice the estimate as a ceiling on synthesis.
cells = 76000

# The specification allows 2% static drop per rail at 1.25 times the workload's
# power. Static drop is linear in current, so that is 1.6% at the power simulated.
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1, TopMetal2 is the chip's.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS BY MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS
# Outside delay in ns, minimum and maximum, in every mode.
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pix_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func", "shift", "capture"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
# One level-0 iteration over the 32x32 template takes at most 1024/LANES + 96 cycles,
# 437 at three lanes.
[[goal]]
figure = "iteration_overhead_cycles"
value = "bench_iteration_cycles - 1024 / bench_lanes"
max = 96
