# PMCW code generator and range correlator, ASAP7 at 1.0 GHz, derivative at NUM_BINS = 8
kind = "block"
kit = "asap7"
# Twice the derivative's estimate of about 36,000 placed cells
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks, by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets in functional mode, as shares of the port's clock period
[[timing.port]]
name = ["rx_*", "frame_start"]
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["chip_*"]
modes = ["func"]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_results_per_period"
min = 1.0

[[goal]]
figure = "bench_frame_to_chip_cycles"
max = 8

# Outline fixed for 62% utilization at eight bins (130.464 x 81.540 um); it never grows
[[goal]]
figure = "die_area_um2"
max = 10638.1
