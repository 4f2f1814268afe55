# PMCW code generator and range correlator, IHP SG13G2 speed grade at 250 MHz
kind = "block"
kit = "ihp-sg13g2"
# Twice the planned 42,000 placed cells of this grade: the release 1.1 layout's 38,986 and room for faster adders and repeaters
cells = 84000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.050, 0.120]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.050, 0.600]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.050, 1.200]

# Port budgets in functional mode, as shares of the port's clock period
[[timing.port]]
name = ["rx_*", "frame_start"]
modes = ["func"]
input_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["chip_*"]
modes = ["func"]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_pct = [0, 45]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "sg13g2_buf_2"
load_ff = 10.0

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 10.0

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

# Outline of release 1.1 (1,248.96 x 1,039.50 um), kept so that the grade drops into the same chip floorplan
[[goal]]
figure = "die_area_um2"
max = 1298294.0
