kind = "block"
kit = "ihp-sg13g2"
# planned size of the statement of work: about 31,000 standard cells
cells = 31000

# core clock, 140 MHz, 3% setup uncertainty, 50 ps hold
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2142]

# ring clock, 20 MHz, asynchronous
[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift, 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# channelizer input
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 4.64]
driver = "sg13g2_buf_4"
load_ff = 15

# switch output
[[timing.port]]
name = "sw_*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 15

# ring ports, half the ring period
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 15

# status outputs, on the ring clock
[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 15

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# two bins per cycle, sustained
[[goal]]
figure = "bench_bins_per_cycle"
min = 2.0

# channelizer port to switch port
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# the same latency in every run
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline fixed at RTL freeze: 1,872.96 x 1,190.70 um die (core 1,832.64 x 1,145.34 um, 1.6:1, 52% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 2229000
max = 2231300
