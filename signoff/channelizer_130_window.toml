# Channelizer top level, 130 MHz grade: power over the workload's traffic window alone (make
# power-window), for the power table of release 1.3. The partitions still count at their whole
# runs' figure, so the window's figure of the top's own cells is read from power/instances.tsv.
include = "signoff/channelizer_130.toml"
name = "channelizer_130_window"

[power]
from_ns = 217923.052
to_ns = 667889.668
