kind = "block"
kit = "ihp-sg13g2"
cells = 210000

# 180 MHz speed grade: release 2.1's function, cycle for cycle, at a 5.556 ns core clock
# in release 2.0's outline and pins; the neighbours' port delays stay as they are in ns

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 11.112
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 5.556
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["sf_tick"]
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = ["out_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_header_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_hop_latency_cycles"
max = 5

# release 2.0's outline
[[goal]]
figure = "die_area_um2"
max = 3560000

# release 2.0's 170.0 mW scaled by 180/160 (191.3 mW), and 5% for what a shorter period costs in sizing
[[goal]]
figure = "power_mw"
max = 200.0
