kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x128 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_prb_cycles"
max = 128

[[goal]]
figure = "bench_max_latency_cycles"
max = 20

# outline frozen with the RTL: 1.3 tall:wide at 53% starting utilization (die of 38,276 um2)
[[goal]]
figure = "die_area_um2"
min = 38250
max = 38300

# Release 3.0 (level pmud-power): the 2.1 function laid out again at the outline above, with its power
# recovered by at least 10% against release 1.3.1 (67.3 mW on the workload, run r29)
[[goal]]
figure = "power_mw"
max = 60.5
