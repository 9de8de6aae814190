kind = "block"
kit = "ihp-sg13g2"
cells = 230000

[limits]
# 2% of the supply at 1.25 times the peak workload's power is 1.6% at that
# power, of which the block keeps 1.2% and the chip's grid down to the taps 0.4%
ir_drop_pct = 1.2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 7.843
uncertainty_ns = [0.05, 0.23529]

[[timing.clock]]
name = "clk_axi"
modes = ["func", "mbist"]
period_ns = 15.686
uncertainty_ns = [0.05, 0.47058]

[[timing.clock]]
name = "clk_fab"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets
[[timing.port]]
name = "smp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "na_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "ct_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "s_axil_*"
modes = ["func", "mbist"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = "pt_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "pt_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.5]

# throughput and fixed latencies, from the bench's FIGURE lines
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_na_latency_cycles"
max = 36

[[goal]]
figure = "bench_pt_latency_cycles"
min = 2
max = 2

# the 3:2 outline that 62% utilization gives at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5697000
