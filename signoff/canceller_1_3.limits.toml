# Canceller partition, release 1.3: the 130 MHz grade's limits with at least 10% less power than release 1.2.1
kind = "block"
kit = "ihp-sg13g2"
# A ceiling on synthesized size, not the planned size: twice the specification's estimate of
# about 18,000 cells, since synthesis settings alone move the count by half.
cells = 36000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The kit's density rules are global rules of the filled chip. The partition carries no
# TopMetal2, which is the top's supply layer and runs over it, so density is judged on the
# top's filled, merged GDS, which holds every partition.

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Outline: the partition at 52% utilization, a 2:1 rectangle, as in the 115 MHz grade
[[goal]]
figure = "die_area_um2"
max = 1120000

# Power at the workload: 10% below release 1.2.1's 8.847 mW, on the same workload run
[[goal]]
figure = "power_mw"
max = 7.96
