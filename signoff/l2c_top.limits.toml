# Top-level limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # ceiling, twice the planned 31,000 of the top's own logic

[limits]
ir_drop_pct = 1.5                   # the top's share of the 3% for each rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# functional clocks, 150 MHz core and 50 MHz APB
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# cluster links, adjacent
[[timing.port]]
name = "c0_*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "c1_*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

# AXI4 manager, controller across the die
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload of at least 3W/512 line transfers a cycle
[[goal]]
figure = "throughput_margin"
value = "bench_line_transfers_per_kcycle * 512 - 3000 * bench_transfer_width"
min = 0

# first data at the cluster port without contention
[[goal]]
figure = "bench_read_hit_latency_cycles"
max = 11

[[goal]]
figure = "bench_intervention_latency_cycles"
max = 11

# outline: four banks starting at 62% utilization, with the top's band and spine
[[goal]]
figure = "die_area_um2"
max = 6800000
