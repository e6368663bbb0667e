# Channelizer top level, release 1.3: the 130 MHz grade's limits with at least 10% less power
# than release 1.2.1; the down-converter and register port clocks are unchanged
kind = "block"
kit = "ihp-sg13g2"
# A ceiling on synthesized size, not the planned size: twice the specification's estimate of
# about 14,000 cells, since synthesis settings alone move the count by half.
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# The kit's density rules, on the filled GDS merged with the four partitions
[decks]
density = true

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = "dc_clk"
modes = ["func"]
period_ns = 19.531
uncertainty_ns = [0.05, 0.586]

[[timing.clock]]
name = "rg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift: every clock port at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Functional ports
[[timing.port]]
name = "dc_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rg_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput of a backlogged partition, from the workload run
[[goal]]
figure = "bench_channel_interval_cycles"
max = 64

# Outline: four partitions in a row along the north edge, channels of at most 40 um, and the
# strip of the top's own logic and SRAMs below them
[[goal]]
figure = "die_area_um2"
max = 7250000

# Power at the workload, each partition at its own run's figure: 10% below release 1.2.1's
# 63.64 mW, on the same workload run
[[goal]]
figure = "power_mw"
max = 57.2
