# Canceller partition, 130 MHz grade: power over the workload's traffic window alone, from the CONTROL
# write that enables the datapath to the last output (both measured by make power-window), for the
# power table of release 1.3
include = "signoff/canceller_130.toml"
name = "canceller_130_window"

[power]
from_ns = 217923.052
to_ns = 667889.668
