# Speed grade of 125 MHz on the same outline. The chip's port budgets keep
# their share of the core clock's cycle (35% in, 40% and 50% out); the APB
# side, scan shift and the uncertainties are those of the 100 MHz grade.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "dreq_*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_throughput_mrps"
min = 125

[[goal]]
figure = "bench_dreq_latency_cycles"
max = 6

[[goal]]
figure = "bench_result_latency_cycles"
max = 15

# Outline of the 100 MHz grade: 2,630.88 x 1,753.92 um
[[goal]]
figure = "die_area_um2"
max = 4614354
